VERSION 5.8 ;
DESIGN rlb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
END DESIGN
