// Self-checking testbench of ctt_top; the run is chosen with +test=NAME and +seed=N
`timescale 1ns / 1ps

module ctt_tb;

  import ctt_ref_pkg::*;
  import ctt_tb_pkg::*;

  // clock, reset and test
  logic         clk_root;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // hosts
  logic [3:0]   host_rst_n;
  logic         h0_cpl_valid, h1_cpl_valid, h2_cpl_valid, h3_cpl_valid;
  logic [127:0] h0_cpl_hdr, h1_cpl_hdr, h2_cpl_hdr, h3_cpl_hdr;
  logic         h0_ctx_valid, h1_ctx_valid, h2_ctx_valid, h3_ctx_valid;
  logic [95:0]  h0_ctx_data, h1_ctx_data, h2_ctx_data, h3_ctx_data;
  logic         h0_treq_valid, h1_treq_valid, h2_treq_valid, h3_treq_valid;
  logic [63:0]  h0_treq_desc, h1_treq_desc, h2_treq_desc, h3_treq_desc;
  logic         h0_treq_ready, h1_treq_ready, h2_treq_ready, h3_treq_ready;
  logic [9:0]   h0_treq_tag, h1_treq_tag, h2_treq_tag, h3_treq_tag;
  logic         h0_treq_phase, h1_treq_phase, h2_treq_phase, h3_treq_phase;

  // registers and events
  logic         s_axi_awvalid, s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid, s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid, s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid, s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid, s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         evt_valid, evt_ready;
  logic [63:0]  evt_data;
  logic         half_phase;

  ctt_top dut (
    .clk_root      (clk_root),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .h0_rst_n      (host_rst_n[0]),
    .h0_cpl_valid  (h0_cpl_valid),
    .h0_cpl_hdr    (h0_cpl_hdr),
    .h0_ctx_valid  (h0_ctx_valid),
    .h0_ctx_data   (h0_ctx_data),
    .h0_treq_valid (h0_treq_valid),
    .h0_treq_desc  (h0_treq_desc),
    .h0_treq_ready (h0_treq_ready),
    .h0_treq_tag   (h0_treq_tag),
    .h0_treq_phase (h0_treq_phase),
    .h1_rst_n      (host_rst_n[1]),
    .h1_cpl_valid  (h1_cpl_valid),
    .h1_cpl_hdr    (h1_cpl_hdr),
    .h1_ctx_valid  (h1_ctx_valid),
    .h1_ctx_data   (h1_ctx_data),
    .h1_treq_valid (h1_treq_valid),
    .h1_treq_desc  (h1_treq_desc),
    .h1_treq_ready (h1_treq_ready),
    .h1_treq_tag   (h1_treq_tag),
    .h1_treq_phase (h1_treq_phase),
    .h2_rst_n      (host_rst_n[2]),
    .h2_cpl_valid  (h2_cpl_valid),
    .h2_cpl_hdr    (h2_cpl_hdr),
    .h2_ctx_valid  (h2_ctx_valid),
    .h2_ctx_data   (h2_ctx_data),
    .h2_treq_valid (h2_treq_valid),
    .h2_treq_desc  (h2_treq_desc),
    .h2_treq_ready (h2_treq_ready),
    .h2_treq_tag   (h2_treq_tag),
    .h2_treq_phase (h2_treq_phase),
    .h3_rst_n      (host_rst_n[3]),
    .h3_cpl_valid  (h3_cpl_valid),
    .h3_cpl_hdr    (h3_cpl_hdr),
    .h3_ctx_valid  (h3_ctx_valid),
    .h3_ctx_data   (h3_ctx_data),
    .h3_treq_valid (h3_treq_valid),
    .h3_treq_desc  (h3_treq_desc),
    .h3_treq_ready (h3_treq_ready),
    .h3_treq_tag   (h3_treq_tag),
    .h3_treq_phase (h3_treq_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .half_phase    (half_phase)
  );

  // agents
  ctt_tb_host #(.HOST(0)) u_host0 (
    .clk_root   (clk_root),
    .cpl_valid  (h0_cpl_valid),
    .cpl_hdr    (h0_cpl_hdr),
    .ctx_valid  (h0_ctx_valid),
    .ctx_data   (h0_ctx_data),
    .treq_valid (h0_treq_valid),
    .treq_desc  (h0_treq_desc),
    .treq_ready (h0_treq_ready),
    .treq_tag   (h0_treq_tag),
    .treq_phase (h0_treq_phase)
  );

  ctt_tb_host #(.HOST(1)) u_host1 (
    .clk_root   (clk_root),
    .cpl_valid  (h1_cpl_valid),
    .cpl_hdr    (h1_cpl_hdr),
    .ctx_valid  (h1_ctx_valid),
    .ctx_data   (h1_ctx_data),
    .treq_valid (h1_treq_valid),
    .treq_desc  (h1_treq_desc),
    .treq_ready (h1_treq_ready),
    .treq_tag   (h1_treq_tag),
    .treq_phase (h1_treq_phase)
  );

  ctt_tb_host #(.HOST(2)) u_host2 (
    .clk_root   (clk_root),
    .cpl_valid  (h2_cpl_valid),
    .cpl_hdr    (h2_cpl_hdr),
    .ctx_valid  (h2_ctx_valid),
    .ctx_data   (h2_ctx_data),
    .treq_valid (h2_treq_valid),
    .treq_desc  (h2_treq_desc),
    .treq_ready (h2_treq_ready),
    .treq_tag   (h2_treq_tag),
    .treq_phase (h2_treq_phase)
  );

  ctt_tb_host #(.HOST(3)) u_host3 (
    .clk_root   (clk_root),
    .cpl_valid  (h3_cpl_valid),
    .cpl_hdr    (h3_cpl_hdr),
    .ctx_valid  (h3_ctx_valid),
    .ctx_data   (h3_ctx_data),
    .treq_valid (h3_treq_valid),
    .treq_desc  (h3_treq_desc),
    .treq_ready (h3_treq_ready),
    .treq_tag   (h3_treq_tag),
    .treq_phase (h3_treq_phase)
  );

  ctt_tb_axi u_axi (
    .clk_root      (clk_root),
    .half_phase    (half_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  ctt_tb_events u_events (
    .clk_root   (clk_root),
    .half_phase (half_phase),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready)
  );

  // inputs defined from time 0
  initial begin
    rst_n = 1'b0;
    host_rst_n = 4'b0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // clock from +period_ns
  real period = 1.1765;
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    period_ns = period;
    clk_root = 1'b0;
    forever #(period / 2.0) clk_root = ~clk_root;
  end

  // now_edge names the coming clk_root edge, for samples and drives alike
  initial begin
    now_edge = 1;
    forever begin
      @(posedge clk_root);
      #0.05;
      now_edge++;
    end
  end

  function automatic real edge_ns(longint e);
    return (real'(e) - 0.5) * period;
  endfunction

  // Phase outputs: all five equal, and alternating once they start. Every
  // clk_half port is checked against them by its own agent.
  bit phase_running;
  bit last_phase;
  longint release_edge;
  longint ready_not_before;

  initial begin
    longint e;
    bit [4:0] phases;
    phase_running = 1'b0;
    last_phase = 1'b0;
    release_edge = 0;
    ready_not_before = 0;
    wait (started);
    forever begin
      @(negedge clk_root);
      e = now_edge;
      phases = {half_phase, h3_treq_phase, h2_treq_phase, h1_treq_phase, h0_treq_phase};
      if (checks_on && (!block_in_reset || e >= block_quiet_until)) begin
        if (phases != 5'b00000 && phases != 5'b11111)
          fail($sformatf("phase outputs differ: half_phase and h3..h0_treq_phase = %b", phases));
        if (block_in_reset) begin
          phase_running = 1'b0;
        end else if (phase_running) begin
          if (half_phase == last_phase) fail("half_phase did not alternate");
        end else if (half_phase) begin
          phase_running = 1'b1;
        end
        if (!block_in_reset && e < ready_not_before
            && (h0_treq_ready || h1_treq_ready || h2_treq_ready || h3_treq_ready
                || s_axi_awready || s_axi_wready || s_axi_arready))
          fail($sformatf("a ready output rose %0d cycles after rst_n rose, before the function table can be cleared",
                         e - release_edge));
      end
      last_phase = half_phase;
    end
  end

  // contexts per host, for cycles per completion
  function automatic int contexts_of(int h);
    case (h)
      0: return u_host0.contexts;
      1: return u_host1.contexts;
      2: return u_host2.contexts;
      default: return u_host3.contexts;
    endcase
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk_root);
    #0.1;
  endtask

  `include "ctt_tb_resets.svh"
  `include "ctt_tb_tests_traffic.svh"
  `include "ctt_tb_tests_expiry.svh"
  `include "ctt_tb_tests_ports.svh"

  // watchdog, in clk_root cycles
  longint watchdog_cycles = 60000;
  initial begin
    wait (started);
    while (now_edge < watchdog_cycles) cycles(1000);
    $display("BENCH FAIL: watchdog, the run did not finish in %0d cycles", watchdog_cycles);
    $finish;
  end

  initial begin
    string test;
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    init_all(s);
    $display("test %s seed %0d period %0.4f ns", test, s, period);
    case (test)
      "workload":     test_workload();
      "idle":         test_idle();
      "random":       test_random();
      "expiry":       test_expiry();
      "race":         test_race();
      "host_reset":   test_host_reset();
      "block_reset":  test_block_reset();
      "axi":          test_axi();
      "backpressure": test_backpressure();
      "contract":     test_contract();
      "one_parity":   test_one_parity();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
