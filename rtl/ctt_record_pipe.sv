// Record banks of one partition: read and write arbitration, forwarding and checks.
// Both banks hold a row for every tag and the tag's copy flop names the current
// one. Each core cycle one read goes to the current copy (a completion, else an
// expiry check) and one write goes to the other bank (a write-back, else an
// allocation, else an expiry update). The update stage gets the newest record of
// its tag: a pending write, else a write granted in the two cycles since its read
// was granted, else the SRAM data.
module ctt_record_pipe
  import ctt_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        half_second,

  // completion read, in the cycle after the header register
  input  logic        cpl_slot,
  input  logic        cpl_read,
  input  logic [7:0]  cpl_index,

  // copy flops
  output logic [7:0]  check_index,
  input  logic        cpl_copy,
  input  logic        check_copy,
  output logic        copy_valid,
  output logic [7:0]  copy_index,
  output logic        copy_bank,

  // tag state, read a cycle ahead of the update stage
  output logic [7:0]  lookup_index,
  input  tag_state_t  lookup_state,
  input  logic [1:0]  lookup_generation,
  input  logic [3:0]  lookup_slot,
  input  logic        lookup_untimed,
  input  logic        handout_valid,
  input  logic [7:0]  handout_index,

  // allocation, one clk_half cycle
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_index,
  input  logic [63:0] alloc_record,
  input  logic [3:0]  alloc_slot,
  input  logic        alloc_untimed,
  output logic        alloc_write,

  // rows to check, from clk_qtr
  input  logic        row_request,
  input  logic [1:0]  row_group,
  input  logic [63:0] row_bits,
  output logic        row_taken,

  input  logic [3:0]  event_free_entries,
  input  logic [20:0] tick,

  // update stage
  output logic        update_check,
  output logic [7:0]  update_index,
  output logic [63:0] update_record,
  output logic        update_forwarded,
  output logic [12:0] forward_remaining,
  output logic [12:0] read_remaining,
  output logic [1:0]  update_passed,
  output logic [3:0]  update_tick_low,
  output tag_state_t  update_state,
  output logic [1:0]  update_generation,
  output logic [3:0]  update_slot,
  output logic        update_untimed,
  input  logic        commit_valid,
  input  tag_state_t  commit_state,
  input  logic        writeback_valid,
  input  logic [63:0] writeback_record,
  input  logic        expire_valid,
  input  logic [63:0] expire_record,

  output logic        busy
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // first set bit of a 64-bit row, in two levels of eight
  function automatic logic [5:0] first_bit(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] position;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = bits[8*g +: 8] != 8'd0;
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = bits[{group, 3'd0} +: 8];
    position = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        position = 3'(b);
      end
    end
    return {group, position};
  endfunction

  // check candidates
  logic        row_pending;
  logic [63:0] candidates;
  logic [1:0]  candidate_group;
  logic [5:0]  candidate_first;
  logic [63:0] candidates_left;
  logic        check_valid;
  logic        check_advance;

  // pipeline
  logic        read_grant_check;
  logic        read_valid;
  logic [7:0]  read_index;
  logic        read_bank;
  logic        s1_valid;
  logic        s1_check;
  logic        s1_read;
  logic        s1_bank;
  logic [7:0]  s1_index;
  logic        s2_valid;
  logic        s2_check;
  logic        s3_valid;
  logic [63:0] read_data;
  logic [63:0] forward_record;
  logic [16:0] check_deadline;
  logic [16:0] check_gap;
  logic [16:0] check_gap_less;
  logic [2:0]  in_flight;
  logic        event_room;

  // writes
  logic [COUNT_BITS-1:0] queue_count;
  logic [7:0]  queue_index  [QUEUE_DEPTH];
  logic [63:0] queue_record [QUEUE_DEPTH];
  logic        queue_pop;
  logic        expire_held;
  logic [7:0]  expire_index;
  logic [63:0] expire_data;
  logic        alloc_done;
  logic        alloc_pending;
  logic        write_valid;
  logic [7:0]  write_index;
  logic [63:0] write_data;
  logic        write_bank;
  logic        recent_valid;
  logic [7:0]  recent_index;
  logic [63:0] recent_record;
  logic        ahead_same;
  logic        queue_hit;
  logic [63:0] queue_hit_record;
  logic        forward_hit;
  logic [63:0] forward_next;

  // tag state taken a cycle ahead
  tag_state_t  early_state;
  logic [3:0]  early_slot;
  logic        early_untimed;
  logic        ahead_commit;
  tag_state_t  ahead_state;
  logic        alloc_same;
  logic [3:0]  alloc_slot_held;
  logic        alloc_untimed_held;
  logic        handout_same;

  // banks
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic [63:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [63:0] b_read_data;

  // check candidates
  // A row from the scanner is taken once the one before has been issued. The
  // head check waits in check_index, and its bit is already gone from the
  // candidates. The next row is loaded only into an empty register, which
  // costs a cycle per row and keeps the first-bit search off the load path.
  assign row_pending = row_request != row_taken;
  assign candidate_first = first_bit(candidates);
  assign check_advance = read_grant_check || !check_valid;
  assign candidates_left = check_advance ? candidates & ~(64'd1 << candidate_first) : candidates;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidates <= 64'd0;
      candidate_group <= 2'd0;
      check_valid <= 1'b0;
      check_index <= 8'd0;
      row_taken <= 1'b0;
    end else begin
      if (check_advance) begin
        check_valid <= candidates != 64'd0;
        check_index <= {candidate_group, candidate_first};
      end
      if (candidates == 64'd0 && row_pending) begin
        candidates <= row_bits;
        candidate_group <= row_group;
        row_taken <= ~row_taken;
      end else begin
        candidates <= candidates_left;
      end
    end
  end

  // read grant
  // A check starts only when no other check is in the pipeline, no expiry
  // update waits, the write queue holds at most one entry and the event
  // queue has two entries free beyond the events of the operations ahead.
  assign in_flight = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid);
  assign event_room = {1'b0, event_free_entries} >= 5'(in_flight) + 5'd2;
  assign read_grant_check = !cpl_slot && check_valid && !s1_check && !s2_check && !expire_held
                            && queue_count <= COUNT_BITS'(1) && event_room;
  assign read_valid = cpl_read || read_grant_check;
  assign read_index = cpl_slot ? cpl_index : check_index;

  // The copy flops are read for both candidates at once, so the header's tag
  // goes straight into its 256-way mux and the slot choice comes after it.
  assign read_bank = cpl_slot ? cpl_copy : check_copy;

  // write grant: write-back, allocation, expiry update
  // Write-backs come at most every other cycle, so an allocation always gets
  // one of the two core cycles of its clk_half cycle.
  assign alloc_pending = alloc_valid && !alloc_done;
  assign queue_pop = queue_count != '0;
  assign alloc_write = alloc_pending && !queue_pop;

  always_comb begin
    write_valid = 1'b1;
    write_index = queue_index[0];
    write_data = queue_record[0];
    if (!queue_pop) begin
      if (alloc_pending) begin
        write_index = alloc_index;
        write_data = alloc_record;
      end else begin
        write_valid = expire_held;
        write_index = expire_index;
        write_data = expire_data;
      end
    end
  end

  assign write_bank = read_valid ? ~read_bank : 1'b0;
  assign copy_valid = write_valid;
  assign copy_index = write_index;
  assign copy_bank = write_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= alloc_write && !half_second;
    end
  end

  // banks
  assign a_write = write_valid && !write_bank;
  assign a_enable = (read_valid && !read_bank) || a_write;
  assign a_address = a_write ? write_index : read_index;
  assign b_write = write_valid && write_bank;
  assign b_enable = (read_valid && read_bank) || b_write;
  assign b_address = b_write ? write_index : read_index;

  ctt_ram_256x64 u_bank_a (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (write_data),
    .read_data  (a_read_data)
  );

  ctt_ram_256x64 u_bank_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (write_data),
    .read_data  (b_read_data)
  );

  // pipeline registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_check <= 1'b0;
      s1_read <= 1'b0;
      s2_valid <= 1'b0;
      s2_check <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= cpl_slot || read_grant_check;
      s1_check <= read_grant_check;
      s1_read <= read_valid;
      s2_valid <= s1_valid;
      s2_check <= s1_check;
      s3_valid <= s2_valid;
    end
    s1_bank <= read_bank;
    s1_index <= read_index;
    update_index <= s1_index;
  end

  // SRAM data is taken only after an enabled read, since the macro drives
  // unknown data in other cycles.
  always_ff @(posedge clk) begin
    if (s1_read) begin
      read_data <= s1_bank ? b_read_data : a_read_data;
    end
  end

  assign update_check = s2_check;

  // tag state for the update stage
  // The flops are read in the cycle before the update stage, which leaves
  // the 256-way muxes out of its path. Only writes at the edge in between can
  // change the result: the commit of the operation ahead, an allocation or a
  // hand-out. Each meets a tag in a different state, so at most one applies.
  // The generation changes only at a hand-out, which leaves the tag pending,
  // and a pending tag's generation is never used.
  assign lookup_index = s1_index;

  always_ff @(posedge clk) begin
    early_state <= lookup_state;
    update_generation <= lookup_generation;
    early_slot <= lookup_slot;
    early_untimed <= lookup_untimed;
    ahead_commit <= commit_valid && ahead_same;
    ahead_state <= commit_state;
    alloc_same <= alloc_write && alloc_index == s1_index;
    alloc_slot_held <= alloc_slot;
    alloc_untimed_held <= alloc_untimed;
    handout_same <= handout_valid && handout_index == s1_index;
  end

  always_comb begin
    update_state = early_state;
    update_slot = early_slot;
    update_untimed = early_untimed;
    if (handout_same) begin
      update_state = TAG_PENDING;
    end
    if (alloc_same) begin
      update_state = TAG_OUTSTANDING;
      update_slot = alloc_slot_held;
      update_untimed = alloc_untimed_held;
    end
    if (ahead_commit) begin
      update_state = ahead_state;
    end
  end

  // last granted write
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= write_valid;
    end
    recent_index <= write_index;
    recent_record <= write_data;
  end

  // forwarding
  // The newest record of the tag that reaches the update stage next is
  // chosen a cycle ahead, among the writes that its SRAM read can't see: the
  // update of the operation ahead, a waiting write (a write granted now is
  // still waiting, or is an allocation) and the write granted with the read.
  // The update stage then only picks between this and the SRAM data.
  assign ahead_same = update_index == s1_index;

  always_comb begin
    forward_hit = 1'b1;
    forward_next = recent_record;
    if (writeback_valid && ahead_same) begin
      forward_next = writeback_record;
    end else if (expire_valid && ahead_same) begin
      forward_next = expire_record;
    end else if (expire_held && expire_index == s1_index) begin
      forward_next = expire_data;
    end else if (queue_hit) begin
      forward_next = queue_hit_record;
    end else if (alloc_write && alloc_index == s1_index) begin
      forward_next = alloc_record;
    end else begin
      forward_hit = recent_valid && recent_index == s1_index;
    end
  end

  always_comb begin
    queue_hit = 1'b0;
    queue_hit_record = queue_record[0];
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (COUNT_BITS'(i) < queue_count && queue_index[i] == s1_index) begin
        queue_hit = 1'b1;
        queue_hit_record = queue_record[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_forwarded <= forward_hit;
    forward_record <= forward_next;
  end

  assign update_record = update_forwarded ? forward_record : read_data;

  // remaining bytes of both sources, for the update stage's compare
  assign forward_remaining = forward_record[45:33];
  assign read_remaining = read_data[45:33];

  // deadline compare of a check, a cycle ahead
  // Only an allocation or an expiry update moves a deadline, and checks never
  // follow each other closely, so the operation ahead of a check can't change
  // its deadline. We take the deadline from the older sources and the SRAM
  // output in the cycle before the update stage and register the compare for
  // both values of the slot borrow, with the low tick bits that pick one. The
  // tick may be one cycle old, which can only delay an expiry. The deadline has passed when the tick count is at
  // most 2^20 - 1 ahead of it, modulo 2^21.
  always_comb begin
    check_deadline = s1_bank ? b_read_data[62:46] : a_read_data[62:46];
    if (expire_held && expire_index == s1_index) begin
      check_deadline = expire_data[62:46];
    end else if (queue_hit) begin
      check_deadline = queue_hit_record[62:46];
    end else if (alloc_write && alloc_index == s1_index) begin
      check_deadline = alloc_record[62:46];
    end else if (recent_valid && recent_index == s1_index) begin
      check_deadline = recent_record[62:46];
    end
  end

  assign check_gap = tick[20:4] + ~check_deadline + 17'd1;
  assign check_gap_less = tick[20:4] + ~check_deadline;

  always_ff @(posedge clk) begin
    update_passed <= {!check_gap_less[16], !check_gap[16]};
    update_tick_low <= tick[3:0];
  end

  // write queue, head at entry 0
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(writeback_valid) - COUNT_BITS'(queue_pop);
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (writeback_valid && COUNT_BITS'(i) == queue_count - COUNT_BITS'(queue_pop)) begin
        queue_index[i] <= update_index;
        queue_record[i] <= writeback_record;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue_index[i] <= queue_index[i + 1];
        queue_record[i] <= queue_record[i + 1];
      end
    end
  end

  // expiry update
  always_ff @(posedge clk) begin
    if (reset) begin
      expire_held <= 1'b0;
    end else if (expire_valid) begin
      expire_held <= 1'b1;
    end else if (!queue_pop && !alloc_pending) begin
      expire_held <= 1'b0;
    end
    if (expire_valid) begin
      expire_index <= update_index;
      expire_data <= expire_record;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || queue_count != '0 || expire_held
                || check_valid || candidates != 64'd0;

endmodule
