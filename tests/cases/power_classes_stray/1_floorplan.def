VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN urt_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_unit.held\$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - _4_ BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
END COMPONENTS
END DESIGN
