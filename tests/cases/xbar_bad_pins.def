VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfc_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 184680 ) ;
PINS 10 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 150000 ) N ;
    - core1_req_valid + NET core1_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 120000 ) N ;
    - core2_req_valid + NET core2_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 90000 ) N ;
    - core3_req_valid + NET core3_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 60000 ) N ;
    - bank1_lookup_valid + NET bank1_lookup_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 54000 140000 ) N ;
    - bank2_lookup_valid + NET bank2_lookup_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 54000 40000 ) N ;
    - bank0_lookup_valid + NET bank0_lookup_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 184680 ) N ;
    - bank0_rsp_valid + NET bank0_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 54000 180000 ) N ;
    - bank3_lookup_valid + NET bank3_lookup_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - bank3_rsp_valid + NET bank3_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 184680 ) N ;
END PINS
NETS 10 ;
    - core0_req_valid ( PIN core0_req_valid ) + USE SIGNAL ;
    - core1_req_valid ( PIN core1_req_valid ) + USE SIGNAL ;
    - core2_req_valid ( PIN core2_req_valid ) + USE SIGNAL ;
    - core3_req_valid ( PIN core3_req_valid ) + USE SIGNAL ;
    - bank1_lookup_valid ( PIN bank1_lookup_valid ) + USE SIGNAL ;
    - bank2_lookup_valid ( PIN bank2_lookup_valid ) + USE SIGNAL ;
    - bank0_lookup_valid ( PIN bank0_lookup_valid ) + USE SIGNAL ;
    - bank0_rsp_valid ( PIN bank0_rsp_valid ) + USE SIGNAL ;
    - bank3_lookup_valid ( PIN bank3_lookup_valid ) + USE SIGNAL ;
    - bank3_rsp_valid ( PIN bank3_rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
