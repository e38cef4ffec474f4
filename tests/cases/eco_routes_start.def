# -----------------------------------------------------------------------------
# eco_routes_start.def
# Routed start with three nets
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN aob ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - credit_n1 ( u_issue.credit Q ) ( _100_ A )
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - event_n ( u_completion.class_abort QN ) ( _200_ B )
      + ROUTED M2 ( 5000 6000 ) ( 7000 * ) ;
    - neighbour ( _300_ Y ) ( _301_ A )
      + ROUTED M4 ( 8000 1000 ) ( 8000 * ) ( * 9000 ) ;
END NETS
END DESIGN
