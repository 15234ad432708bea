VERSION 5.8 ;
DESIGN ganymede_mxu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
- input5 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
END COMPONENTS
END DESIGN
