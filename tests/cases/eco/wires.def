VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_selftest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - routed + USE SIGNAL
      + ROUTED Metal2 ( 1440 1260 ) ( * 5040 )
      NEW Metal3 ( 1440 5040 ) ( 9600 * )
      NEW Metal2 ( 1440 5040 ) Via2_YX
      NEW Metal3 ( 9600 5040 ) RECT ( -100 -145 100 145 ) ;
    - empty + USE SIGNAL ;
END NETS
END DESIGN
