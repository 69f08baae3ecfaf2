VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278532 91260 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_top asap7sc7p5t 0 90720 FS DO 5158 BY 1 STEP 54 0 ;
ROW ROW_narrow asap7sc7p5t 74628 86400 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_tag_array.u_tag.u_macro fakeram_256x64 + FIXED ( 41040 0 ) N ;
    - u_data_array.g_way\[0\].u_high.u_macro fakeram_256x128 + FIXED ( 57888 0 ) FN ;
    - u_data_array.g_way\[0\].u_low.u_macro fakeram_256x128 + FIXED ( 78624 0 ) N ;
    - u_data_array.g_way\[1\].u_high.u_macro fakeram_256x128 + FIXED ( 111888 0 ) N ;
    - u_data_array.g_way\[1\].u_low.u_macro fakeram_256x128 + FIXED ( 132624 0 ) N ;
    - u_data_array.g_way\[2\].u_high.u_macro fakeram_256x128 + FIXED ( 165888 0 ) FN ;
    - u_data_array.g_way\[2\].u_low.u_macro fakeram_256x128 + FIXED ( 186624 0 ) N ;
    - u_data_array.g_way\[3\].u_high.u_macro fakeram_256x128 + FIXED ( 219888 0 ) FN ;
    - u_data_array.g_way\[3\].u_low.u_macro fakeram_256x128 + FIXED ( 240624 0 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + FIXED ( 250020 60210 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + FIXED ( 251100 60210 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + FIXED ( 252180 60210 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 278520 88000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 278520 89000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 278516 90000 ) N ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 278520 10000 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 10000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_q ( chain_first QN ) ( chain_last SI ) + USE SIGNAL ;
    - last_q ( chain_last QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer Y ) + USE SIGNAL ;
    - lookup_valid ( PIN lookup_valid ) ( chain_first D ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
