# Outline of ctt_chan alone, for the floorplan-figures test case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ctt_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 116.856 BY 133.11 ;
END ctt_chan

END LIBRARY
