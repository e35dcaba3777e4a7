VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_straps_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

COMPONENTS 1 ;
    - pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 100000 0 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( pad_vdd_0 vdd )
      + ROUTED TopMetal1 70000 + SHAPE STRIPE ( 140000 177000 ) ( 140000 221780 )
      + USE POWER ;
    - VSS ( pad_vdd_0 vss )
      + USE GROUND ;
END SPECIALNETS

END DESIGN
