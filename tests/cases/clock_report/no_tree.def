# =============================================================================
# no_tree.def  Four flops straight on the clock port
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 4320 ) ;
COMPONENTS 4 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;
    - q ( PIN q ) ( flop_3 QN ) + USE SIGNAL ;
    - stage_0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - stage_1 ( flop_1 QN ) ( flop_2 D ) + USE SIGNAL ;
    - stage_2 ( flop_2 QN ) ( flop_3 D ) + USE SIGNAL ;
END NETS
END DESIGN
