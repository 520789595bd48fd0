VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76950 51300 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1345 BY 174 STEP 54 270 ;
COMPONENTS 10 ;
    - u_hot_low fakeram_256x64 + FIXED ( 4320 4320 ) MY ;
    - u_hot_high fakeram_256x64 + FIXED ( 33120 4320 ) N ;
    - u_staging_low fakeram7_128x64 + FIXED ( 55080 4320 ) N ;
    - u_staging_high fakeram7_128x64 + FIXED ( 55080 27000 ) N ;
    - u_ff_0 DFFHQNx1_ASAP7_75t_L ;
    - u_ff_1 DFFHQNx1_ASAP7_75t_L ;
    - u_nand_0 NAND2xp33_ASAP7_75t_L ;
    - u_buf_0 BUFx2_ASAP7_75t_L ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
