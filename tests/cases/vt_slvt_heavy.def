VERSION 5.8 ;
DESIGN abt_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_add INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_mul NAND2xp33_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u_exp NOR2xp33_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILL_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
END COMPONENTS
END DESIGN
