# =============================================================================
# no_registers.def  A clock buffer that reaches no register
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 4320 ) ;
COMPONENTS 2 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_leaf ( clock_root Y ) ( data_buffer A ) + USE SIGNAL ;
    - d ( PIN d ) + USE SIGNAL ;
    - q ( PIN q ) ( data_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
