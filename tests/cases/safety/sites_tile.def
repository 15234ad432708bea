VERSION 5.8 ;
DESIGN mxu_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
- TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
- TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 0 ) N ;
- FILLER_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 162 0 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
END COMPONENTS
END DESIGN
