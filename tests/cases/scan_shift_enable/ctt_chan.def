# Two chains of two scan flops, with the scan enable of the last flop of chain 1 tied low; the scan-shift check must fail chain 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - tie_0 TIELOx1_ASAP7_75t_R ;
    - chain0_0 SDFHx1_ASAP7_75t_R ;
    - chain0_1 SDFHx1_ASAP7_75t_R ;
    - chain1_0 SDFHx1_ASAP7_75t_R ;
    - chain1_1 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_R ;
END COMPONENTS
PINS 7 ;
    - clk_root + NET clk_root + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk_root ( PIN clk_root ) ( chain0_0 CLK ) ( chain0_1 CLK ) ( chain1_0 CLK ) ( chain1_1 CLK ) ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ;
    - scan_en ( PIN scan_en ) ( chain0_0 SE ) ( chain0_1 SE ) ( chain1_0 SE ) ;
    - low ( tie_0 L ) ( chain0_0 D ) ( chain0_1 D ) ( chain1_0 D ) ( chain1_1 D ) ( chain1_1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_0 SI ) ;
    - chain0_0_q ( chain0_0 QN ) ( chain0_1 SI ) ;
    - chain0_1_q ( chain0_1 QN ) ( scan_out_gate_0 A ) ;
    - chain1_0_q ( chain1_0 QN ) ( chain1_1 SI ) ;
    - chain1_1_q ( chain1_1 QN ) ( scan_out_gate_1 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 Y ) ;
END NETS
END DESIGN
