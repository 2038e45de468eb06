// Four-state check: no control output of ctt_top is unknown once the block reset has acted
`timescale 1ns/1ps

module ctt_reset_x_tb;

  logic clk_root = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] host_rst_n = 4'b0000;
  integer errors = 0;
  integer cycle;

  always #0.588 clk_root = ~clk_root;

  // outputs
  logic [9:0] scan_out;
  logic [3:0] ctx_valid;
  logic [3:0] treq_ready;
  logic [3:0] treq_phase;
  logic [95:0] ctx_data [0:3];
  logic [9:0] treq_tag [0:3];
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic evt_valid;
  logic [63:0] evt_data;
  logic half_phase;

  ctt_top dut (
    .clk_root        (clk_root),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out),
    .h0_rst_n        (host_rst_n[0]),
    .h0_cpl_valid    (1'b0),
    .h0_cpl_hdr      (128'd0),
    .h0_ctx_valid    (ctx_valid[0]),
    .h0_ctx_data     (ctx_data[0]),
    .h0_treq_valid   (1'b0),
    .h0_treq_desc    (64'd0),
    .h0_treq_ready   (treq_ready[0]),
    .h0_treq_tag     (treq_tag[0]),
    .h0_treq_phase   (treq_phase[0]),
    .h1_rst_n        (host_rst_n[1]),
    .h1_cpl_valid    (1'b0),
    .h1_cpl_hdr      (128'd0),
    .h1_ctx_valid    (ctx_valid[1]),
    .h1_ctx_data     (ctx_data[1]),
    .h1_treq_valid   (1'b0),
    .h1_treq_desc    (64'd0),
    .h1_treq_ready   (treq_ready[1]),
    .h1_treq_tag     (treq_tag[1]),
    .h1_treq_phase   (treq_phase[1]),
    .h2_rst_n        (host_rst_n[2]),
    .h2_cpl_valid    (1'b0),
    .h2_cpl_hdr      (128'd0),
    .h2_ctx_valid    (ctx_valid[2]),
    .h2_ctx_data     (ctx_data[2]),
    .h2_treq_valid   (1'b0),
    .h2_treq_desc    (64'd0),
    .h2_treq_ready   (treq_ready[2]),
    .h2_treq_tag     (treq_tag[2]),
    .h2_treq_phase   (treq_phase[2]),
    .h3_rst_n        (host_rst_n[3]),
    .h3_cpl_valid    (1'b0),
    .h3_cpl_hdr      (128'd0),
    .h3_ctx_valid    (ctx_valid[3]),
    .h3_ctx_data     (ctx_data[3]),
    .h3_treq_valid   (1'b0),
    .h3_treq_desc    (64'd0),
    .h3_treq_ready   (treq_ready[3]),
    .h3_treq_tag     (treq_tag[3]),
    .h3_treq_phase   (treq_phase[3]),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (16'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (16'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (1'b1),
    .half_phase      (half_phase)
  );

  // control outputs, one bit each
  wire [27:0] control = {scan_out, ctx_valid, treq_ready, treq_phase,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, evt_valid, half_phase, 1'b0};

  initial begin
    // With +no_reset the resets are never applied, which must fail
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      host_rst_n = 4'b1111;
    end

    // Block and host resets held together for 40 cycles, then released
    repeat (40) @(posedge clk_root);
    #0.1;
    rst_n = 1'b1;
    host_rst_n = 4'b1111;

    // Judge every control output at every edge for 1,000 cycles after release
    for (cycle = 0; cycle < 1000; cycle = cycle + 1) begin
      @(posedge clk_root);
      #0.3;
      if (cycle >= 16 && ^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("X on a control output at cycle %0d after release: %b", cycle, control);
        end
      end
    end

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
