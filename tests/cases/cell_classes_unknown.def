VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_rx_skid.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - u_rx_skid.u_output_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - hold12 HB1xp67_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - clkbuf_leaf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - spare_gate_7 NAND2x1_ASAP7_75t_R + PLACED ( 3294 0 ) N ;
END COMPONENTS
END DESIGN
