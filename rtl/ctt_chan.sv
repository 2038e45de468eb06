// Host-channel partition: tags, records, completions and expiry of one host
module ctt_chan (
  // clock, reset and test
  input  logic         clk_root,
  input  logic         blk_rst,
  input  logic         host_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // completion headers and contexts
  input  logic         cpl_valid,
  input  logic [127:0] cpl_hdr,
  output logic         ctx_valid,
  output logic [95:0]  ctx_data,

  // tag requests
  input  logic         treq_valid,
  input  logic [63:0]  treq_desc,
  output logic         treq_ready,
  output logic [7:0]   treq_tag,
  output logic         treq_phase,

  // function lookup
  output logic         fn_req_valid,
  output logic [9:0]   fn_req_tag,
  output logic [10:0]  fn_req_func,
  input  logic         fn_credit,
  input  logic         fn_rsp_valid,
  input  logic [9:0]   fn_rsp_tag,
  input  logic [19:0]  fn_rsp_timeout,
  input  logic         fn_rsp_untimed,

  // events
  output logic         ev_valid,
  output logic [60:0]  ev_data,
  input  logic         ev_ready,

  // configuration and status
  input  logic [15:0]  cfg_tick_divider,
  input  logic [7:0]   cfg_quarantine,
  output logic         sts_idle,
  output logic         sts_lost
);

  localparam int TAGS = 256;

  import ctt_pkg::*;

  // clocks and resets
  logic        clk_core;
  logic        clk_half;
  logic        clk_qtr;
  logic        half_second;
  logic        block_reset;
  logic        reset;
  logic        gates_open;
  logic        busy;

  // free list
  logic        free_pop;
  logic        free_push;
  logic [7:0]  free_push_index;
  logic [7:0]  free_head;
  logic [7:0]  free_head_next;
  logic [8:0]  free_count;

  // allocator
  logic        handout_valid;
  logic [7:0]  handout_index;
  logic        alloc_valid;
  logic [7:0]  alloc_index;
  logic [63:0] alloc_record;
  logic [3:0]  alloc_slot;
  logic        alloc_untimed;
  logic        alloc_write;
  logic        insert_valid;
  logic        allocator_busy;

  // tag state
  logic        commit_valid;
  logic [7:0]  commit_index;
  tag_state_t  commit_state;
  logic        copy_valid;
  logic [7:0]  copy_index;
  logic        copy_bank;
  logic [7:0]  check_index;
  logic        cpl_copy;
  logic        check_copy;
  logic [7:0]  lookup_index;
  tag_state_t  lookup_state;
  logic [1:0]  lookup_generation;
  logic [3:0]  lookup_slot;
  logic        lookup_untimed;
  logic [7:0]  update_index;
  tag_state_t  update_state;
  logic [1:0]  update_generation;
  logic [3:0]  update_slot;
  logic        update_untimed;
  logic [1:0]  scan_group;
  logic [3:0]  scan_slot;
  logic [63:0] scan_live;
  logic [1:0]  clear_group;
  logic [3:0]  clear_slot;
  logic [63:0] clear_allowed;

  // wheel
  logic [20:0] tick;
  logic [7:0]  quarantine;
  logic        row_request;
  logic [1:0]  row_group;
  logic [63:0] row_bits;
  logic        row_taken;
  logic        wheel_ready;
  logic        wheel_busy;

  // matcher and record pipeline
  logic        cpl_slot;
  logic        cpl_read;
  logic [7:0]  cpl_index;
  logic        update_check;
  logic [63:0] update_record;
  logic        update_forwarded;
  logic [12:0] forward_remaining;
  logic [12:0] read_remaining;
  logic [1:0]  update_passed;
  logic [3:0]  update_tick_low;
  logic        writeback_valid;
  logic [63:0] writeback_record;
  logic        expire_valid;
  logic [63:0] expire_record;
  logic        matcher_busy;
  logic        pipe_busy;

  // event queue
  logic        event_valid;
  logic [61:0] event_data;
  logic [3:0]  event_free_entries;
  logic        event_busy;

  ctt_clock_ctrl u_clock_ctrl (
    .clk_root    (clk_root),
    .blk_rst     (blk_rst),
    .host_rst_n  (host_rst_n),
    .test_mode   (test_mode),
    .cpl_valid   (cpl_valid),
    .treq_valid  (treq_valid),
    .busy        (busy),
    .clk_core    (clk_core),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .treq_phase  (treq_phase),
    .half_second (half_second),
    .block_reset (block_reset),
    .reset       (reset),
    .gates_open  (gates_open)
  );

  assign busy = allocator_busy | wheel_busy | matcher_busy | pipe_busy | event_busy;

  // hand-out, taken by clk_core in the first cycle of its clk_half cycle
  assign free_pop = handout_valid & ~half_second;

  ctt_free_list #(
    .TAGS (TAGS)
  ) u_free_list (
    .clk        (clk_core),
    .reset      (reset),
    .pop        (free_pop),
    .push       (free_push),
    .push_index (free_push_index),
    .head       (free_head),
    .head_next  (free_head_next),
    .count      (free_count)
  );

  ctt_tag_state #(
    .TAGS (TAGS)
  ) u_tag_state (
    .clk               (clk_core),
    .reset             (reset),
    .handout_valid     (free_pop),
    .handout_index     (handout_index),
    .alloc_valid       (alloc_write),
    .alloc_index       (alloc_index),
    .alloc_slot        (alloc_slot),
    .alloc_untimed     (alloc_untimed),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .commit_state      (commit_state),
    .copy_valid        (copy_valid),
    .copy_index        (copy_index),
    .copy_bank         (copy_bank),
    .cpl_index         (cpl_index),
    .cpl_copy          (cpl_copy),
    .check_index       (check_index),
    .check_copy        (check_copy),
    .lookup_index      (lookup_index),
    .lookup_state      (lookup_state),
    .lookup_generation (lookup_generation),
    .lookup_slot       (lookup_slot),
    .lookup_untimed    (lookup_untimed),
    .scan_group        (scan_group),
    .scan_slot         (scan_slot),
    .scan_live         (scan_live),
    .clear_group       (clear_group),
    .clear_slot        (clear_slot),
    .clear_allowed     (clear_allowed)
  );

  ctt_allocator #(
    .TAGS (TAGS)
  ) u_allocator (
    .clk            (clk_half),
    .reset          (reset),
    .block_reset    (block_reset),
    .gates_open     (gates_open),
    .wheel_ready    (wheel_ready),
    .treq_valid     (treq_valid),
    .treq_desc      (treq_desc[32:0]),
    .treq_ready     (treq_ready),
    .treq_tag       (treq_tag),
    .free_head      (free_head),
    .free_head_next (free_head_next),
    .free_count     (free_count),
    .fn_req_valid   (fn_req_valid),
    .fn_req_tag     (fn_req_tag),
    .fn_req_func    (fn_req_func),
    .fn_credit      (fn_credit),
    .fn_rsp_valid   (fn_rsp_valid),
    .fn_rsp_tag     (fn_rsp_tag),
    .fn_rsp_timeout (fn_rsp_timeout),
    .fn_rsp_untimed (fn_rsp_untimed),
    .tick           (tick),
    .handout_valid  (handout_valid),
    .handout_index  (handout_index),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_record   (alloc_record),
    .alloc_slot     (alloc_slot),
    .alloc_untimed  (alloc_untimed),
    .insert_valid   (insert_valid),
    .sts_idle       (sts_idle),
    .busy           (allocator_busy)
  );

  ctt_wheel u_wheel (
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .reset            (reset),
    .block_reset      (block_reset),
    .cfg_tick_divider (cfg_tick_divider),
    .cfg_quarantine   (cfg_quarantine),
    .tick             (tick),
    .quarantine       (quarantine),
    .insert_valid     (insert_valid),
    .insert_index     (alloc_index),
    .insert_slot      (alloc_slot),
    .scan_group       (scan_group),
    .scan_slot        (scan_slot),
    .scan_live        (scan_live),
    .clear_group      (clear_group),
    .clear_slot       (clear_slot),
    .clear_allowed    (clear_allowed),
    .row_request      (row_request),
    .row_group        (row_group),
    .row_bits         (row_bits),
    .row_taken        (row_taken),
    .wheel_ready      (wheel_ready),
    .busy             (wheel_busy)
  );

  ctt_matcher u_matcher (
    .clk               (clk_core),
    .reset             (reset),
    .tick              (tick[9:0]),
    .quarantine        (quarantine),
    .cpl_valid         (cpl_valid),
    .cpl_hdr           (cpl_hdr),
    .cpl_slot          (cpl_slot),
    .cpl_read          (cpl_read),
    .cpl_index         (cpl_index),
    .update_check      (update_check),
    .update_index      (update_index),
    .update_record     (update_record),
    .update_forwarded  (update_forwarded),
    .forward_remaining (forward_remaining),
    .read_remaining    (read_remaining),
    .update_passed     (update_passed),
    .update_tick_low   (update_tick_low),
    .update_state      (update_state),
    .update_generation (update_generation),
    .update_slot       (update_slot),
    .update_untimed    (update_untimed),
    .commit_valid      (commit_valid),
    .commit_state      (commit_state),
    .free_push         (free_push),
    .writeback_valid   (writeback_valid),
    .writeback_record  (writeback_record),
    .expire_valid      (expire_valid),
    .expire_record     (expire_record),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .ctx_valid         (ctx_valid),
    .ctx_data          (ctx_data),
    .busy              (matcher_busy)
  );

  // the update stage retires and releases the tag it holds
  assign commit_index = update_index;
  assign free_push_index = update_index;

  ctt_record_pipe #(
    .QUEUE_DEPTH (4)
  ) u_record_pipe (
    .clk                (clk_core),
    .reset              (reset),
    .half_second        (half_second),
    .cpl_slot           (cpl_slot),
    .cpl_read           (cpl_read),
    .cpl_index          (cpl_index),
    .check_index        (check_index),
    .cpl_copy           (cpl_copy),
    .check_copy         (check_copy),
    .copy_valid         (copy_valid),
    .copy_index         (copy_index),
    .copy_bank          (copy_bank),
    .lookup_index       (lookup_index),
    .lookup_state       (lookup_state),
    .lookup_generation  (lookup_generation),
    .lookup_slot        (lookup_slot),
    .lookup_untimed     (lookup_untimed),
    .handout_valid      (free_pop),
    .handout_index      (handout_index),
    .alloc_valid        (alloc_valid),
    .alloc_index        (alloc_index),
    .alloc_record       (alloc_record),
    .alloc_slot         (alloc_slot),
    .alloc_untimed      (alloc_untimed),
    .alloc_write        (alloc_write),
    .row_request        (row_request),
    .row_group          (row_group),
    .row_bits           (row_bits),
    .row_taken          (row_taken),
    .event_free_entries (event_free_entries),
    .tick               (tick),
    .update_check       (update_check),
    .update_index       (update_index),
    .update_record      (update_record),
    .update_forwarded   (update_forwarded),
    .forward_remaining  (forward_remaining),
    .read_remaining     (read_remaining),
    .update_passed      (update_passed),
    .update_tick_low    (update_tick_low),
    .update_state       (update_state),
    .update_generation  (update_generation),
    .update_slot        (update_slot),
    .update_untimed     (update_untimed),
    .commit_valid       (commit_valid),
    .commit_state       (commit_state),
    .writeback_valid    (writeback_valid),
    .writeback_record   (writeback_record),
    .expire_valid       (expire_valid),
    .expire_record      (expire_record),
    .busy               (pipe_busy)
  );

  ctt_event_queue #(
    .DEPTH (8)
  ) u_event_queue (
    .clk_core     (clk_core),
    .clk_half     (clk_half),
    .reset        (reset),
    .push_valid   (event_valid),
    .push_data    (event_data),
    .free_entries (event_free_entries),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .ev_ready     (ev_ready),
    .sts_lost     (sts_lost),
    .busy         (event_busy)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
