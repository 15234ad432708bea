# =============================================================================
# floorplan_chains_bad.def  Tile layout with broken and mixed scan chains
# =============================================================================
# Written by scan_layout() in tests/test_check_floorplan.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 70 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 7290 540 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 5940 810 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 7290 810 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 7290 1080 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1350 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 4590 1350 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 7290 1350 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 4590 1620 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 7290 1620 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 1890 1890 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 4590 1890 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 5940 1890 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 7290 1890 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2160 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 4590 2160 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 7290 2160 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2430 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_R + PLACED ( 4590 2430 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_R + PLACED ( 7290 2430 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_R + PLACED ( 4590 2700 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_R + PLACED ( 7290 2700 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_R + PLACED ( 540 2970 ) N ;
    - flop_55 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2970 ) N ;
    - flop_56 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - flop_57 SDFHx1_ASAP7_75t_R + PLACED ( 4590 2970 ) N ;
    - flop_58 SDFHx1_ASAP7_75t_R + PLACED ( 5940 2970 ) N ;
    - flop_59 SDFHx1_ASAP7_75t_R + PLACED ( 7290 2970 ) N ;
    - flop_60 SDFHx1_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - flop_61 SDFHx1_ASAP7_75t_R + PLACED ( 1890 3240 ) N ;
    - flop_62 SDFHx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - flop_63 SDFHx1_ASAP7_75t_R + PLACED ( 4590 3240 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_R + PLACED ( 7290 3240 ) N ;
    - flop_66 SDFHx1_ASAP7_75t_R + PLACED ( 540 3510 ) N ;
    - flop_67 SDFHx1_ASAP7_75t_R + PLACED ( 1890 3510 ) N ;
    - u_sync_stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - clock_inverter INVx1_ASAP7_75t_R + PLACED ( 540 5670 ) N ;
END COMPONENTS
PINS 7 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2000 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7400 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1400 0 ) N ;
END PINS
NETS 75 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ( flop_32 CLK ) ( flop_33 CLK ) ( flop_34 CLK ) ( flop_35 CLK ) ( flop_36 CLK ) ( flop_37 CLK ) ( flop_38 CLK ) ( flop_39 CLK ) ( flop_40 CLK ) ( flop_41 CLK ) ( flop_42 CLK ) ( flop_43 CLK ) ( flop_44 CLK ) ( flop_45 CLK ) ( flop_46 CLK ) ( flop_47 CLK ) ( flop_48 CLK ) ( flop_49 CLK ) ( flop_50 CLK ) ( flop_51 CLK ) ( flop_52 CLK ) ( flop_53 CLK ) ( flop_54 CLK ) ( flop_55 CLK ) ( flop_56 CLK ) ( flop_57 CLK ) ( flop_58 CLK ) ( flop_59 CLK ) ( flop_60 CLK ) ( flop_61 CLK ) ( flop_62 CLK ) ( flop_63 CLK ) ( flop_64 CLK ) ( flop_65 CLK ) ( flop_66 CLK ) ( clock_inverter A ) ( u_sync_stage1_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_33 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_34 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_sync_stage1_q QN ) + USE SIGNAL ;
    - chain_0_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_0_2 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - chain_0_3 ( flop_3 QN ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_0_4 ( flop_4 QN ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_0_5 ( flop_5 QN ) ( flop_6 SI ) + USE SIGNAL ;
    - chain_0_6 ( flop_6 QN ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_0_7 ( flop_7 QN ) ( flop_8 SI ) + USE SIGNAL ;
    - chain_0_8 ( flop_8 QN ) ( flop_9 SI ) + USE SIGNAL ;
    - chain_0_9 ( flop_9 QN ) + USE SIGNAL ;
    - chain_0_10 ( flop_10 QN ) ( flop_11 SI ) + USE SIGNAL ;
    - chain_0_11 ( flop_11 QN ) ( flop_12 SI ) + USE SIGNAL ;
    - chain_0_12 ( flop_12 QN ) ( flop_13 SI ) + USE SIGNAL ;
    - chain_0_13 ( flop_13 QN ) ( flop_14 SI ) + USE SIGNAL ;
    - chain_0_14 ( flop_14 QN ) ( flop_15 SI ) + USE SIGNAL ;
    - chain_0_15 ( flop_15 QN ) ( flop_16 SI ) + USE SIGNAL ;
    - chain_0_16 ( flop_16 QN ) ( flop_17 SI ) + USE SIGNAL ;
    - chain_0_17 ( flop_17 QN ) ( flop_18 SI ) + USE SIGNAL ;
    - chain_0_18 ( flop_18 QN ) ( flop_19 SI ) + USE SIGNAL ;
    - chain_0_19 ( flop_19 QN ) ( flop_20 SI ) + USE SIGNAL ;
    - chain_0_20 ( flop_20 QN ) ( flop_21 SI ) + USE SIGNAL ;
    - chain_0_21 ( flop_21 QN ) ( flop_22 SI ) + USE SIGNAL ;
    - chain_0_22 ( flop_22 QN ) ( flop_23 SI ) + USE SIGNAL ;
    - chain_0_23 ( flop_23 QN ) ( flop_24 SI ) + USE SIGNAL ;
    - chain_0_24 ( flop_24 QN ) ( flop_25 SI ) + USE SIGNAL ;
    - chain_0_25 ( flop_25 QN ) ( flop_26 SI ) + USE SIGNAL ;
    - chain_0_26 ( flop_26 QN ) ( flop_27 SI ) + USE SIGNAL ;
    - chain_0_27 ( flop_27 QN ) ( flop_28 SI ) + USE SIGNAL ;
    - chain_0_28 ( flop_28 QN ) ( flop_29 SI ) + USE SIGNAL ;
    - chain_0_29 ( flop_29 QN ) ( flop_30 SI ) + USE SIGNAL ;
    - chain_0_30 ( flop_30 QN ) ( flop_31 SI ) + USE SIGNAL ;
    - chain_0_31 ( flop_31 QN ) ( flop_32 SI ) + USE SIGNAL ;
    - chain_0_32 ( flop_32 QN ) ( flop_33 SI ) + USE SIGNAL ;
    - chain_1_0 ( flop_34 QN ) ( flop_35 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_35 QN ) ( flop_36 SI ) + USE SIGNAL ;
    - chain_1_2 ( flop_36 QN ) ( flop_37 SI ) + USE SIGNAL ;
    - chain_1_3 ( flop_37 QN ) ( flop_38 SI ) + USE SIGNAL ;
    - chain_1_4 ( flop_38 QN ) ( flop_39 SI ) + USE SIGNAL ;
    - chain_1_5 ( flop_39 QN ) ( flop_40 SI ) + USE SIGNAL ;
    - chain_1_6 ( flop_40 QN ) ( flop_41 SI ) + USE SIGNAL ;
    - chain_1_7 ( flop_41 QN ) ( flop_42 SI ) + USE SIGNAL ;
    - chain_1_8 ( flop_42 QN ) ( flop_43 SI ) + USE SIGNAL ;
    - chain_1_9 ( flop_43 QN ) ( flop_44 SI ) + USE SIGNAL ;
    - chain_1_10 ( flop_44 QN ) ( flop_45 SI ) + USE SIGNAL ;
    - chain_1_11 ( flop_45 QN ) ( flop_46 SI ) + USE SIGNAL ;
    - chain_1_12 ( flop_46 QN ) ( flop_47 SI ) + USE SIGNAL ;
    - chain_1_13 ( flop_47 QN ) ( flop_48 SI ) + USE SIGNAL ;
    - chain_1_14 ( flop_48 QN ) ( flop_49 SI ) + USE SIGNAL ;
    - chain_1_15 ( flop_49 QN ) ( flop_50 SI ) + USE SIGNAL ;
    - chain_1_16 ( flop_50 QN ) ( flop_51 SI ) + USE SIGNAL ;
    - chain_1_17 ( flop_51 QN ) ( flop_52 SI ) + USE SIGNAL ;
    - chain_1_18 ( flop_52 QN ) ( flop_53 SI ) + USE SIGNAL ;
    - chain_1_19 ( flop_53 QN ) ( flop_54 SI ) + USE SIGNAL ;
    - chain_1_20 ( flop_54 QN ) ( flop_55 SI ) + USE SIGNAL ;
    - chain_1_21 ( flop_55 QN ) ( flop_56 SI ) + USE SIGNAL ;
    - chain_1_22 ( flop_56 QN ) ( flop_57 SI ) + USE SIGNAL ;
    - chain_1_23 ( flop_57 QN ) ( flop_58 SI ) + USE SIGNAL ;
    - chain_1_24 ( flop_58 QN ) ( flop_59 SI ) + USE SIGNAL ;
    - chain_1_25 ( flop_59 QN ) ( flop_60 SI ) + USE SIGNAL ;
    - chain_1_26 ( flop_60 QN ) ( flop_61 SI ) + USE SIGNAL ;
    - chain_1_27 ( flop_61 QN ) ( flop_62 SI ) + USE SIGNAL ;
    - chain_1_28 ( flop_62 QN ) ( flop_63 SI ) + USE SIGNAL ;
    - chain_1_29 ( flop_63 QN ) ( flop_64 SI ) + USE SIGNAL ;
    - chain_1_30 ( flop_64 QN ) ( flop_65 SI ) + USE SIGNAL ;
    - chain_1_31 ( flop_65 QN ) ( flop_66 SI ) + USE SIGNAL ;
    - chain_1_32 ( flop_66 QN ) ( flop_67 SI ) + USE SIGNAL ;
    - chain_1_33 ( flop_67 QN ) ( u_sync_stage1_q SI ) + USE SIGNAL ;
    - clk_inverted ( clock_inverter Y ) ( flop_67 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
