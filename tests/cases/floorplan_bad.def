VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 330000 ) ( 458000 330000 ) ( 458000 110000 ) ( 114500 110000 ) ( 114500 0 ) ;
COMPONENTS 3 ;
    - u_bank.u_macro fakeram_256x64 + FIXED ( 300000 200000 ) E ;
    - u_stray INVx1_ASAP7_75t_R + PLACED ( 200000 50000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 300000 110000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 0 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 279000 330000 ) N ;
END PINS
NETS 2 ;
    - res_valid ( PIN res_valid ) ( u_stray Y ) + USE SIGNAL
      + ROUTED M8 ( 200000 50000 ) ( 300000 * ) ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
