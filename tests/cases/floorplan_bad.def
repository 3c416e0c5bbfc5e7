# ==============================================================
#  floorplan_bad.def   partition placement that must fail its check
# ==============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN knn_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 126000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 123660 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_point_store.g_bank[0].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 82920 ) E ;
    - u_point_store.g_bank[1].u_sram.u_macro fakeram_256x64 + FIXED ( 19000 82920 ) N ;
    - u_walker.home_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 18500 82000 ) N ;
    - u_walker.next_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - sc_valid + NET sc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 110000 ) E ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130000 5000 ) W ;
    - qry_valid + NET qry_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130000 60000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -108 0 ) ( 108 126000 )
        + FIXED ( 3000 0 ) N ;
END PINS
NETS 3 ;
    - sc_valid ( PIN sc_valid ) ( u_walker.home_reg D ) + USE SIGNAL ;
    - qry_valid ( PIN qry_valid ) ( u_walker.next_reg D ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_walker.next_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
