# ctt_top with its partitions 14.04 um apart and a row in the middle channel; the floorplan-figures check must fail it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 509544 198990 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 247536 60000 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_chan0 ctt_chan + FIXED ( 0 5940 ) N ;
    - u_chan1 ctt_chan + FIXED ( 130896 5940 ) N ;
    - u_chan2 ctt_chan + FIXED ( 261792 5940 ) N ;
    - u_chan3 ctt_chan + FIXED ( 392688 5940 ) N ;
END COMPONENTS
END DESIGN
