VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN counter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
VIAS 2 ;
    - via1_2_1100_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
END VIAS
NETS 1 ;
    - _04_ ( _25_ X ) ( u_x.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal1 ( 9600 8200 ) ( 10080 * )
      NEW Metal2 ( 10080 8200 ) ( * 9240 )
      NEW Metal3 ( 10080 9240 ) ( 12960 * )
      NEW Metal2 ( 12960 8200 ) ( * 9240 )
      NEW Metal1 ( 10080 8200 ) via1_2_1100_440_1_2_410_410
      NEW Metal2 ( 10080 9240 ) via2_3_2200_440_1_5_410_410
      NEW Metal2 ( 12960 9240 ) Via2_YX
      NEW Metal1 ( 12960 8200 ) Via1_XY ;
END NETS
END DESIGN
