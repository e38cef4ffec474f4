# -----------------------------------------------------------------------------
# eco_routes_respin.def
# Respin that rerouted and added touched nets only
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN aob ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - credit_n1 ( u_issue.credit Q ) ( spare_credit_inv0 A )
      + ROUTED M2 ( 1000 2000 ) ( 2500 * )
      NEW M3 ( 2500 2000 ) ( * 4500 ) ;
    - event_n ( u_completion.class_abort QN ) ( _200_ B )
      + ROUTED M2 ( 5000 6000 ) ( 7000 * ) ;
    - neighbour ( _300_ Y ) ( _301_ A )
      + ROUTED M4 ( 8000 1000 ) ( 8000 * ) ( * 9000 ) ;
    - credit_minus_two_n1 ( spare_credit_inv0 Y ) ( _100_ A )
      + ROUTED M2 ( 2500 2000 ) ( 3000 * ) ;
END NETS
END DESIGN
