VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
- u1 sg13g2_inv_1 + PLACED ( 10000 10000 ) N ;
- u2 sg13g2_inv_1 + PLACED ( 30000 10000 ) N ;
- u3 sg13g2_inv_1 + PLACED ( 50000 10000 ) N ;
END COMPONENTS
NETS 2 ;
- a ( u1 Y ) ( u2 A ) + ROUTED Metal2 ( 11000 11000 ) ( 31000 * ) ;
- b ( u2 Y ) ( u3 A ) + ROUTED Metal2 ( 31000 12000 ) ( 51000 * ) ;
END NETS
END DESIGN
