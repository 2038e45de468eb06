// Event log: merges the partitions' events into a 256-entry FIFO towards evt_*.
// The buffers' heads are served round robin, one event per cycle, and the host
// number is added on top. The log holds up to 256 events, counted from the
// merge until evt_* takes them: most wait in the SRAM, and two output
// registers face evt_*. While the SRAM holds nothing an event skips it and goes
// straight to the output registers. The SRAM has one port, so a write and a
// read that both want it take turns.
module ctt_event_log (
  input  logic             clk_half,
  input  logic             half_reset,

  // partitions
  input  logic [3:0]       ev_valid,
  input  logic [3:0][60:0] ev_data,
  output logic [3:0]       ev_ready,

  // event stream
  output logic             evt_valid,
  output logic [63:0]      evt_data,
  input  logic             evt_ready,

  // registers
  output logic [8:0]       log_count,
  output logic [3:0]       event_written
);

  logic [3:0]       head_valid;
  logic [3:0][61:0] head_data;
  logic [3:0]       pop;

  logic [1:0]       last_host;
  logic [1:0]       host;
  logic [1:0]       probe;
  logic [63:0]      merged;
  logic             merge_want;
  logic             merge_fire;

  logic [8:0]       write_pointer;
  logic [8:0]       read_pointer;
  logic [8:0]       stored;
  logic             read_pending;
  logic             last_was_read;
  logic             read_want;
  logic             read_grant;
  logic             write_grant;
  logic             bypass;
  logic [63:0]      memory_data;

  logic             spare_valid;
  logic [63:0]      spare_data;
  logic             incoming_valid;
  logic [63:0]      incoming_data;
  logic             take;

  // input buffers
  ctt_event_buffer u_buffer0 (
    .clk_half   (clk_half),
    .half_reset (half_reset),
    .ev_valid   (ev_valid[0]),
    .ev_data    (ev_data[0]),
    .ev_ready   (ev_ready[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0])
  );

  ctt_event_buffer u_buffer1 (
    .clk_half   (clk_half),
    .half_reset (half_reset),
    .ev_valid   (ev_valid[1]),
    .ev_data    (ev_data[1]),
    .ev_ready   (ev_ready[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1])
  );

  ctt_event_buffer u_buffer2 (
    .clk_half   (clk_half),
    .half_reset (half_reset),
    .ev_valid   (ev_valid[2]),
    .ev_data    (ev_data[2]),
    .ev_ready   (ev_ready[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .pop        (pop[2])
  );

  ctt_event_buffer u_buffer3 (
    .clk_half   (clk_half),
    .half_reset (half_reset),
    .ev_valid   (ev_valid[3]),
    .ev_data    (ev_data[3]),
    .ev_ready   (ev_ready[3]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .pop        (pop[3])
  );

  // round robin, starting after the last host served
  always_comb begin
    host = last_host;
    for (int step = 3; step >= 0; step--) begin
      probe = last_host + 2'(step + 1);
      if (head_valid[probe]) begin
        host = probe;
      end
    end
  end

  assign merged = {host, head_data[host]};
  assign merge_want = (|head_valid) && !log_count[8];

  // SRAM port: a read refills the output registers, a write stores an event
  assign stored = write_pointer - read_pointer;
  assign read_want = stored != 9'd0 && ({1'b0, evt_valid} + {1'b0, spare_valid} + {1'b0, read_pending}) < 2'd2;
  assign bypass = merge_want && stored == 9'd0 && !read_pending && !spare_valid;
  assign read_grant = read_want && (!merge_want || !last_was_read);
  assign write_grant = merge_want && !bypass && !read_grant;
  assign merge_fire = bypass || write_grant;

  always_comb begin
    pop = 4'd0;
    pop[host] = merge_fire;
  end

  assign event_written = pop;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      last_host <= 2'd3;
      last_was_read <= 1'b0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (merge_fire) begin
        last_host <= host;
      end
      if (read_grant || write_grant) begin
        last_was_read <= read_grant;
      end
      if (write_grant) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= read_grant;
    end
  end

  ctt_ram_256x64 u_memory (
    .clk        (clk_half),
    .enable     (read_grant || write_grant),
    .write      (write_grant),
    .address    (write_grant ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data (merged),
    .read_data  (memory_data)
  );

  // Output registers: evt_* and one spare behind it. SRAM data is taken only
  // in the cycle after a read, since the SRAM drives X after an idle cycle.
  assign take = evt_valid && evt_ready;
  assign incoming_valid = read_pending || bypass;
  assign incoming_data = read_pending ? memory_data : merged;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      evt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      evt_valid <= spare_valid || incoming_valid;
      spare_valid <= spare_valid && incoming_valid;
    end else if (!evt_valid) begin
      evt_valid <= incoming_valid;
    end else if (!spare_valid) begin
      spare_valid <= incoming_valid;
    end
  end

  // evt_ready only enables the load, to keep it off the data select
  always_ff @(posedge clk_half) begin
    if ((take || !evt_valid) && (spare_valid || incoming_valid)) begin
      evt_data <= spare_valid ? spare_data : incoming_data;
    end
  end

  // A valid spare that stays put never meets an incoming event, so the spare
  // can load every incoming event.
  always_ff @(posedge clk_half) begin
    if (incoming_valid) begin
      spare_data <= incoming_data;
    end
  end

  // events merged and not yet taken
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      log_count <= 9'd0;
    end else begin
      log_count <= log_count + {8'd0, merge_fire} - {8'd0, take};
    end
  end

endmodule
