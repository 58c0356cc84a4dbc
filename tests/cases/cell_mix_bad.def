VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 10 ;
    - u_ingress.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_ingress.skid_q SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_ingress.fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - u_ingress.fast_2 INVx1_ASAP7_75t_SL + PLACED ( 0 810 ) FS ;
    - u_ingress.fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - u_ingress.fast_4 AND2x2_ASAP7_75t_SL + PLACED ( 0 1350 ) FS ;
    - hold_1 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - hold_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - hold_3 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
