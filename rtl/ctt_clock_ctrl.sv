// Clock gates, phase counter, reset sequencing and run control of one partition.
// We make clk_core, clk_half and clk_qtr with three gates on clk_root. The 2-bit
// phase counter opens clk_half in the cycles where its bit 0 is 1 and clk_qtr
// where it is 3. clk_core and clk_half stop together once the units report no
// work for 8 cycles, and every clk_half edge is followed by a clk_core edge, so
// a clk_half register is always seen by clk_core in the cycle after it changes.
module ctt_clock_ctrl (
  input  logic clk_root,
  input  logic blk_rst,
  input  logic host_rst_n,
  input  logic test_mode,
  input  logic cpl_valid,
  input  logic treq_valid,
  input  logic busy,
  output logic clk_core,
  output logic clk_half,
  output logic clk_qtr,
  output logic treq_phase,
  output logic half_second,
  output logic block_reset,
  output logic reset,
  output logic gates_open
);

  localparam logic [3:0] HOLD_OFF = 4'd8;

  logic       block_reset_q;
  logic [1:0] phase_count;
  logic [1:0] phase_next;
  logic       host_rst_n_sync;
  logic       reset_request;
  logic [2:0] reset_hold;
  logic       reset_q;
  logic       reset_next;
  logic       wake_q;
  logic       activity;
  logic [3:0] idle_count;
  logic [3:0] idle_next;
  logic       running_next;
  logic       core_enable_q;
  logic       half_enable_q;
  logic       qtr_enable_q;
  logic       open_q;

  // block reset capture
  always_ff @(posedge clk_root) begin
    block_reset_q <= blk_rst;
  end

  // phase counter
  assign phase_next = block_reset_q ? 2'd0 : phase_count + 2'd1;

  always_ff @(posedge clk_root) begin
    phase_count <= phase_next;
  end

  // treq_phase follows counter bit 0 from a flop of its own, placed by the
  // south pin. It toggles on its own output so that synthesis can't merge it
  // with the counter, whose bit 0 the gates need by the clock pin.
  always_ff @(posedge clk_root) begin
    if (block_reset_q) begin
      treq_phase <= 1'b0;
    end else begin
      treq_phase <= ~treq_phase;
    end
  end

  // host reset synchronizer
  ctt_sync u_host_sync (
    .clk      (clk_root),
    .async_in (host_rst_n),
    .sync_out (host_rst_n_sync)
  );

  // reset hold and release
  // The partition reset falls at the edge that starts a counter value of 3,
  // so the first edge that samples it low is a clk_qtr edge for all three
  // domains.
  assign reset_request = block_reset_q | ~host_rst_n_sync;
  assign reset_next = reset_request | (reset_q & ~((reset_hold == 3'd0) & (phase_count == 2'd2)));

  always_ff @(posedge clk_root) begin
    if (reset_request) begin
      reset_hold <= 3'd7;
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
    reset_q <= reset_next;
  end

  // run control
  // A tag request wakes the partition through a clk_qtr register. clk_qtr
  // never stops and each of its edges is a clk_half edge, so the port keeps
  // its full clk_half budget and no raw treq_valid path reaches a gate.
  always_ff @(posedge clk_qtr) begin
    wake_q <= treq_valid;
  end

  assign activity = busy | wake_q | reset_q;
  assign idle_next = activity ? HOLD_OFF : (idle_count != 4'd0) ? idle_count - 4'd1 : 4'd0;
  assign running_next = idle_next != 4'd0;

  always_ff @(posedge clk_root) begin
    if (block_reset_q) begin
      idle_count <= HOLD_OFF;
    end else begin
      idle_count <= idle_next;
    end
  end

  // gate enables
  // clk_core also runs in the cycle after every clk_half edge, to take the
  // half-rate pulses that the units hand over. A header opens the gate for
  // its own edge and the next one, and from then on the matcher is busy.
  always_ff @(posedge clk_root) begin
    core_enable_q <= block_reset_q | running_next | half_enable_q | cpl_valid;
    half_enable_q <= block_reset_q | (phase_next[0] & running_next);
    qtr_enable_q <= block_reset_q | (phase_next == 2'd3);
  end

  // tag request window
  // treq_ready may rise only while the count guarantees two more clk_half
  // edges, so a tag handed out at the next edge reaches clk_core.
  always_ff @(posedge clk_root) begin
    open_q <= ~block_reset_q & (idle_next >= 4'd3);
  end

  // gates
  ctt_clock_gate u_core_gate (
    .clk         (clk_root),
    .enable      (cpl_valid | core_enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

  ctt_clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (half_enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  ctt_clock_gate u_qtr_gate (
    .clk         (clk_root),
    .enable      (qtr_enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_qtr)
  );

  assign half_second = phase_count[0];
  assign block_reset = block_reset_q;
  assign reset = reset_q;
  assign gates_open = open_q;

endmodule
