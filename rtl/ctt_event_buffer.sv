// Input buffer of the event log for one partition.
// Events are registered at the port and queued in six entries. An event can
// reach the port register up to three cycles after ev_ready was last high
// (our ev_ready register, the partition's copy, its ev_valid register), so
// ev_ready stays high only while four entries are free beyond the port
// register. Six entries keep one event per cycle flowing.
module ctt_event_buffer (
  input  logic        clk_half,
  input  logic        half_reset,

  // partition
  input  logic        ev_valid,
  input  logic [60:0] ev_data,
  output logic        ev_ready,

  // merge
  output logic        head_valid,
  output logic [61:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 6;

  logic                   arrival_valid;
  logic [61:0]            arrival_data;
  logic [DEPTH-1:0][61:0] entries;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;

  // port register
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    arrival_data <= {1'b0, ev_data};
  end

  // queue
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (arrival_valid) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      count <= count + {2'd0, arrival_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk_half) begin
    if (arrival_valid) begin
      entries[tail] <= arrival_data;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entries[head];

  // ready rule
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= count + {2'd0, arrival_valid} <= 3'(DEPTH - 4);
    end
  end

endmodule
