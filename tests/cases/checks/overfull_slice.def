VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gw_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 1080 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
- flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
- flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 216 540 ) FS ;
- inverter_a INVx1_ASAP7_75t_R + PLACED ( 1296 540 ) FS ;
- tap_a TAPCELL_ASAP7_75t_R + PLACED ( 2268 270 ) N ;
END COMPONENTS
END DESIGN
