VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lofa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 12150 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ram fakeram_256x64 + FIXED ( 25000 5000 ) S ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - filler_0 BLOCKAGE_CELL + PLACED ( 0 8000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 1000 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 39958 5000 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -42 -12 ) ( 42 12 ) + PLACED ( 39958 7000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 4000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( u_ram clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
