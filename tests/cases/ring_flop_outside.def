VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 284256 142020 ) ;
COMPONENTS 2 ;
    - u_ring_east.ring_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 280692 52650 ) FS ;
    - u_ring_east.ring_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 277502 52920 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
