// Completion matcher and update stage of one partition.
// A header is registered at the port, its payload, last flag and new remaining
// bytes are worked out in the next two cycles, and the update stage then only
// compares the Byte Count with the record's remaining bytes and decides the
// outcome from the tag's state. The same stage judges the scanner's expiry
// checks. The context leaves six clk_core edges after its header was taken.
module ctt_matcher
  import ctt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  tick,
  input  logic [7:0]  quarantine,

  // completion headers
  input  logic        cpl_valid,
  input  logic [127:0] cpl_hdr,

  // completion read, towards the record pipeline
  output logic        cpl_slot,
  output logic        cpl_read,
  output logic [7:0]  cpl_index,

  // update stage
  input  logic        update_check,
  input  logic [7:0]  update_index,
  input  logic [63:0] update_record,
  input  logic        update_forwarded,
  input  logic [12:0] forward_remaining,
  input  logic [12:0] read_remaining,
  input  logic [1:0]  update_passed,
  input  logic [3:0]  update_tick_low,
  input  tag_state_t  update_state,
  input  logic [1:0]  update_generation,
  input  logic [3:0]  update_slot,
  input  logic        update_untimed,
  output logic        commit_valid,
  output tag_state_t  commit_state,
  output logic        free_push,
  output logic        writeback_valid,
  output logic [63:0] writeback_record,
  output logic        expire_valid,
  output logic [63:0] expire_record,

  // events and contexts
  output logic        event_valid,
  output logic [61:0] event_data,
  output logic        ctx_valid,
  output logic [95:0] ctx_data,

  output logic        busy
);

  // header register
  logic        h_valid;
  logic        h_overrun;
  logic [9:0]  h_length;
  logic        h_poisoned;
  logic [9:0]  h_tag;
  logic [11:0] h_byte_count;
  logic [2:0]  h_status;
  logic [15:0] h_completer;
  logic [6:0]  h_lower;

  // cycle 1
  logic        s1_valid;
  logic        s1_overrun;
  logic        s1_tag_ok;
  logic [12:0] s1_byte_count;
  logic [12:0] s1_span;
  logic [9:0]  s1_length;
  logic        s1_poisoned;
  logic [9:0]  s1_tag;
  logic [2:0]  s1_status;
  logic [15:0] s1_completer;
  logic [6:0]  s1_lower;

  // cycle 2
  logic        s2_valid;
  logic        s2_overrun;
  logic        s2_tag_ok;
  logic        s2_status_ok;
  logic [12:0] s2_byte_count;
  logic [12:0] s2_payload;
  logic        s2_last;
  logic [12:0] s2_left;
  logic [9:0]  s2_length;
  logic        s2_poisoned;
  logic [9:0]  s2_tag;
  logic [2:0]  s2_status;
  logic [15:0] s2_completer;
  logic [6:0]  s2_lower;

  // update stage
  logic        outstanding;
  logic        quarantined;
  logic        known;
  logic        matched;
  logic        deliver;
  logic        retire;
  logic        slot_borrow;
  logic        deadline_passed;
  logic        expire;
  logic        release_tag;
  logic [16:0] rotations;
  event_code_t code;
  logic        raise;

  // assembly
  logic        s3_event;
  event_code_t s3_code;
  logic [9:0]  s3_event_tag;
  logic        s3_event_known;
  logic [12:0] s3_event_bytes;
  logic [2:0]  s3_event_status;
  logic        s3_deliver;
  logic        s3_error;
  logic        s3_last;
  logic [12:0] s3_payload;
  logic [12:0] s3_byte_count;
  logic [9:0]  s3_length;
  logic        s3_poisoned;
  logic [9:0]  s3_tag;
  logic [2:0]  s3_status;
  logic [15:0] s3_completer;
  logic [6:0]  s3_lower;
  logic [32:0] s3_record;
  logic [1:0]  s3_generation;
  logic        s4_valid;
  logic [95:0] s4_data;

  // header register
  // A header in the cycle right after another one breaks the input contract
  // and is dropped with an overrun event.
  always_ff @(posedge clk) begin
    if (reset) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= cpl_valid;
    end
    h_overrun <= h_valid;
    if (cpl_valid) begin
      h_length <= cpl_hdr[9:0];
      h_poisoned <= cpl_hdr[14];
      h_tag <= {cpl_hdr[23], cpl_hdr[19], cpl_hdr[79:72]};
      h_byte_count <= cpl_hdr[43:32];
      h_status <= cpl_hdr[47:45];
      h_completer <= cpl_hdr[63:48];
      h_lower <= cpl_hdr[70:64];
    end
  end

  assign cpl_slot = h_valid;
  assign cpl_read = h_valid && !h_overrun && h_tag[9:8] == 2'b01;
  assign cpl_index = h_tag[7:0];

  // cycle 1: byte count and the span of the payload in the header
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= h_valid;
    end
    if (h_valid) begin
      s1_overrun <= h_overrun;
      s1_tag_ok <= h_tag[9:8] == 2'b01;
      s1_byte_count <= {h_byte_count == 12'd0, h_byte_count};
      s1_span <= {h_length == 10'd0, h_length, 2'b00} - {11'd0, h_lower[1:0]};
      s1_length <= h_length;
      s1_poisoned <= h_poisoned;
      s1_tag <= h_tag;
      s1_status <= h_status;
      s1_completer <= h_completer;
      s1_lower <= h_lower;
    end
  end

  // cycle 2: payload, last and the bytes left after this completion
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    if (s1_valid) begin
      s2_overrun <= s1_overrun;
      s2_tag_ok <= s1_tag_ok;
      s2_status_ok <= s1_status == 3'd0;
      s2_byte_count <= s1_byte_count;
      s2_last <= s1_byte_count <= s1_span;
      s2_payload <= (s1_byte_count <= s1_span) ? s1_byte_count : s1_span;
      s2_left <= (s1_byte_count <= s1_span) ? 13'd0 : s1_byte_count - s1_span;
      s2_length <= s1_length;
      s2_poisoned <= s1_poisoned;
      s2_tag <= s1_tag;
      s2_status <= s1_status;
      s2_completer <= s1_completer;
      s2_lower <= s1_lower;
    end
  end

  // update stage: completions
  assign outstanding = update_state == TAG_OUTSTANDING;
  assign quarantined = update_state == TAG_QUARANTINED;
  assign known = s2_valid && !s2_overrun && s2_tag_ok;
  assign matched = update_forwarded ? s2_byte_count == forward_remaining : s2_byte_count == read_remaining;
  assign deliver = known && outstanding && (!s2_status_ok || matched);
  assign retire = deliver && (!s2_status_ok || s2_last);

  // update stage: expiry checks
  // The record pipeline has compared the deadline for both values of the
  // slot's borrow, and the slot picks one. A quarantine moves the deadline on
  // by whole rotations, so the tag keeps its slot.
  assign slot_borrow = update_tick_low < update_slot;
  assign deadline_passed = slot_borrow ? update_passed[1] : update_passed[0];
  assign expire = update_check && outstanding && !update_untimed && deadline_passed;
  assign release_tag = update_check && quarantined && deadline_passed;
  assign rotations = (quarantine == 8'd0) ? 17'd1 : 17'(quarantine);

  assign commit_valid = retire || expire || release_tag;

  always_comb begin
    if (expire) begin
      commit_state = TAG_QUARANTINED;
    end else begin
      commit_state = TAG_FREE;
    end
  end
  assign free_push = retire || release_tag;

  assign writeback_valid = deliver && s2_status_ok && !s2_last;
  assign writeback_record = {update_record[63:46], s2_left, update_record[32:0]};
  assign expire_valid = expire;
  assign expire_record = {update_record[63], update_record[62:46] + rotations, update_record[45:0]};

  // event of this operation
  always_comb begin
    raise = 1'b1;
    if (update_check) begin
      raise = expire;
      code = EVENT_EXPIRY;
    end else if (s2_overrun) begin
      code = EVENT_OVERRUN;
    end else if (!s2_tag_ok || !(outstanding || quarantined)) begin
      code = EVENT_UNEXPECTED;
    end else if (quarantined) begin
      code = EVENT_LATE;
    end else if (!s2_status_ok) begin
      code = EVENT_ERROR;
    end else if (!matched) begin
      code = EVENT_BYTE_COUNT;
    end else begin
      raise = 1'b0;
      code = EVENT_ERROR;
    end
  end

  // update results
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_event <= 1'b0;
      s3_deliver <= 1'b0;
    end else begin
      s3_event <= (s2_valid || update_check) && raise;
      s3_deliver <= deliver;
    end
    s3_code <= code;
    s3_event_tag <= update_check ? {2'b01, update_index} : s2_tag;
    s3_event_known <= update_check || (known && (outstanding || quarantined));
    s3_event_bytes <= update_check ? update_record[45:33] : s2_byte_count;
    s3_event_status <= update_check ? 3'd0 : s2_status;
    s3_record <= update_record[32:0];
    s3_generation <= update_generation;
    s3_error <= !s2_status_ok;
    s3_last <= !s2_status_ok || s2_last;
    s3_payload <= s2_payload;
    s3_byte_count <= s2_byte_count;
    s3_length <= s2_length;
    s3_poisoned <= s2_poisoned;
    s3_tag <= s2_tag;
    s3_status <= s2_status;
    s3_completer <= s2_completer;
    s3_lower <= s2_lower;
  end

  // event, written to the queue at the end of the assembly cycle
  assign event_valid = s3_event;
  assign event_data = {
    s3_code,
    s3_event_tag,
    s3_event_known ? s3_generation : 2'd0,
    s3_event_known ? s3_record[10:0] : 11'd0,
    s3_event_known ? s3_record[19:11] : 9'd0,
    s3_event_bytes,
    s3_event_status,
    tick[9:0]
  };

  // context assembly and output register
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      s4_valid <= s3_deliver;
      ctx_valid <= s4_valid;
    end
    if (s3_deliver) begin
      s4_data <= {
        s3_length,
        s3_lower,
        s3_completer,
        s3_generation,
        s3_poisoned,
        s3_status,
        s3_last,
        s3_error ? 13'd0 : s3_payload,
        s3_record[32:20] - s3_byte_count,
        s3_record[19:11],
        s3_record[10:0],
        s3_tag
      };
    end
    if (s4_valid) begin
      ctx_data <= s4_data;
    end
  end

  assign busy = h_valid || s1_valid || s2_valid || s3_event || s3_deliver || s4_valid || ctx_valid;

endmodule
