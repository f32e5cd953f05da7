VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - spare_c0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_c0_flop0_tie TIELOx1_ASAP7_75t_L + FIXED ( 2484 1080 ) N ;
    - spare_c0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 2700 1080 ) N ;
    - spare_c0_nand0_tie TIELOx1_ASAP7_75t_L + FIXED ( 3078 1080 ) N ;
    - spare_c0_inv0 INVx1_ASAP7_75t_L + FIXED ( 3294 1080 ) N ;
    - spare_c0_inv0_tie TIELOx1_ASAP7_75t_L + FIXED ( 3510 1080 ) N ;
    - spare_c0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 3726 1080 ) N ;
    - spare_c0_high TIEHIx1_ASAP7_75t_L + FIXED ( 4104 1080 ) N ;
    - u_driver INVx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_load INVx2_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_root BUFx4_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clock_free ( u_root Y ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( spare_c0_flop0 CLK ) + USE CLOCK ;
    - spare_c0_flop0_tie_net ( spare_c0_flop0_tie L ) ( spare_c0_flop0 D ) ( spare_c0_flop0 SE ) ( spare_c0_flop0 SI ) + USE SIGNAL ;
    - data_net ( u_driver Y ) ( spare_c0_nand0 A ) + USE SIGNAL ;
    - spare_c0_nand0_tie_net ( spare_c0_nand0_tie L ) ( spare_c0_nand0 B ) + USE SIGNAL ;
    - spare_c0_inv0_tie_net ( spare_c0_inv0_tie L ) ( spare_c0_inv0 A ) ( spare_c0_nor0 A ) ( spare_c0_nor0 B ) + USE SIGNAL ;
    - loaded ( spare_c0_inv0 Y ) ( u_load A ) + USE SIGNAL ;
END NETS
END DESIGN
