// ctt_chan release 1.3: the deadline that an expiry writes, [20:4] of the
// record's deadline, now counted from the tick of the expiry event. Its outputs
// replace the release 1.0 sum of the old deadline and the quarantine, which
// feeds the expiry register and the forwarding path. Ports name the routed
// netlist's registers: REGISTER/QN is a register's inverted output.
module ctt_chan_patch (
  input  \u_wheel.tick[0]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[1]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[2]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[3]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[4]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[5]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[6]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[7]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[8]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[9]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[10]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[11]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[12]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[13]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[14]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[15]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[16]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[17]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[18]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[19]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.tick[20]$_SDFFE_PP0P_/QN ,
  input  \u_wheel.quarantine[0]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[1]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[2]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[3]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[4]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[5]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[6]$_DFF_P_/QN ,
  input  \u_wheel.quarantine[7]$_DFF_P_/QN ,
  input  \u_record_pipe.early_slot[0]$_DFF_P_/QN ,
  input  \u_record_pipe.early_slot[1]$_DFF_P_/QN ,
  input  \u_record_pipe.early_slot[2]$_DFF_P_/QN ,
  input  \u_record_pipe.early_slot[3]$_DFF_P_/QN ,
  input  \u_record_pipe.alloc_slot_held[0]$_DFF_P_/QN ,
  input  \u_record_pipe.alloc_slot_held[1]$_DFF_P_/QN ,
  input  \u_record_pipe.alloc_slot_held[2]$_DFF_P_/QN ,
  input  \u_record_pipe.alloc_slot_held[3]$_DFF_P_/QN ,
  input  \u_record_pipe.alloc_same$_DFF_P_/QN ,
  input  \u_wheel.divider_count[0]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[1]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[2]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[3]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[4]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[5]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[6]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[7]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[8]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[9]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[10]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[11]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[12]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[13]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[14]$_SDFF_PP0_/QN ,
  input  \u_wheel.divider_count[15]$_SDFF_PP0_/QN ,
  input  \u_wheel.tick_divider[0]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[1]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[2]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[3]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[4]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[5]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[6]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[7]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[8]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[9]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[10]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[11]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[12]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[13]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[14]$_DFF_P_/QN ,
  input  \u_wheel.tick_divider[15]$_DFF_P_/QN ,
  input  \u_clock_ctrl.qtr_enable_q$_DFF_P_/QN ,
  output [16:0] deadline
);

  logic [20:0] tick;
  logic [7:0]  quarantine;
  logic [3:0]  early_slot;
  logic [3:0]  alloc_slot_held;
  logic        alloc_same;
  logic [15:0] divider_count;
  logic [15:0] tick_divider;
  logic        qtr_enable;
  logic        tick_step;
  logic [3:0]  slot;
  logic [16:0] rotations;
  logic        slot_behind;
  logic [16:0] deadline_near;
  logic [16:0] deadline_far;

  // register outputs
  assign tick = ~{\u_wheel.tick[20]$_SDFFE_PP0P_/QN , \u_wheel.tick[19]$_SDFFE_PP0P_/QN , \u_wheel.tick[18]$_SDFFE_PP0P_/QN , \u_wheel.tick[17]$_SDFFE_PP0P_/QN , \u_wheel.tick[16]$_SDFFE_PP0P_/QN , \u_wheel.tick[15]$_SDFFE_PP0P_/QN , \u_wheel.tick[14]$_SDFFE_PP0P_/QN , \u_wheel.tick[13]$_SDFFE_PP0P_/QN , \u_wheel.tick[12]$_SDFFE_PP0P_/QN , \u_wheel.tick[11]$_SDFFE_PP0P_/QN , \u_wheel.tick[10]$_SDFFE_PP0P_/QN , \u_wheel.tick[9]$_SDFFE_PP0P_/QN , \u_wheel.tick[8]$_SDFFE_PP0P_/QN , \u_wheel.tick[7]$_SDFFE_PP0P_/QN , \u_wheel.tick[6]$_SDFFE_PP0P_/QN , \u_wheel.tick[5]$_SDFFE_PP0P_/QN , \u_wheel.tick[4]$_SDFFE_PP0P_/QN , \u_wheel.tick[3]$_SDFFE_PP0P_/QN , \u_wheel.tick[2]$_SDFFE_PP0P_/QN , \u_wheel.tick[1]$_SDFFE_PP0P_/QN , \u_wheel.tick[0]$_SDFFE_PP0P_/QN };
  assign quarantine = ~{\u_wheel.quarantine[7]$_DFF_P_/QN , \u_wheel.quarantine[6]$_DFF_P_/QN , \u_wheel.quarantine[5]$_DFF_P_/QN , \u_wheel.quarantine[4]$_DFF_P_/QN , \u_wheel.quarantine[3]$_DFF_P_/QN , \u_wheel.quarantine[2]$_DFF_P_/QN , \u_wheel.quarantine[1]$_DFF_P_/QN , \u_wheel.quarantine[0]$_DFF_P_/QN };
  assign early_slot = ~{\u_record_pipe.early_slot[3]$_DFF_P_/QN , \u_record_pipe.early_slot[2]$_DFF_P_/QN , \u_record_pipe.early_slot[1]$_DFF_P_/QN , \u_record_pipe.early_slot[0]$_DFF_P_/QN };
  assign alloc_slot_held = ~{\u_record_pipe.alloc_slot_held[3]$_DFF_P_/QN , \u_record_pipe.alloc_slot_held[2]$_DFF_P_/QN , \u_record_pipe.alloc_slot_held[1]$_DFF_P_/QN , \u_record_pipe.alloc_slot_held[0]$_DFF_P_/QN };
  assign alloc_same = ~\u_record_pipe.alloc_same$_DFF_P_/QN ;
  assign divider_count = ~{\u_wheel.divider_count[15]$_SDFF_PP0_/QN , \u_wheel.divider_count[14]$_SDFF_PP0_/QN , \u_wheel.divider_count[13]$_SDFF_PP0_/QN , \u_wheel.divider_count[12]$_SDFF_PP0_/QN , \u_wheel.divider_count[11]$_SDFF_PP0_/QN , \u_wheel.divider_count[10]$_SDFF_PP0_/QN , \u_wheel.divider_count[9]$_SDFF_PP0_/QN , \u_wheel.divider_count[8]$_SDFF_PP0_/QN , \u_wheel.divider_count[7]$_SDFF_PP0_/QN , \u_wheel.divider_count[6]$_SDFF_PP0_/QN , \u_wheel.divider_count[5]$_SDFF_PP0_/QN , \u_wheel.divider_count[4]$_SDFF_PP0_/QN , \u_wheel.divider_count[3]$_SDFF_PP0_/QN , \u_wheel.divider_count[2]$_SDFF_PP0_/QN , \u_wheel.divider_count[1]$_SDFF_PP0_/QN , \u_wheel.divider_count[0]$_SDFF_PP0_/QN };
  assign tick_divider = ~{\u_wheel.tick_divider[15]$_DFF_P_/QN , \u_wheel.tick_divider[14]$_DFF_P_/QN , \u_wheel.tick_divider[13]$_DFF_P_/QN , \u_wheel.tick_divider[12]$_DFF_P_/QN , \u_wheel.tick_divider[11]$_DFF_P_/QN , \u_wheel.tick_divider[10]$_DFF_P_/QN , \u_wheel.tick_divider[9]$_DFF_P_/QN , \u_wheel.tick_divider[8]$_DFF_P_/QN , \u_wheel.tick_divider[7]$_DFF_P_/QN , \u_wheel.tick_divider[6]$_DFF_P_/QN , \u_wheel.tick_divider[5]$_DFF_P_/QN , \u_wheel.tick_divider[4]$_DFF_P_/QN , \u_wheel.tick_divider[3]$_DFF_P_/QN , \u_wheel.tick_divider[2]$_DFF_P_/QN , \u_wheel.tick_divider[1]$_DFF_P_/QN , \u_wheel.tick_divider[0]$_DFF_P_/QN };
  assign qtr_enable = ~\u_clock_ctrl.qtr_enable_q$_DFF_P_/QN ;

  // new deadline
  assign slot = alloc_same ? alloc_slot_held : early_slot;
  // Both sums are formed beside the compares, which pick one at the end
  assign tick_step = qtr_enable && divider_count >= tick_divider;
  assign slot_behind = tick_step ? slot <= tick[3:0] : slot < tick[3:0];
  assign rotations = (quarantine == 8'd0) ? 17'd1 : {9'd0, quarantine};
  assign deadline_near = tick[20:4] + rotations;
  assign deadline_far = tick[20:4] + rotations + 17'd1;
  assign deadline = slot_behind ? deadline_far : deadline_near;

endmodule
