VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250128 156330 ) ;
COMPONENTS 5 ;
    - g_cold\[0\].u_bank.u_low.u_macro fakeram_256x64 + FIXED ( 27176 57168 ) FN + HALO 1080 1080 1080 1080 ;
    - PHY_EDGE_ROW_0_1_Left_2962 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - remap6469 XOR2x2_ASAP7_75t_L + PLACED ( 30024 48330 ) N ;
    - remap6470 XOR2xp5_ASAP7_75t_R + PLACED ( 30024 48600 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
