VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_selftest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 47 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 47 STEP 420 LAYER Metal2 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal3 ;
TRACKS Y 210 DO 47 STEP 420 LAYER Metal3 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 47 STEP 420 LAYER Metal4 ;
TRACKS X 240 DO 125 STEP 480 LAYER Metal5 ;
TRACKS Y 210 DO 47 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 8 STEP 2280 LAYER TopMetal1 ;
TRACKS X 1640 DO 26 STEP 2280 LAYER TopMetal2 ;
TRACKS Y 1640 DO 8 STEP 2280 LAYER TopMetal2 ;
GCELLGRID X 0 DO 5 STEP 15000 ;
GCELLGRID Y 0 DO 3 STEP 10000 ;
VIAS 5 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 60000 10000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 25000 0 ) ( 25000 20000 ) ;
END SPECIALNETS
NETS 1 ;
    - crossing + USE SIGNAL
      + ROUTED Metal2 ( 24000 5000 ) ( * 15000 ) ;
END NETS
END DESIGN
