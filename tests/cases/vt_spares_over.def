VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_1_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - TAP_TAPCELL_ROW_2_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - TAP_TAPCELL_ROW_3_4 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - u_tx_queue.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_tx_queue.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - u_tx_queue.count\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_tx_queue.count\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
    - u_tx_queue.count\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_tx_queue.count\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - u_tx_queue.count\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - u_tx_queue.count\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1458 810 ) FS ;
    - spare_0_inv INVx1_ASAP7_75t_R + FIXED ( 2808 540 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 2970 540 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 3294 540 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 3618 540 ) N ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 4050 540 ) N ;
    - spare_0_and4 AND4x1_ASAP7_75t_R + FIXED ( 4482 540 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 4860 540 ) N ;
END COMPONENTS
END DESIGN
