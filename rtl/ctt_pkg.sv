// Codes shared by the partition's units
package ctt_pkg;

  typedef enum logic [1:0] {
    TAG_FREE        = 2'b00,
    TAG_PENDING     = 2'b01,
    TAG_OUTSTANDING = 2'b10,
    TAG_QUARANTINED = 2'b11
  } tag_state_t;

  typedef enum logic [3:0] {
    EVENT_EXPIRY     = 4'd1,
    EVENT_LATE       = 4'd2,
    EVENT_UNEXPECTED = 4'd3,
    EVENT_BYTE_COUNT = 4'd4,
    EVENT_ERROR      = 4'd5,
    EVENT_OVERRUN    = 4'd6
  } event_code_t;

endpackage
