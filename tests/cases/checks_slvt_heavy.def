VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 240 BY 24 STEP 54 270 ;
COMPONENTS 21 ;
    - u_ff_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - u_ff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
    - u_ff_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - u_nand_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 2700 2430 ) FS ;
    - u_nand_1 NAND2xp33_ASAP7_75t_R + PLACED ( 2862 2430 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 3024 2430 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 3132 2430 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5940 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2376 2160 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2484 2160 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2592 2160 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 2430 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2376 2430 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2484 2430 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2592 2430 ) FS ;
    - FILLER_8 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3348 2430 ) FS ;
    - FILLER_9 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3402 2430 ) FS ;
END COMPONENTS
END DESIGN
