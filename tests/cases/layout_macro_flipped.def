VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 205308 138240 ) ;
COMPONENTS 14 ;
    - u_coef_cb_ping.u_macro fakeram_256x64 + FIXED ( 148716 94080 ) N + HALO 2000 2000 2000 2000 ;
    - u_coef_cb_pong.u_macro fakeram_256x64 + FIXED ( 148716 2184 ) FS + HALO 2000 2000 2000 2000 ;
    - u_coef_cr_ping.u_macro fakeram_256x64 + FIXED ( 175932 94080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_coef_cr_pong.u_macro fakeram_256x64 + FIXED ( 175932 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_coef_y_ping.u_macro fakeram_256x64 + FIXED ( 117990 94080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_coef_y_pong.u_macro fakeram_256x64 + FIXED ( 117990 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_res_cb_ping.u_macro fakeram_256x64 + FIXED ( 32886 94080 ) N + HALO 2000 2000 2000 2000 ;
    - u_res_cb_pong.u_macro fakeram_256x64 + FIXED ( 32886 2184 ) N + HALO 2000 2000 2000 2000 ;
    - u_res_cr_ping.u_macro fakeram_256x64 + FIXED ( 60102 94080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_res_cr_pong.u_macro fakeram_256x64 + FIXED ( 60102 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_res_y_ping.u_macro fakeram_256x64 + FIXED ( 2160 94080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_res_y_pong.u_macro fakeram_256x64 + FIXED ( 2160 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_tr_0.u_macro fakeram_256x64 + FIXED ( 90828 94080 ) N + HALO 2000 2000 2000 2000 ;
    - u_tr_1.u_macro fakeram_256x64 + FIXED ( 90828 2184 ) FS + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
