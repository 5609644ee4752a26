VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN urt_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 811944 369090 ) ;
ROW ROW_1032_1 asap7sc7p5t 2160 280800 N DO 1620 BY 1 STEP 54 0 ;
ROW ROW_800 asap7sc7p5t 2160 218160 N DO 14956 BY 1 STEP 54 0 ;
ROW ROW_1350_1 asap7sc7p5t 2160 366660 N DO 1620 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 198612 2160 N DO 110 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_port0 urt_port + FIXED ( 2160 2160 ) N ;
    - u_port1 urt_port + FIXED ( 206592 2160 ) N ;
    - u_port2 urt_port + FIXED ( 421776 2160 ) N ;
    - u_port3 urt_port + FIXED ( 626160 2160 ) N ;
    - u_spare0 INVx2_ASAP7_75t_R + PLACED ( 60000 300240 ) N ;
    - u_spare1 INVx2_ASAP7_75t_R + PLACED ( 60000 300510 ) FS ;
    - u_spare2 INVx2_ASAP7_75t_L + PLACED ( 60000 300780 ) N ;
    - u_spare3 INVx2_ASAP7_75t_SL + PLACED ( 60000 301050 ) FS ;
END COMPONENTS
END DESIGN
