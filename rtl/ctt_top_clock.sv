// Block reset, clk_half phase and the top's clk_half gate.
// We synchronize rst_n on clk_root and stretch it to at least 8 cycles. blk_rst
// leaves through one register, and the phase is cleared from a second register
// that matches the capture register in every partition, so all phase counters
// in the block restart on the same edge. clk_half is clk_root gated open in the
// cycles where the phase is odd, and in every cycle of the reset.
module ctt_top_clock (
  input  logic clk_root,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_half,
  output logic blk_rst,
  output logic half_reset,
  output logic half_phase
);

  logic       reset_sync_n;
  logic [2:0] hold_count;
  logic       phase_reset;
  logic       phase;
  logic       phase_next;
  logic       half_enable;

  // reset synchronizer
  ctt_sync u_reset_sync (
    .clk      (clk_root),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  // reset stretch
  always_ff @(posedge clk_root) begin
    if (!reset_sync_n) begin
      hold_count <= 3'd0;
    end else if (hold_count != 3'd7) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    blk_rst <= !reset_sync_n || hold_count != 3'd7;
  end

  // Only bit 0 of the block's phase count is kept here, since the top has no
  // clk_qtr. It is cleared one register after blk_rst, as in the partitions,
  // and the gate enable is registered the same way.
  always_ff @(posedge clk_root) begin
    phase_reset <= blk_rst;
  end

  assign phase_next = !phase_reset && !phase;

  always_ff @(posedge clk_root) begin
    phase <= phase_next;
    half_phase <= phase_next;
    half_enable <= phase_reset || phase_next;
  end

  // clk_half gate
  ctt_clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  // reset of the clk_half logic
  always_ff @(posedge clk_half) begin
    half_reset <= phase_reset;
  end

endmodule
