VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250236 167940 ) ;
COMPONENTS 14 ;
    - u_coef_cb_ping.u_macro fakeram_256x64 + FIXED ( 171180 123792 ) N + HALO 2000 2000 2000 2000 ;
    - u_coef_cb_pong.u_macro fakeram_256x64 + FIXED ( 171180 2184 ) FS + HALO 2000 2000 2000 2000 ;
    - u_coef_cr_ping.u_macro fakeram_256x64 + FIXED ( 209628 123792 ) FN + HALO 2000 2000 2000 2000 ;
    - u_coef_cr_pong.u_macro fakeram_256x64 + FIXED ( 209628 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_coef_y_ping.u_macro fakeram_256x64 + FIXED ( 140454 123792 ) FN + HALO 2000 2000 2000 2000 ;
    - u_coef_y_pong.u_macro fakeram_256x64 + FIXED ( 140454 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_res_cb_ping.u_macro fakeram_256x64 + FIXED ( 32886 123792 ) N + HALO 2000 2000 2000 2000 ;
    - u_res_cb_pong.u_macro fakeram_256x64 + FIXED ( 32886 2184 ) N + HALO 2000 2000 2000 2000 ;
    - u_res_cr_ping.u_macro fakeram_256x64 + FIXED ( 71334 123792 ) FN + HALO 2000 2000 2000 2000 ;
    - u_res_cr_pong.u_macro fakeram_256x64 + FIXED ( 71334 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_res_y_ping.u_macro fakeram_256x64 + FIXED ( 2160 123792 ) FN + HALO 2000 2000 2000 2000 ;
    - u_res_y_pong.u_macro fakeram_256x64 + FIXED ( 2160 2184 ) S + HALO 2000 2000 2000 2000 ;
    - u_tr_0.u_macro fakeram_256x64 + FIXED ( 102060 123792 ) N + HALO 2000 2000 2000 2000 ;
    - u_tr_1.u_macro fakeram_256x64 + FIXED ( 102060 2184 ) FS + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
