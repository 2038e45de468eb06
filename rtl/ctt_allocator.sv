// Tag request handshake, function lookup and allocation of one partition.
// A tag is handed out from the free list head while we hold a lookup credit and
// a free descriptor entry. The descriptor waits in that entry until the lookup
// answer for its tag and current epoch arrives, and then becomes the record
// that clk_core writes, together with the wheel insert for its deadline.
module ctt_allocator #(
  parameter int TAGS = 256,
  parameter int CREDITS = 7,
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_reset,
  input  logic        gates_open,
  input  logic        wheel_ready,

  // tag requests
  input  logic        treq_valid,
  input  logic [32:0] treq_desc,
  output logic        treq_ready,
  output logic [7:0]  treq_tag,

  // free list, on clk_core
  input  logic [7:0]  free_head,
  input  logic [7:0]  free_head_next,
  input  logic [8:0]  free_count,

  // function lookup
  output logic        fn_req_valid,
  output logic [9:0]  fn_req_tag,
  output logic [10:0] fn_req_func,
  input  logic        fn_credit,
  input  logic        fn_rsp_valid,
  input  logic [9:0]  fn_rsp_tag,
  input  logic [19:0] fn_rsp_timeout,
  input  logic        fn_rsp_untimed,

  // tick count, on clk_qtr
  input  logic [20:0] tick,

  // hand-out and allocation towards clk_core, one clk_half cycle each
  output logic        handout_valid,
  output logic [7:0]  handout_index,
  output logic        alloc_valid,
  output logic [7:0]  alloc_index,
  output logic [63:0] alloc_record,
  output logic [3:0]  alloc_slot,
  output logic        alloc_untimed,

  // wheel insert, at alloc_index and alloc_slot
  output logic        insert_valid,

  output logic        sts_idle,
  output logic        busy
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic                  take;
  logic [2:0]            credit_count;
  logic [2:0]            credit_next;
  logic                  credit_q;
  logic [1:0]            epoch;
  logic                  epoch_stepped;
  logic                  rsp_valid_q;
  logic [9:0]            rsp_tag_q;
  logic [19:0]           rsp_timeout_q;
  logic                  rsp_untimed_q;

  logic [ENTRIES-1:0]    entry_valid;
  logic [7:0]            entry_index  [ENTRIES];
  logic [10:0]           entry_func   [ENTRIES];
  logic [8:0]            entry_queue  [ENTRIES];
  logic [12:0]           entry_length [ENTRIES];
  logic [ENTRY_BITS:0]   entry_count;
  logic [ENTRY_BITS-1:0] entry_free;
  logic [ENTRIES-1:0]    entry_hit;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic                  answer;
  logic [20:0]           deadline;
  logic                  tag_ok;
  logic                  credit_ok;
  logic                  entry_ok;

  // hand-out
  // treq_ready can still be high at the first edge of a reset, which clears
  // fn_req_valid. That hand-out sends no lookup, so it must not take a credit.
  assign take = treq_valid & treq_ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      handout_valid <= 1'b0;
      fn_req_valid <= 1'b0;
    end else begin
      handout_valid <= take;
      fn_req_valid <= take;
    end
    handout_index <= treq_tag;
    fn_req_tag <= {epoch, treq_tag};
    fn_req_func <= treq_desc[10:0];
  end

  // lookup credits
  // Only the block reset clears them, because the top's buffers don't see a
  // host reset and return every credit taken before it.
  assign credit_next = credit_count + 3'(credit_q) - 3'(take);

  always_ff @(posedge clk) begin
    if (block_reset) begin
      credit_q <= 1'b0;
      credit_count <= 3'd0;
    end else begin
      credit_q <= fn_credit;
      credit_count <= credit_next;
    end
  end

  // lookup epoch
  always_ff @(posedge clk) begin
    if (block_reset) begin
      epoch <= 2'd0;
      epoch_stepped <= 1'b1;
    end else if (reset) begin
      if (!epoch_stepped) begin
        epoch <= epoch + 2'd1;
      end
      epoch_stepped <= 1'b1;
    end else begin
      epoch_stepped <= 1'b0;
    end
  end

  // descriptor entries
  always_comb begin
    entry_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_free = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    hit_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_hit[i] = entry_valid[i] && entry_index[i] == rsp_tag_q[7:0];
      if (entry_hit[i]) begin
        hit_entry = ENTRY_BITS'(i);
      end
    end
  end

  assign answer = rsp_valid_q && rsp_tag_q[9:8] == epoch && entry_hit != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (take && entry_free == ENTRY_BITS'(i)) begin
        entry_valid[i] <= 1'b1;
      end else if (answer && hit_entry == ENTRY_BITS'(i)) begin
        entry_valid[i] <= 1'b0;
      end
      if (take && entry_free == ENTRY_BITS'(i)) begin
        entry_index[i] <= treq_tag;
        entry_func[i] <= treq_desc[10:0];
        entry_queue[i] <= treq_desc[19:11];
        entry_length[i] <= treq_desc[32:20];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + (ENTRY_BITS + 1)'(take) - (ENTRY_BITS + 1)'(answer);
    end
  end

  // lookup answers
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= fn_rsp_valid;
    end
    rsp_tag_q <= fn_rsp_tag;
    rsp_timeout_q <= fn_rsp_timeout;
    rsp_untimed_q <= fn_rsp_untimed;
  end

  // allocation and wheel insert
  assign deadline = tick + 21'(rsp_timeout_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      alloc_valid <= answer;
      insert_valid <= answer & ~rsp_untimed_q;
    end
    if (answer) begin
      alloc_index <= rsp_tag_q[7:0];
      alloc_record <= {1'b0, deadline[20:4], entry_length[hit_entry], entry_length[hit_entry],
                       entry_queue[hit_entry], entry_func[hit_entry]};
      alloc_slot <= deadline[3:0];
      alloc_untimed <= rsp_untimed_q;
    end
  end

  // next tag offered
  // The free list pops a tag in the clk_core cycle after its hand-out, so at
  // a hand-out edge the head is still the tag just taken and the next offer
  // is the entry behind it.
  assign tag_ok = take ? free_count >= 9'd2 : free_count >= 9'd1;
  assign credit_ok = credit_next != 3'd0;
  assign entry_ok = take ? entry_count < (ENTRY_BITS + 1)'(ENTRIES - 1) : entry_count < (ENTRY_BITS + 1)'(ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      treq_ready <= 1'b0;
    end else begin
      treq_ready <= gates_open & wheel_ready & tag_ok & credit_ok & entry_ok;
    end
    treq_tag <= take ? free_head_next : free_head;
  end

  // status
  always_ff @(posedge clk) begin
    sts_idle <= free_count == 9'(TAGS) && !take && !handout_valid;
  end

  assign busy = entry_count != '0 || credit_count != 3'(CREDITS) || credit_q || rsp_valid_q
                || handout_valid || fn_req_valid || alloc_valid;

endmodule
