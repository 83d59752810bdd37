VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gw_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 1080 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- inverter_a INVx1_ASAP7_75t_SL + PLACED ( 216 270 ) N ;
- inverter_b INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) N ;
- inverter_c INVx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
- inverter_d INVx1_ASAP7_75t_L + PLACED ( 864 270 ) N ;
- tap_a TAPCELL_ASAP7_75t_R + PLACED ( 2268 270 ) N ;
- filler_a FILLER_ASAP7_75t_R + PLACED ( 216 540 ) FS ;
END COMPONENTS
END DESIGN
