VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_use_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - spare_c0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - spare_c0_nand0_tie TIELOx1_ASAP7_75t_L + FIXED ( 1458 1080 ) N ;
    - spare_c0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 1674 1080 ) N ;
    - spare_c0_nor0_tie TIELOx1_ASAP7_75t_L + FIXED ( 2052 1080 ) N ;
    - spare_c0_inv0 INVx1_ASAP7_75t_L + FIXED ( 2268 1080 ) N ;
    - spare_c0_inv0_tie TIELOx1_ASAP7_75t_L + FIXED ( 2484 1080 ) N ;
    - spare_c0_ao21 AO21x1_ASAP7_75t_L + FIXED ( 2700 1080 ) N ;
    - spare_c0_ao21_tie TIELOx1_ASAP7_75t_L + FIXED ( 3132 1080 ) N ;
    - spare_c0_buf0 BUFx2_ASAP7_75t_L + FIXED ( 3348 1080 ) N ;
    - spare_c0_buf0_tie TIELOx1_ASAP7_75t_L + FIXED ( 3726 1080 ) N ;
    - spare_c0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 3942 1080 ) N ;
    - spare_c0_nand1_tie TIELOx1_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
    - spare_c0_high TIEHIx1_ASAP7_75t_L + FIXED ( 4536 1080 ) N ;
    - u_driver INVx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_other INVx2_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_load INVx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_sink INVx2_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
END COMPONENTS
NETS 9 ;
    - data_net ( u_driver Y ) ( spare_c0_nand0 A ) ( spare_c0_nor0 A ) ( spare_c0_ao21 A1 ) ( spare_c0_buf0 A ) ( spare_c0_nand1 A ) + USE SIGNAL ;
    - other_net ( u_other Y ) ( spare_c0_nand0 B ) ( spare_c0_nor0 B ) ( spare_c0_ao21 A2 ) ( spare_c0_nand1 B ) + USE SIGNAL ;
    - nand0_out ( spare_c0_nand0 Y ) ( u_load A ) + USE SIGNAL ;
    - nor0_out ( spare_c0_nor0 Y ) ( u_sink A ) + USE SIGNAL ;
    - inv0_out ( spare_c0_inv0 Y ) ( u_driver A ) + USE SIGNAL ;
    - spare_c0_ao21_tie_net ( spare_c0_ao21_tie L ) ( spare_c0_ao21 B ) + USE SIGNAL ;
    - ao21_out ( spare_c0_ao21 Y ) ( u_other A ) + USE SIGNAL ;
    - nand1_out ( spare_c0_nand1 Y ) ( u_sink B ) + USE SIGNAL ;
    - spare_c0_nand1_tie_net ( spare_c0_nand1_tie L ) ( u_load B ) + USE SIGNAL ;
END NETS
END DESIGN
