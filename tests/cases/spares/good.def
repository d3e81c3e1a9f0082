# written by tests/cases/spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kse_spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 9 ;
    - u_unit.a INVx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_unit.b INVx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - u_ram fakeram_256x64 + PLACED ( 50000 2000 ) N ;
    - spare_case_c0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 12000 12960 ) N ;
    - spare_case_c0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 12540 12960 ) N ;
    - spare_case_c0_inv0 INVx2_ASAP7_75t_R + PLACED ( 13080 12960 ) N ;
    - spare_case_c0_nand20 NAND2x1_ASAP7_75t_R + PLACED ( 13890 12960 ) N ;
    - spare_case_c0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 13230 ) N ;
    - spare_case_c0_inv1 INVx2_ASAP7_75t_R + PLACED ( 14970 12960 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -18 0 ) ( 18 100 ) + PLACED ( 1000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( spare_case_c0_flop0 CLK ) + USE SIGNAL ;
    - n1 ( u_unit.a Y ) ( u_unit.b A ) + USE SIGNAL ;
    - c0_low ( spare_case_c0_tielo L ) ( spare_case_c0_flop0 D ) ( spare_case_c0_flop0 SI ) ( spare_case_c0_flop0 SE ) ( spare_case_c0_inv0 A ) ( spare_case_c0_inv1 A ) + USE SIGNAL ;
    - c0_high ( spare_case_c0_tiehi H ) ( spare_case_c0_nand20 A ) ( spare_case_c0_nand20 B ) + USE SIGNAL ;
END NETS
END DESIGN
