VERSION 5.8 ;
DESIGN abt_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_tile_0 abt_tile + FIXED ( 0 0 ) N ;
    - u_tile_1 abt_tile + FIXED ( 40000 0 ) N ;
    - u_stats fakeram7_128x64 + FIXED ( 80000 0 ) N ;
    - u_ready DFFHQNx1_ASAP7_75t_R + PLACED ( 0 110000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 110270 ) N ;
END COMPONENTS
END DESIGN
