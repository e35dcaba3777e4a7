# ==============================================================================
# signal_layers_bad.def -- one net routed above Metal5
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - low_net ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 )
      NEW Metal1 ( 1000 1000 ) Via1_YY ;
    - high_net ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 9000 * )
      NEW Metal5 ( 9000 2000 ) TopVia1_EWS
      NEW TopMetal1 ( 9000 2000 ) ( * 40000 ) ;
END NETS
END DESIGN
