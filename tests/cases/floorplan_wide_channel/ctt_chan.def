# ctt_chan floorplan with two short rows and three cells, far below the starting utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
