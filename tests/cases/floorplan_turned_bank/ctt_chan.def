# ctt_chan floorplan with record bank B turned to MY, so its pins face the die edge; the floorplan check must fail it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112284 126090 ) ;
ROW ROW_0 asap7sc7p5t 21060 2160 N DO 1335 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 2160 123660 FS DO 2039 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_record_pipe.u_bank_a.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - u_record_pipe.u_bank_b.u_ram fakeram_256x64 + FIXED ( 95526 2160 ) FN ;
    - u_wheel.u_ram.u_ram fakeregfile_128x64 + FIXED ( 2160 44160 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk_root + NET clk_root + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -240 ) ( 12 240 )
      + PLACED ( 56172 125850 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -240 ) ( 12 240 )
      + PLACED ( 28428 240 ) N ;
END PINS
END DESIGN
