VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dont_use_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
