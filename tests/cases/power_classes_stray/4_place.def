VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN urt_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_unit.held\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - _4_ BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 2430 1080 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
END COMPONENTS
END DESIGN
