module ctt_chan (
  // clock, reset and test
  input  logic         clk_root,
  input  logic         blk_rst,
  input  logic         host_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // completion headers and contexts
  input  logic         cpl_valid,
  input  logic [127:0] cpl_hdr,
  output logic         ctx_valid,
  output logic [95:0]  ctx_data,

  // tag requests
  input  logic         treq_valid,
  input  logic [63:0]  treq_desc,
  output logic         treq_ready,
  output logic [9:0]   treq_tag,
  output logic         treq_phase,

  // function lookup
  output logic         fn_req_valid,
  output logic [9:0]   fn_req_tag,
  output logic [10:0]  fn_req_func,
  input  logic         fn_credit,
  input  logic         fn_rsp_valid,
  input  logic [9:0]   fn_rsp_tag,
  input  logic [19:0]  fn_rsp_timeout,
  input  logic         fn_rsp_untimed,

  // events
  output logic         ev_valid,
  output logic [61:0]  ev_data,
  input  logic         ev_ready,

  // configuration and status
  input  logic [15:0]  cfg_tick_divider,
  input  logic [7:0]   cfg_quarantine,
  output logic         sts_idle,
  output logic         sts_lost
);

  localparam int TAGS = 256;

endmodule
