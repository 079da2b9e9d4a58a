VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 140 BY 1 STEP 54 0 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 14 ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 1080 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 3672 1080 ) FS ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 4968 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 6264 1080 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 7560 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 2376 1350 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_SL + PLACED ( 3672 1350 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 6264 1350 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - decap_0 DECAPx10_ASAP7_75t_SL + PLACED ( 2376 1620 ) FS ;
END COMPONENTS
BLOCKAGES 51 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 10000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 10000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 10000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 10000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 10000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 10000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 10000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 10000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 10000 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 10000 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 10000 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 10000 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 10000 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 10000 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 10000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 10000 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 10000 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 10000 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 10000 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 10000 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 10000 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 10000 ) ;
    - LAYER M7 RECT ( 4416 0 ) ( 4448 10000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 10000 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 10000 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 10000 ) ;
    - LAYER M7 RECT ( 5184 0 ) ( 5216 10000 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 10000 ) ;
    - LAYER M7 RECT ( 5568 0 ) ( 5600 10000 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 10000 ) ;
    - LAYER M7 RECT ( 5952 0 ) ( 5984 10000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 10000 ) ;
    - LAYER M7 RECT ( 6336 0 ) ( 6368 10000 ) ;
    - LAYER M7 RECT ( 6528 0 ) ( 6560 10000 ) ;
    - LAYER M7 RECT ( 6720 0 ) ( 6752 10000 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 6944 10000 ) ;
    - LAYER M7 RECT ( 7104 0 ) ( 7136 10000 ) ;
    - LAYER M7 RECT ( 7296 0 ) ( 7328 10000 ) ;
    - LAYER M7 RECT ( 7488 0 ) ( 7520 10000 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 10000 ) ;
    - LAYER M7 RECT ( 7872 0 ) ( 7904 10000 ) ;
    - LAYER M7 RECT ( 8064 0 ) ( 8096 10000 ) ;
    - LAYER M7 RECT ( 8256 0 ) ( 8288 10000 ) ;
    - LAYER M7 RECT ( 8448 0 ) ( 8480 10000 ) ;
    - LAYER M7 RECT ( 8640 0 ) ( 8672 10000 ) ;
    - LAYER M7 RECT ( 8832 0 ) ( 8864 10000 ) ;
    - LAYER M7 RECT ( 9024 0 ) ( 9056 10000 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9248 10000 ) ;
    - LAYER M7 RECT ( 9408 0 ) ( 9440 10000 ) ;
    - LAYER M7 RECT ( 9600 0 ) ( 9632 10000 ) ;
    - LAYER M7 RECT ( 9792 0 ) ( 9824 10000 ) ;
END BLOCKAGES
NETS 2 ;
    - hold_out ( hold1 Y ) ( u_and_0 A )
      + ROUTED M7 ( 208 1500 ) ( * 6000 ) ;
    - flop_out ( u_flop_0 QN ) ( u_inv_0 A )
      + ROUTED M2 ( 1500 1098 ) ( 2600 * ) ;
END NETS
END DESIGN
