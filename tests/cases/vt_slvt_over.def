VERSION 5.8 ;
DESIGN abt_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_exp_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_exp_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u_mul_0 INVx1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - u_mul_1 NAND2xp33_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - u_sub_0 NOR2xp33_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_sub_1 INVx1_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - FILL_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
END COMPONENTS
END DESIGN
