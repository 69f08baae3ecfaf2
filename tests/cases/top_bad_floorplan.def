VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 4 ;
    - u_block_west fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_block_middle fakeram_256x128 + FIXED ( 30000 10000 ) N ;
    - u_block_east fakeram_256x128 + FIXED ( 70000 10000 ) N ;
    - u_block_north fakeram_256x128 + FIXED ( 10000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 120000 ) N ;
    - core1_req_valid + NET core1_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 150000 ) N ;
    - core2_req_valid + NET core2_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 200000 100000 ) N ;
    - core3_req_valid + NET core3_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 60000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 40000 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 200000 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 100000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 ) ;
END SPECIALNETS
NETS 6 ;
    - core0_req_valid ( PIN core0_req_valid ) + USE SIGNAL
      + ROUTED M8 ( 0 120024 ) ( 50000 * ) ;
    - core1_req_valid ( PIN core1_req_valid ) + USE SIGNAL ;
    - core2_req_valid ( PIN core2_req_valid ) + USE SIGNAL ;
    - core3_req_valid ( PIN core3_req_valid ) + USE SIGNAL
      + ROUTED M4 ( 0 60024 ) ( 8000 * ) ;
    - axi_arvalid ( PIN axi_arvalid ) + USE SIGNAL ;
    - ahb_hresp ( PIN ahb_hresp ) + USE SIGNAL ;
END NETS
END DESIGN
