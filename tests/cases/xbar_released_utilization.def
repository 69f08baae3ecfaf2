VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfc_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 184680 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 184410 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_area_0 fakeram_256x128 + FIXED ( 0 0 ) N ;
    - u_area_1 fakeram_256x128 + FIXED ( 17280 0 ) N ;
    - u_area_2 fakeram_256x128 + FIXED ( 34560 0 ) N ;
    - u_area_3 fakeram_256x64 + FIXED ( 0 90000 ) N ;
    - u_fill_0 DECAPx10_ASAP7_75t_R + PLACED ( 0 184410 ) FS ;
    - u_gate_0 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 184410 ) FS ;
    - u_gate_1 ICGx8DC_ASAP7_75t_R + PLACED ( 22592 184410 ) FS ;
    - u_gate_2 ICGx8DC_ASAP7_75t_R + PLACED ( 25184 184410 ) FS ;
    - u_gate_3 ICGx8DC_ASAP7_75t_R + PLACED ( 27776 184410 ) FS ;
    - u_gate_4 ICGx8DC_ASAP7_75t_R + PLACED ( 30368 184410 ) FS ;
    - u_gate_5 ICGx8DC_ASAP7_75t_R + PLACED ( 32960 184410 ) FS ;
    - u_gate_6 ICGx8DC_ASAP7_75t_R + PLACED ( 35552 184410 ) FS ;
    - u_gate_7 ICGx8DC_ASAP7_75t_R + PLACED ( 38144 184410 ) FS ;
    - u_gate_8 ICGx8DC_ASAP7_75t_R + PLACED ( 40736 184410 ) FS ;
    - u_gate_9 ICGx8DC_ASAP7_75t_R + PLACED ( 43328 184410 ) FS ;
    - u_gate_10 ICGx8DC_ASAP7_75t_R + PLACED ( 45920 184410 ) FS ;
    - u_gate_11 ICGx8DC_ASAP7_75t_R + PLACED ( 48512 184410 ) FS ;
    - u_gate_12 ICGx8DC_ASAP7_75t_R + PLACED ( 51104 184410 ) FS ;
    - u_gate_13 ICGx8DC_ASAP7_75t_R + PLACED ( 53696 184410 ) FS ;
    - u_gate_14 ICGx8DC_ASAP7_75t_R + PLACED ( 56288 184410 ) FS ;
    - u_gate_15 ICGx8DC_ASAP7_75t_R + PLACED ( 58880 184410 ) FS ;
    - u_gate_16 ICGx8DC_ASAP7_75t_R + PLACED ( 61472 184410 ) FS ;
    - u_gate_17 ICGx8DC_ASAP7_75t_R + PLACED ( 64064 184410 ) FS ;
    - u_gate_18 ICGx8DC_ASAP7_75t_R + PLACED ( 66656 184410 ) FS ;
    - u_gate_19 ICGx8DC_ASAP7_75t_R + PLACED ( 69248 184410 ) FS ;
    - u_gate_20 ICGx8DC_ASAP7_75t_R + PLACED ( 71840 184410 ) FS ;
    - u_gate_21 ICGx8DC_ASAP7_75t_R + PLACED ( 74432 184410 ) FS ;
    - u_gate_22 ICGx8DC_ASAP7_75t_R + PLACED ( 77024 184410 ) FS ;
    - u_gate_23 ICGx8DC_ASAP7_75t_R + PLACED ( 79616 184410 ) FS ;
    - u_gate_24 ICGx8DC_ASAP7_75t_R + PLACED ( 82208 184410 ) FS ;
    - u_gate_25 ICGx8DC_ASAP7_75t_R + PLACED ( 84800 184410 ) FS ;
    - u_gate_26 ICGx8DC_ASAP7_75t_R + PLACED ( 87392 184410 ) FS ;
    - u_gate_27 ICGx8DC_ASAP7_75t_R + PLACED ( 89984 184410 ) FS ;
    - u_gate_28 ICGx8DC_ASAP7_75t_R + PLACED ( 92576 184410 ) FS ;
    - u_gate_29 ICGx8DC_ASAP7_75t_R + PLACED ( 95168 184410 ) FS ;
END COMPONENTS
END DESIGN
