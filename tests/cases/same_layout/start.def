VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN same_layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
COMPONENTS 2 ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _102_ BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - a ( PIN a ) ( _101_ A ) + USE SIGNAL ;
END NETS
END DESIGN
