# bumps_sparse.def  M9 straps 30 um apart, too far for two under each pad
# Written by strapped_def(200.0, 80.0, 30.0) in tests/test_bump_sources.py
#
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ganymede_mxu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 32800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 62800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 92800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 122800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 152800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 182800 0 ) ( * 80000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 17800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 47800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 77800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 107800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 137800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 167800 0 ) ( * 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 197800 0 ) ( * 80000 ) ;
END SPECIALNETS
END DESIGN
