// Tick counter, timing wheel and scanner of one partition.
// The scanner runs on clk_qtr. After each tick it reads the four rows of every
// slot up to the current one, keeps the bits of tags that are live in that
// slot, and hands each such row to clk_core for checks. Inserts and clears share
// the write port on clk_half. A clear is decided again from the tag state in the
// cycle it is written, so it can't remove the bit of a tag handed out again.
module ctt_wheel (
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        reset,
  input  logic        block_reset,

  // configuration
  input  logic [15:0] cfg_tick_divider,
  input  logic [7:0]  cfg_quarantine,
  output logic [20:0] tick,
  output logic [7:0]  quarantine,

  // insert
  input  logic        insert_valid,
  input  logic [7:0]  insert_index,
  input  logic [3:0]  insert_slot,

  // tag state row views
  output logic [1:0]  scan_group,
  output logic [3:0]  scan_slot,
  input  logic [63:0] scan_live,
  output logic [1:0]  clear_group,
  output logic [3:0]  clear_slot,
  input  logic [63:0] clear_allowed,

  // rows to check, towards clk_core
  output logic        row_request,
  output logic [1:0]  row_group,
  output logic [63:0] row_bits,
  input  logic        row_taken,

  output logic        wheel_ready,
  output logic        busy
);

  logic [15:0] tick_divider;
  logic [15:0] divider_count;
  logic [3:0]  read_slot;
  logic [1:0]  read_group;
  logic        scan_needed;
  logic        read_issue;
  logic        data_valid;
  logic [3:0]  data_slot;
  logic [1:0]  data_group;
  logic        data_release;
  logic [63:0] read_data;
  logic [63:0] live;
  logic [63:0] stale;
  logic        row_free;
  logic        clear_request;
  logic        clear_taken;
  logic        clear_pending;
  logic [63:0] clear_bits;
  logic [6:0]  init_row;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // configuration capture
  // These are taken on clk_qtr, which never stops, so a change reaches the
  // tick counter while the partition is idle.
  always_ff @(posedge clk_qtr) begin
    tick_divider <= cfg_tick_divider;
    quarantine <= cfg_quarantine;
  end

  // tick counter
  always_ff @(posedge clk_qtr) begin
    if (reset) begin
      divider_count <= 16'd0;
      tick <= 21'd0;
    end else if (divider_count >= tick_divider) begin
      divider_count <= 16'd0;
      tick <= tick + 21'd1;
    end else begin
      divider_count <= divider_count + 16'd1;
    end
  end

  // row reads
  // Slots are read in order until the one of the current tick is done, so a
  // scan that falls behind short ticks catches up rather than skipping slots.
  assign scan_needed = wheel_ready && read_slot != tick[3:0] + 4'd1;
  assign read_issue = scan_needed && (!data_valid || data_release);

  always_ff @(posedge clk_qtr) begin
    if (reset) begin
      read_slot <= 4'd0;
      read_group <= 2'd0;
      data_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_group <= read_group + 2'd1;
        if (read_group == 2'd3) begin
          read_slot <= read_slot + 4'd1;
        end
      end
      data_valid <= read_issue || (data_valid && !data_release);
    end
    if (read_issue) begin
      data_slot <= read_slot;
      data_group <= read_group;
    end
  end

  // row evaluation
  // The RAM output holds while no read is enabled, so a row waits there
  // until clk_core has taken the one before.
  assign scan_group = data_group;
  assign scan_slot = data_slot;
  assign live = read_data & scan_live;
  assign stale = read_data & ~scan_live;
  assign row_free = row_request == row_taken;
  assign data_release = data_valid && (live == 64'd0 || row_free);

  always_ff @(posedge clk_qtr) begin
    if (reset) begin
      row_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (data_valid && live != 64'd0 && row_free) begin
        row_request <= ~row_request;
      end
      if (data_release && stale != 64'd0 && !clear_pending) begin
        clear_request <= ~clear_request;
      end
    end
    if (data_valid && row_free) begin
      row_group <= data_group;
      row_bits <= live;
    end
    if (data_release && !clear_pending) begin
      clear_group <= data_group;
      clear_slot <= data_slot;
      clear_bits <= stale;
    end
  end

  // wheel clearing after the block reset
  always_ff @(posedge clk_half) begin
    if (block_reset) begin
      init_row <= 7'd0;
    end else if (!reset && !init_row[6]) begin
      init_row <= init_row + 7'd1;
    end
  end

  assign wheel_ready = init_row[6];

  // write port: clearing, then inserts, then clears
  assign clear_pending = clear_request != clear_taken;

  always_comb begin
    write_enable = 1'b0;
    write_address = {1'b0, insert_slot, insert_index[7:6]};
    write_data = {64{1'b1}};
    write_mask = 64'd1 << insert_index[5:0];
    if (!wheel_ready) begin
      write_enable = !reset;
      write_address = {1'b0, init_row[5:0]};
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else if (insert_valid) begin
      write_enable = 1'b1;
    end else if (clear_pending) begin
      write_enable = 1'b1;
      write_address = {1'b0, clear_slot, clear_group};
      write_data = 64'd0;
      write_mask = clear_bits & clear_allowed;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset) begin
      clear_taken <= 1'b0;
    end else if (wheel_ready && !insert_valid && clear_pending) begin
      clear_taken <= ~clear_taken;
    end
  end

  ctt_wheel_ram u_ram (
    .write_clk     (clk_half),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (clk_qtr),
    .read_enable   (read_issue),
    .read_address  ({1'b0, read_slot, read_group}),
    .read_data     (read_data)
  );

  assign busy = !wheel_ready || row_request != row_taken;

endmodule
