VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wiring_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M3 ;
VIAS 1 ;
    - VIA23_1_2_36_36 + RECT M2 ( -32 -9 ) ( 32 9 ) + RECT M3 ( -9 -27 ) ( 9 27 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2052 540 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 540 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 576 2100 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 3744 2100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 3780 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 3780 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - data_in ( PIN data_in ) ( u_and A ) + USE SIGNAL
      + ROUTED M2 ( 576 2037 ) ( 1125 * )
      NEW M3 ( 1125 2037 ) ( * 621 )
      NEW M2 ( 1125 2037 ) VIA23_1_2_36_36
      NEW M1 ( 1125 621 ) VIA12 ;
    - net_a ( u_and Y ) ( u_inv A ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 1269 657 ) ( 1773 * )
      NEW M3 ( 1269 657 ) ( * 945 )
      NEW M2 ( 1269 657 ) VIA23
      NEW M1 ( 1773 657 ) VIA12
      NEW M1 ( 1269 945 ) VIA12 ;
    - net_b ( u_inv Y ) ( u_flop_b D ) + USE SIGNAL
      + ROUTED M2 ( 1845 693 ) ( 2745 * ) RECT ( -9 -9 9 20 )
      NEW M3 ( 2745 693 ) ( * 945 )
      NEW M2 ( 2745 693 ) VIA23
      NEW M1 ( 2745 945 ) VIA12 ;
    - data_out ( PIN data_out ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M4 ( 1341 945 ) ( * 2100 )
      NEW M3 ( 1341 945 ) VIA34
      NEW M1 ( 1341 945 ) VIA12 ;
END NETS
END DESIGN
