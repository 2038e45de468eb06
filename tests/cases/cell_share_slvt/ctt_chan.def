# ctt_chan cut down to five cells, three of them SLVT; the cell-share check must fail it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2430 2160 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2970 2160 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
END COMPONENTS
END DESIGN
