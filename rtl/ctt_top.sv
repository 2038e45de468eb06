module ctt_top (
  // clock, reset and test
  input  logic         clk_root,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // host 0
  input  logic         h0_rst_n,
  input  logic         h0_cpl_valid,
  input  logic [127:0] h0_cpl_hdr,
  output logic         h0_ctx_valid,
  output logic [95:0]  h0_ctx_data,
  input  logic         h0_treq_valid,
  input  logic [63:0]  h0_treq_desc,
  output logic         h0_treq_ready,
  output logic [9:0]   h0_treq_tag,
  output logic         h0_treq_phase,

  // host 1
  input  logic         h1_rst_n,
  input  logic         h1_cpl_valid,
  input  logic [127:0] h1_cpl_hdr,
  output logic         h1_ctx_valid,
  output logic [95:0]  h1_ctx_data,
  input  logic         h1_treq_valid,
  input  logic [63:0]  h1_treq_desc,
  output logic         h1_treq_ready,
  output logic [9:0]   h1_treq_tag,
  output logic         h1_treq_phase,

  // host 2
  input  logic         h2_rst_n,
  input  logic         h2_cpl_valid,
  input  logic [127:0] h2_cpl_hdr,
  output logic         h2_ctx_valid,
  output logic [95:0]  h2_ctx_data,
  input  logic         h2_treq_valid,
  input  logic [63:0]  h2_treq_desc,
  output logic         h2_treq_ready,
  output logic [9:0]   h2_treq_tag,
  output logic         h2_treq_phase,

  // host 3
  input  logic         h3_rst_n,
  input  logic         h3_cpl_valid,
  input  logic [127:0] h3_cpl_hdr,
  output logic         h3_ctx_valid,
  output logic [95:0]  h3_ctx_data,
  input  logic         h3_treq_valid,
  input  logic [63:0]  h3_treq_desc,
  output logic         h3_treq_ready,
  output logic [9:0]   h3_treq_tag,
  output logic         h3_treq_phase,

  // AXI4-Lite registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // event stream
  output logic         evt_valid,
  output logic [63:0]  evt_data,
  input  logic         evt_ready,
  output logic         half_phase
);

endmodule
