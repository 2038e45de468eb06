// Per-tag state, generation, wheel slot, record copy and untimed flag in flops.
// Each write port only ever meets a tag in its own source state (hand-out a free
// tag, allocation a pending one, the update stage an outstanding or quarantined
// one), so the ports never collide on one tag. The update stage's read is taken
// a cycle early and corrected in the record pipeline. The wheel sees two row
// views: the scanner's live bits and the bits that a clear may remove.
module ctt_tag_state
  import ctt_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic        clk,
  input  logic        reset,

  // hand-out
  input  logic        handout_valid,
  input  logic [7:0]  handout_index,

  // allocation
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_index,
  input  logic [3:0]  alloc_slot,
  input  logic        alloc_untimed,

  // update stage
  input  logic        commit_valid,
  input  logic [7:0]  commit_index,
  input  tag_state_t  commit_state,

  // record bank writes
  input  logic        copy_valid,
  input  logic [7:0]  copy_index,
  input  logic        copy_bank,

  // record bank read select, for a completion and for a check
  input  logic [7:0]  cpl_index,
  output logic        cpl_copy,
  input  logic [7:0]  check_index,
  output logic        check_copy,

  // read for the update stage, one cycle ahead
  input  logic [7:0]  lookup_index,
  output tag_state_t  lookup_state,
  output logic [1:0]  lookup_generation,
  output logic [3:0]  lookup_slot,
  output logic        lookup_untimed,

  // wheel row views
  input  logic [1:0]  scan_group,
  input  logic [3:0]  scan_slot,
  output logic [63:0] scan_live,
  input  logic [1:0]  clear_group,
  input  logic [3:0]  clear_slot,
  output logic [63:0] clear_allowed
);

  tag_state_t state      [TAGS];
  logic [1:0] generation [TAGS];
  logic [3:0] slot       [TAGS];
  logic       copy       [TAGS];
  logic       untimed    [TAGS];

  // state and generation
  // The update stage decides its commit late in the cycle, so its port is the
  // last mux in front of the state flops and the generation doesn't wait for it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (reset) begin
        state[i] <= TAG_FREE;
      end else if (commit_valid && commit_index == 8'(i)) begin
        state[i] <= commit_state;
      end else if (alloc_valid && alloc_index == 8'(i)) begin
        state[i] <= TAG_OUTSTANDING;
      end else if (handout_valid && handout_index == 8'(i)) begin
        state[i] <= TAG_PENDING;
      end
      if (reset) begin
        generation[i] <= 2'd0;
      end else if (handout_valid && handout_index == 8'(i)) begin
        generation[i] <= generation[i] + 2'd1;
      end
    end
  end

  // slot and untimed flag
  // These need no reset: every reader masks them with the state.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (alloc_valid && alloc_index == 8'(i)) begin
        slot[i] <= alloc_slot;
        untimed[i] <= alloc_untimed;
      end
    end
  end

  // record copy
  // Reset keeps the bank read select known, since an unknown select would
  // reach the SRAM enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (reset) begin
        copy[i] <= 1'b0;
      end else if (copy_valid && copy_index == 8'(i)) begin
        copy[i] <= copy_bank;
      end
    end
  end

  // reads
  assign cpl_copy = copy[cpl_index];
  assign check_copy = copy[check_index];
  assign lookup_state = state[lookup_index];
  assign lookup_generation = generation[lookup_index];
  assign lookup_slot = slot[lookup_index];
  assign lookup_untimed = untimed[lookup_index];

  // wheel row views
  // A clear takes the bit of a free tag, or of a live tag whose bit belongs
  // to another slot. An untimed tag has no slot, so its stale bits go too.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic [7:0] scan_tag;
      logic [7:0] clear_tag;
      logic       scan_held;
      logic       clear_held;
      scan_tag = {scan_group, 6'(j)};
      clear_tag = {clear_group, 6'(j)};
      scan_held = state[scan_tag] == TAG_OUTSTANDING || state[scan_tag] == TAG_QUARANTINED;
      clear_held = state[clear_tag] == TAG_OUTSTANDING || state[clear_tag] == TAG_QUARANTINED;
      scan_live[j] = scan_held && !untimed[scan_tag] && slot[scan_tag] == scan_slot;
      clear_allowed[j] = state[clear_tag] == TAG_FREE
                         || (clear_held && (untimed[clear_tag] || slot[clear_tag] != clear_slot));
    end
  end

endmodule
