# expect: bus order: act0_addr[1] at
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rhm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195750 0 ) ( 195750 132570 ) ( 117450 132570 ) ( 117450 221130 ) ( 0 221130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3585 BY 1 STEP 54 0 ;
ROW ROW_814 asap7sc7p5t 1080 219780 FS DO 2135 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank\[0\].u_data.u_sram fakeram_256x128 + FIXED ( 177930 1104 ) N ;
    - u_bank\[0\].u_tag.u_sram fakeram7_128x64 + FIXED ( 177930 86112 ) N ;
    - u_bank\[1\].u_data.u_sram fakeram_256x128 + FIXED ( 147204 1104 ) N ;
    - u_bank\[1\].u_tag.u_sram fakeram7_128x64 + FIXED ( 147204 86112 ) N ;
    - u_bank\[2\].u_data.u_sram fakeram_256x128 + FIXED ( 1080 113424 ) FN ;
    - u_bank\[2\].u_tag.u_sram fakeram7_128x64 + FIXED ( 1080 198432 ) FN ;
    - u_bank\[3\].u_data.u_sram fakeram_256x128 + FIXED ( 31806 113424 ) FN ;
    - u_bank\[3\].u_tag.u_sram fakeram7_128x64 + FIXED ( 31806 198432 ) FN ;
END COMPONENTS
PINS 8 ;
    - act0_addr[0] + NET act0_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 117330 140108 ) N ;
    - act0_addr[1] + NET act0_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 117330 139148 ) N ;
    - act0_valid + NET act0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 117330 138188 ) N ;
    - act1_valid + NET act1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 121164 132450 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 117330 133548 ) N ;
    - fill_req_valid + NET fill_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 2172 120 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 34908 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 2460 ) N ;
END PINS
END DESIGN
