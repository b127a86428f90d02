VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239112 334530 ) ;
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -20 -12 ) ( 20 12 )
        + PLACED ( 40 150012 ) E ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -20 -12 ) ( 20 12 )
        + PLACED ( 40 200012 ) E ;
    - mac_op_valid + NET mac_op_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -20 -16 ) ( 20 16 )
        + PLACED ( 40 180016 ) E ;
    - mac_res_valid + NET mac_res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -20 -12 ) ( 20 12 )
        + PLACED ( 239072 120012 ) W ;
END PINS
END DESIGN
