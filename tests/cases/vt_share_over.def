VERSION 5.8 ;
DESIGN svu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_a NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
