// Management complex side of the event stream
module ctt_tb_events (
  input  logic        clk_root,
  input  logic        half_phase,
  input  logic        evt_valid,
  input  logic [63:0] evt_data,
  output logic        evt_ready
);

  import ctt_ref_pkg::*;
  import ctt_tb_pkg::*;

  rng r;
  bit half_edge;
  bit previous_half;
  bit last_valid;
  bit [63:0] last_data;
  bit held;
  bit [63:0] held_data;
  int taken_count;
  longint last_taken_edge;

  initial begin
    evt_ready = 1'b0;
    half_edge = 1'b0;
    previous_half = 1'b0;
    last_valid = 1'b0;
    last_data = '0;
    held = 1'b0;
    taken_count = 0;
    last_taken_edge = 0;
  end

  // monitor
  initial begin
    longint e;
    wait (started);
    forever begin
      @(negedge clk_root);
      e = now_edge;
      half_edge = half_phase;

      if (checks_on && !block_in_reset) begin
        if (!previous_half && (evt_valid !== last_valid || (evt_valid && evt_data !== last_data)))
          fail("evt_valid or evt_data changed at an edge that is not a clk_half edge");
        if (half_edge) begin
          if (evt_valid) event_backlog_edges++;
          if (held && (!evt_valid || evt_data !== held_data))
            fail($sformatf("event withdrawn or changed before it was taken: %s", event_text(held_data)));
          held = 1'b0;
          if (evt_valid && evt_ready) begin
            taken_count++;
            last_taken_edge = e;
            if ($test$plusargs("debug_events")) $display("event %0d: %s", e, event_text(evt_data));
            hosts[evt_data[63:62]].on_event(e, evt_data);
          end else if (evt_valid) begin
            held = 1'b1;
            held_data = evt_data;
          end
        end
      end else begin
        held = 1'b0;
        if (checks_on && e >= block_quiet_until && evt_valid)
          fail("evt_valid high during the block reset");
      end

      last_valid = evt_valid;
      last_data = evt_data;
      previous_half = half_phase;
    end
  end

  // evt_ready changes only after a clk_half edge
  initial begin
    wait (started);
    r = new(64'(seed) * 6151 + 3);
    forever begin
      @(posedge clk_root);
      #0.1;
      if (half_edge) begin
        case (evt_mode)
          0: evt_ready = 1'b1;
          1: evt_ready = 1'b0;
          default: evt_ready = r.chance(evt_ready_percent);
        endcase
      end
    end
  end

endmodule
