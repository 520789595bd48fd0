VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250128 156330 ) ;
COMPONENTS 7 ;
    - u_control.u_updater.u_low_sram.u_macro fakeram7_128x64 + PLACED ( 2168 53280 ) FN + HALO 1080 1080 1080 1080 ;
    - u_control.u_updater.u_high_sram.u_macro fakeram7_128x64 + FIXED ( 2168 81408 ) FN + HALO 1080 1080 1080 1080 ;
    - g_cold\[0\].u_bank.u_low.u_macro fakeram_256x64 + FIXED ( 27176 57168 ) FN + HALO 1080 1080 1080 1080 ;
    - g_cold\[0\].u_bank.u_high.u_macro fakeram_256x64
      + FIXED ( 55872 57168 ) N
      + HALO 1080 1080 1080 1080 ;
    - PHY_EDGE_ROW_0_1_Left_2962 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - remap6470 XOR2x2_ASAP7_75t_SL + PLACED ( 30024 48600 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
