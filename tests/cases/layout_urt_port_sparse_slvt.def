VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN urt_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194400 213840 ) ;
ROW ROW_630 asap7sc7p5t 1080 171180 N DO 3560 BY 1 STEP 54 0 ;
ROW ROW_783 asap7sc7p5t 1080 212490 FS DO 3560 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 19818 1080 N DO 147 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_frag_buffer.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) FN ;
    - u_frag_buffer.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 1080 85104 ) FN ;
    - u_frag_buffer.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 29800 1104 ) FN ;
    - u_frag_buffer.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 29800 85104 ) FN ;
    - u_gem_histogram.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 176600 1104 ) N ;
    - u_gem_histogram.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 176600 85104 ) N ;
    - u_gem_histogram.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 147880 1104 ) N ;
    - u_gem_histogram.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 147880 85104 ) N ;
    - u_gem_table.u_sram.u_macro fakeram_256x64 + FIXED ( 50520 1104 ) FN ;
    - u_tcont_stats.u_rf.u_macro fakeregfile_64x64 + FIXED ( 135520 1104 ) N ;
    - u_spare0 INVx2_ASAP7_75t_SL + PLACED ( 60000 100440 ) N ;
    - u_spare1 INVx2_ASAP7_75t_SL + PLACED ( 60000 100710 ) FS ;
    - u_spare2 INVx2_ASAP7_75t_SL + PLACED ( 60000 100980 ) N ;
    - u_spare3 INVx2_ASAP7_75t_R + PLACED ( 60000 101250 ) FS ;
END COMPONENTS
END DESIGN
