VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 71000 ) ;
COMPONENTS 28 ;
- u_slice0 targets_bad_block + FIXED ( 0 0 ) N ;
- u_slice1 targets_bad_block + FIXED ( 0 23000 ) N ;
- u_band targets_bad_memory + FIXED ( 0 36000 ) N ;
- u_slice2 targets_bad_block + FIXED ( 0 47000 ) FS ;
- u_slice3 targets_bad_block + FIXED ( 0 60000 ) FS ;
- u_gate0 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 12150 ) N ;
- u_gate1 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 12420 ) N ;
- u_gate2 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 12690 ) N ;
- u_gate3 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 12960 ) N ;
- u_gate4 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 13230 ) N ;
- u_gate5 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 13500 ) N ;
- u_gate6 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 13770 ) N ;
- u_gate7 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 14040 ) N ;
- u_gate8 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 14310 ) N ;
- u_gate9 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 14580 ) N ;
- u_gate10 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 14850 ) N ;
- u_gate11 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 15120 ) N ;
- u_gate12 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 15390 ) N ;
- u_gate13 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 15660 ) N ;
- u_gate14 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 15930 ) N ;
- u_gate15 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 16200 ) N ;
- u_gate16 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 16470 ) N ;
- u_gate17 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 16740 ) N ;
- u_gate18 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 17010 ) N ;
- u_gate19 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 17280 ) N ;
- u_gate20 ICGx8DC_ASAP7_75t_R + PLACED ( 0 17550 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 17820 ) N ;
- u_fill0 FILLER_ASAP7_75t_R + PLACED ( 0 18090 ) N ;
END COMPONENTS
END DESIGN
