VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN counter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW ROW_0 CoreSite 2880 3780 FS DO 72 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 N DO 72 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 11340 FS DO 72 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2880 15120 N DO 72 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2880 18900 FS DO 72 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2880 22680 N DO 72 BY 1 STEP 480 0 ;
VIAS 2 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 21 ;
    - _20_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) FS ;
    - _21_ sg13g2_nand2_1 + PLACED ( 6720 3780 ) FS ;
    - _22_ sg13g2_nand2_1 + PLACED ( 8640 3780 ) FS ;
    - _23_ sg13g2_nand2_1 + PLACED ( 4800 7560 ) N ;
    - _24_ sg13g2_tielo + PLACED ( 6720 7560 ) N ;
    - _25_ sg13g2_mux2_1 + PLACED ( 8160 7560 ) N ;
    - _26_ sg13g2_nand2_1 + PLACED ( 4800 11340 ) FS ;
    - _27_ sg13g2_mux2_1 + PLACED ( 6720 11340 ) FS ;
    - _28_ sg13g2_mux2_1 + PLACED ( 10560 11340 ) FS ;
    - _29_ sg13g2_nand2_1 + PLACED ( 26880 3780 ) FS ;
    - _30_ sg13g2_nand2_1 + PLACED ( 28800 3780 ) FS ;
    - u_x.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 12480 7560 ) N ;
    - u_x.count\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 14400 11340 ) FS ;
    - u_x.u_revision.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 24000 7560 ) N ;
    - u_x.u_revision.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 25440 7560 ) N ;
    - u_x.u_revision.g_bit\[1\].u_high sg13g2_tiehi + PLACED ( 26880 7560 ) N ;
    - u_x.u_revision.g_bit\[1\].u_low sg13g2_tielo + PLACED ( 28320 7560 ) N ;
    - spare_r00c00_low1 sg13g2_tielo + FIXED ( 9600 15120 ) N ;
    - spare_r00c00_mux sg13g2_mux2_1 + FIXED ( 11040 15120 ) N ;
    - spare_r01c00_low1 sg13g2_tielo + FIXED ( 9600 22680 ) N ;
    - spare_r01c00_mux sg13g2_mux2_1 + FIXED ( 11040 22680 ) N ;
END COMPONENTS
PINS 8 ;
    - clear + NET clear + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 9120 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 12000 500 ) N ;
    - inc + NET inc + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 6240 500 ) N ;
    - rdata[0] + NET rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 27360 500 ) N ;
    - rdata[1] + NET rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 29280 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 14880 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 17760 500 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 20640 500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 2880 7560 ) ( 37440 7560 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 2880 15120 ) ( 37440 15120 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 2880 22680 ) ( 37440 22680 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 2880 3780 ) ( 37440 3780 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 2880 11340 ) ( 37440 11340 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 2880 18900 ) ( 37440 18900 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 2880 26460 ) ( 37440 26460 ) ;
END SPECIALNETS
NETS 25 ;
    - _00_ ( _20_ Y ) ( _21_ B ) ( _22_ B ) ( _27_ S ) + USE SIGNAL ;
    - _01_ ( _21_ Y ) ( _23_ A ) + USE SIGNAL ;
    - _02_ ( _22_ Y ) ( _23_ B ) + USE SIGNAL ;
    - _03_ ( _23_ Y ) ( _25_ A0 ) + USE SIGNAL ;
    - _04_ ( _25_ X ) ( u_x.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal1 ( 9600 8200 ) ( 12960 * )
      NEW Metal1 ( 12960 8200 ) RECT ( -90 -200 90 200 ) ;
    - _05_ ( _24_ L_LO ) ( _25_ A1 ) ( _28_ A1 ) + USE SIGNAL ;
    - _06_ ( _26_ Y ) ( _27_ A0 ) + USE SIGNAL ;
    - _07_ ( _27_ X ) ( _28_ A0 ) + USE SIGNAL ;
    - _08_ ( _28_ X ) ( u_x.count\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - _10_ ( u_x.u_revision.g_bit\[0\].u_high L_HI ) ( _29_ B ) + USE SIGNAL ;
    - _11_ ( u_x.u_revision.g_bit\[1\].u_low L_LO ) ( _30_ B ) + USE SIGNAL ;
    - _12_ ( u_x.u_revision.g_bit\[0\].u_low L_LO ) + USE SIGNAL ;
    - _13_ ( u_x.u_revision.g_bit\[1\].u_high L_HI ) + USE SIGNAL ;
    - clear ( PIN clear ) ( _25_ S ) ( _28_ S ) + USE SIGNAL
      + ROUTED Metal2 ( 9120 0 ) ( * 7920 )
      NEW Metal2 ( 9120 7920 ) ( * 11700 )
      NEW Metal1 ( 9120 7920 ) Via1_XY
      NEW Metal1 ( 9120 11700 ) Via1_XY ;
    - clk ( PIN clk ) ( u_x.count\[0\]$_DFF_PP0_ CLK ) ( u_x.count\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - inc ( PIN inc ) ( _20_ B ) ( _22_ A ) + USE SIGNAL ;
    - rdata[0] ( PIN rdata[0] ) ( _29_ Y ) + USE SIGNAL ;
    - rdata[1] ( PIN rdata[1] ) ( _30_ Y ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_x.count\[0\]$_DFF_PP0_ RESET_B ) ( u_x.count\[1\]$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_x.count\[0\]$_DFF_PP0_ SCE ) ( u_x.count\[1\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_x.count\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - spare_r00c00_low1_net ( spare_r00c00_low1 L_LO ) ( spare_r00c00_mux A0 ) ( spare_r00c00_mux A1 ) ( spare_r00c00_mux S ) + USE SIGNAL ;
    - spare_r01c00_low1_net ( spare_r01c00_low1 L_LO ) ( spare_r01c00_mux A0 ) ( spare_r01c00_mux A1 ) ( spare_r01c00_mux S ) + USE SIGNAL ;
    - u_x.count\[0\] ( u_x.count\[0\]$_DFF_PP0_ Q ) ( _20_ A ) ( _21_ A ) ( _29_ A ) ( u_x.count\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 5280 5040 ) ( 27360 * )
      NEW Metal2 ( 15840 5040 ) ( * 8400 )
      NEW Metal2 ( 15840 5040 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 ( 15840 8400 ) via1_2_2200_440_1_5_410_410 ;
    - u_x.count\[1\] ( u_x.count\[1\]$_DFF_PP0_ Q ) ( _26_ A ) ( _26_ B ) ( _27_ A1 ) ( _30_ A ) + USE SIGNAL ;
END NETS
END DESIGN
