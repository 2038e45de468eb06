// Event queue of one partition: written on clk_core, read on clk_half.
// The entries and the write pointer are clk_core registers and the read pointer
// a clk_half register. Both clocks come from clk_root, so each side reads the
// other's pointer directly. A completion event that finds the queue full is
// dropped and reported on sts_lost, one clk_half cycle per event.
module ctt_event_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        reset,

  // writes, on clk_core
  input  logic        push_valid,
  input  logic [61:0] push_data,
  output logic [$clog2(DEPTH):0] free_entries,

  // towards the top, on clk_half
  output logic        ev_valid,
  output logic [60:0] ev_data,
  input  logic        ev_ready,
  output logic        sts_lost,

  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [60:0]           entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  full;
  logic                  empty;
  logic                  ready_q;
  logic [9:0]            lost_count;
  logic [9:0]            lost_reported;

  assign full = write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};
  assign empty = write_pointer == read_pointer;
  assign free_entries = (POINTER_BITS + 1)'(DEPTH) - (write_pointer - read_pointer);

  // writes
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      lost_count <= 10'd0;
    end else if (push_valid) begin
      if (full) begin
        lost_count <= lost_count + 10'd1;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push_valid && !full) begin
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data[60:0];
    end
  end

  // reads
  // One event leaves per clk_half cycle, and only while the top's ready, as
  // registered here, is high.
  always_ff @(posedge clk_half) begin
    ready_q <= ev_ready;
    if (reset) begin
      read_pointer <= '0;
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= ready_q && !empty;
      if (ready_q && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
    if (ready_q && !empty) begin
      ev_data <= entries[read_pointer[POINTER_BITS-1:0]];
    end
  end

  // lost events
  always_ff @(posedge clk_half) begin
    if (reset) begin
      lost_reported <= 10'd0;
      sts_lost <= 1'b0;
    end else begin
      sts_lost <= lost_reported != lost_count;
      if (lost_reported != lost_count) begin
        lost_reported <= lost_reported + 10'd1;
      end
    end
  end

  assign busy = !empty || ev_valid || sts_lost || lost_reported != lost_count;

endmodule
