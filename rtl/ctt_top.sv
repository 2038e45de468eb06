// Block top: four host partitions with the clock control, registers, function table and event log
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

  logic              clk_half;
  logic              blk_rst;
  logic              half_reset;

  logic              table_ready;
  logic              table_write;
  logic              table_read;
  logic [7:0]        table_address;
  logic [31:0]       table_write_data;
  logic [31:0]       table_read_data;
  logic [14:0][19:0] timeout;
  logic [8:0]        log_count;
  logic [3:0]        event_written;

  logic [3:0]        fn_req_valid;
  logic [3:0][9:0]   fn_req_tag;
  logic [3:0][10:0]  fn_req_func;
  logic [3:0]        fn_credit;
  logic [3:0]        fn_rsp_valid;
  logic [3:0][9:0]   fn_rsp_tag;
  logic [3:0][19:0]  fn_rsp_timeout;
  logic [3:0]        fn_rsp_untimed;
  logic [3:0]        ev_valid;
  logic [3:0][60:0]  ev_data;
  logic [3:0]        ev_ready;
  logic [15:0]       cfg_tick_divider;
  logic [7:0]        cfg_quarantine;
  logic [3:0]        sts_idle;
  logic [3:0]        sts_lost;

  // The scan chains are stitched after placement. Chains 0 and 1 belong to the
  // top and are open in the RTL, the others pass through the partitions.
  assign scan_out[1:0] = 2'b00;

  // Tags on the link are 0x100 + index, so tag[9:8] is fixed here
  assign h0_treq_tag[9:8] = 2'b01;
  assign h1_treq_tag[9:8] = 2'b01;
  assign h2_treq_tag[9:8] = 2'b01;
  assign h3_treq_tag[9:8] = 2'b01;

  // clock and reset
  ctt_top_clock u_clock (
    .clk_root   (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .blk_rst    (blk_rst),
    .half_reset (half_reset),
    .half_phase (half_phase)
  );

  // registers
  ctt_regs u_regs (
    .clk_half         (clk_half),
    .half_reset       (half_reset),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .table_ready      (table_ready),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .timeout          (timeout),
    .log_count        (log_count),
    .event_written    (event_written),
    .sts_idle         (sts_idle),
    .sts_lost         (sts_lost),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine)
  );

  // function table
  ctt_function_table u_table (
    .clk_half         (clk_half),
    .half_reset       (half_reset),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .table_ready      (table_ready),
    .timeout          (timeout),
    .fn_req_valid     (fn_req_valid),
    .fn_req_tag       (fn_req_tag),
    .fn_req_func      (fn_req_func),
    .fn_credit        (fn_credit),
    .fn_rsp_valid     (fn_rsp_valid),
    .fn_rsp_tag       (fn_rsp_tag),
    .fn_rsp_timeout   (fn_rsp_timeout),
    .fn_rsp_untimed   (fn_rsp_untimed)
  );

  // event log
  ctt_event_log u_log (
    .clk_half      (clk_half),
    .half_reset    (half_reset),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .log_count     (log_count),
    .event_written (event_written)
  );

  // host 0
  ctt_chan u_chan0 (
    .clk_root         (clk_root),
    .blk_rst          (blk_rst),
    .host_rst_n       (h0_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .cpl_valid        (h0_cpl_valid),
    .cpl_hdr          (h0_cpl_hdr),
    .ctx_valid        (h0_ctx_valid),
    .ctx_data         (h0_ctx_data),
    .treq_valid       (h0_treq_valid),
    .treq_desc        (h0_treq_desc),
    .treq_ready       (h0_treq_ready),
    .treq_tag         (h0_treq_tag[7:0]),
    .treq_phase       (h0_treq_phase),
    .fn_req_valid     (fn_req_valid[0]),
    .fn_req_tag       (fn_req_tag[0]),
    .fn_req_func      (fn_req_func[0]),
    .fn_credit        (fn_credit[0]),
    .fn_rsp_valid     (fn_rsp_valid[0]),
    .fn_rsp_tag       (fn_rsp_tag[0]),
    .fn_rsp_timeout   (fn_rsp_timeout[0]),
    .fn_rsp_untimed   (fn_rsp_untimed[0]),
    .ev_valid         (ev_valid[0]),
    .ev_data          (ev_data[0]),
    .ev_ready         (ev_ready[0]),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine),
    .sts_idle         (sts_idle[0]),
    .sts_lost         (sts_lost[0])
  );

  // host 1
  ctt_chan u_chan1 (
    .clk_root         (clk_root),
    .blk_rst          (blk_rst),
    .host_rst_n       (h1_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .cpl_valid        (h1_cpl_valid),
    .cpl_hdr          (h1_cpl_hdr),
    .ctx_valid        (h1_ctx_valid),
    .ctx_data         (h1_ctx_data),
    .treq_valid       (h1_treq_valid),
    .treq_desc        (h1_treq_desc),
    .treq_ready       (h1_treq_ready),
    .treq_tag         (h1_treq_tag[7:0]),
    .treq_phase       (h1_treq_phase),
    .fn_req_valid     (fn_req_valid[1]),
    .fn_req_tag       (fn_req_tag[1]),
    .fn_req_func      (fn_req_func[1]),
    .fn_credit        (fn_credit[1]),
    .fn_rsp_valid     (fn_rsp_valid[1]),
    .fn_rsp_tag       (fn_rsp_tag[1]),
    .fn_rsp_timeout   (fn_rsp_timeout[1]),
    .fn_rsp_untimed   (fn_rsp_untimed[1]),
    .ev_valid         (ev_valid[1]),
    .ev_data          (ev_data[1]),
    .ev_ready         (ev_ready[1]),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine),
    .sts_idle         (sts_idle[1]),
    .sts_lost         (sts_lost[1])
  );

  // host 2
  ctt_chan u_chan2 (
    .clk_root         (clk_root),
    .blk_rst          (blk_rst),
    .host_rst_n       (h2_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .cpl_valid        (h2_cpl_valid),
    .cpl_hdr          (h2_cpl_hdr),
    .ctx_valid        (h2_ctx_valid),
    .ctx_data         (h2_ctx_data),
    .treq_valid       (h2_treq_valid),
    .treq_desc        (h2_treq_desc),
    .treq_ready       (h2_treq_ready),
    .treq_tag         (h2_treq_tag[7:0]),
    .treq_phase       (h2_treq_phase),
    .fn_req_valid     (fn_req_valid[2]),
    .fn_req_tag       (fn_req_tag[2]),
    .fn_req_func      (fn_req_func[2]),
    .fn_credit        (fn_credit[2]),
    .fn_rsp_valid     (fn_rsp_valid[2]),
    .fn_rsp_tag       (fn_rsp_tag[2]),
    .fn_rsp_timeout   (fn_rsp_timeout[2]),
    .fn_rsp_untimed   (fn_rsp_untimed[2]),
    .ev_valid         (ev_valid[2]),
    .ev_data          (ev_data[2]),
    .ev_ready         (ev_ready[2]),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine),
    .sts_idle         (sts_idle[2]),
    .sts_lost         (sts_lost[2])
  );

  // host 3
  ctt_chan u_chan3 (
    .clk_root         (clk_root),
    .blk_rst          (blk_rst),
    .host_rst_n       (h3_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .cpl_valid        (h3_cpl_valid),
    .cpl_hdr          (h3_cpl_hdr),
    .ctx_valid        (h3_ctx_valid),
    .ctx_data         (h3_ctx_data),
    .treq_valid       (h3_treq_valid),
    .treq_desc        (h3_treq_desc),
    .treq_ready       (h3_treq_ready),
    .treq_tag         (h3_treq_tag[7:0]),
    .treq_phase       (h3_treq_phase),
    .fn_req_valid     (fn_req_valid[3]),
    .fn_req_tag       (fn_req_tag[3]),
    .fn_req_func      (fn_req_func[3]),
    .fn_credit        (fn_credit[3]),
    .fn_rsp_valid     (fn_rsp_valid[3]),
    .fn_rsp_tag       (fn_rsp_tag[3]),
    .fn_rsp_timeout   (fn_rsp_timeout[3]),
    .fn_rsp_untimed   (fn_rsp_untimed[3]),
    .ev_valid         (ev_valid[3]),
    .ev_data          (ev_data[3]),
    .ev_ready         (ev_ready[3]),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine),
    .sts_idle         (sts_idle[3]),
    .sts_lost         (sts_lost[3])
  );

endmodule
