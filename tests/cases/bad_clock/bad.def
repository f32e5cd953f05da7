VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wasp_sse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - clock_root BUFx16f_ASAP7_75t_L + FIXED ( 49000 1080 ) N ;
    - clock_tap BUFx12_ASAP7_75t_L + FIXED ( 49000 59940 ) N ;
    - u_unit/gate ICGx1_ASAP7_75t_L + PLACED ( 47000 39960 ) N ;
    - u_unit/first SDFHx1_ASAP7_75t_L + PLACED ( 52000 59940 ) N ;
    - u_unit/second SDFHx1_ASAP7_75t_L + PLACED ( 54000 59940 ) N ;
    - u_unit/gated SDFHx1_ASAP7_75t_L + PLACED ( 44000 39960 ) N ;
    - u_unit/logic NAND2xp5_ASAP7_75t_L + PLACED ( 60000 59940 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50012 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 50012 0 ) ( * 1200 ) ;
    - clock_trunk ( clock_root Y ) ( clock_tap A ) ( u_unit/gate CLK ) + USE CLOCK
      + ROUTED M5 ( 50012 1200 ) ( * 30000 ) VIA45
      NEW M3 ( 50012 30000 ) ( * 60000 )
      NEW M4 ( 48000 40000 ) ( 50012 * )
      NEW M2 ( 49500 1200 ) ( 49600 * ) ;
    - clock_leaf ( clock_tap Y ) ( u_unit/first CLK ) ( u_unit/second CLK ) + USE CLOCK
      + ROUTED M2 ( 50000 60000 ) ( 54200 * ) ;
    - clock_gated ( u_unit/gate GCLK ) ( u_unit/gated CLK ) + USE CLOCK
      + ROUTED M3 ( 47200 40000 ) ( 44200 * ) ;
    - data ( u_unit/first QN ) ( u_unit/logic A ) + USE SIGNAL
      + ROUTED M2 ( 52200 60100 ) ( 60100 * ) ;
END NETS
END DESIGN
