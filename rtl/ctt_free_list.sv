// Free tag indices in hand-out order: a FIFO in flops that resets to 0 .. TAGS-1.
// A returned tag is registered before it is written, since it is decided late
// in the update stage, so it joins the list one cycle after it becomes free.
module ctt_free_list #(
  parameter int TAGS = 256
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       pop,
  input  logic       push,
  input  logic [7:0] push_index,
  output logic [7:0] head,
  output logic [7:0] head_next,
  output logic [8:0] count
);

  logic [7:0] entries [TAGS];
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [7:0] write_pointer;
  logic       push_held;
  logic [7:0] push_index_held;

  // returned tag
  always_ff @(posedge clk) begin
    if (reset) begin
      push_held <= 1'b0;
    end else begin
      push_held <= push;
    end
    push_index_held <= push_index;
  end

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (reset) begin
        entries[i] <= 8'(i);
      end else if (push_held && write_pointer == 8'(i)) begin
        entries[i] <= push_index_held;
      end
    end
  end

  // pointers and count
  // read_pointer_next is kept as its own register so that the second read port
  // has no adder in front of its mux.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      read_pointer_next <= 8'd1;
      write_pointer <= 8'd0;
      count <= 9'(TAGS);
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 8'd1;
      end
      if (push_held) begin
        write_pointer <= write_pointer + 8'd1;
      end
      count <= count + 9'(push_held) - 9'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign head_next = entries[read_pointer_next];

endmodule
