VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wasp_sse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 30000 30000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - bank\[0\].u_weight_bank/u_ram fakeram7_2048x39 + FIXED ( 30000 20000 ) N ;
    - bank\[1\].u_weight_bank/u_ram fakeram7_2048x39 + FIXED ( 60000 20000 ) FS ;
    - bank\[2\].u_weight_bank/u_ram fakeram7_2048x39 + FIXED ( 90000 20000 ) FN ;
    - bank\[3\].u_weight_bank/u_ram fakeram7_2048x39 + FIXED ( 120000 20000 ) FS ;
    - bank\[4\].u_weight_bank/u_ram fakeram7_2048x39 + PLACED ( 150000 20000 ) FN ;
    - state\[0\].u_state_bank/u_ram fakeram7_256x256 + FIXED ( 200000 10000 ) FN ;
    - state\[1\].u_state_bank/u_ram fakeram7_256x256 + FIXED ( 200000 100000 ) FN ;
    - state\[2\].u_state_bank/u_ram fakeram7_256x256 + FIXED ( 2000 10000 ) N ;
    - state\[3\].u_state_bank/u_ram fakeram7_256x256 + FIXED ( 2000 100000 ) N ;
    - u_csr/count_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 29000 30000 ) N ;
    - u_csr/flag_reg SDFHx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - u_csr/_1_ NAND2xp5_ASAP7_75t_L + PLACED ( 45000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - scan_out_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 50000 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 230000 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 10000 0 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 100 )
        + PLACED ( 50000 200000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 50000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 60000 200000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -400 0 ) ( 400 190000 )
        + FIXED ( 5000 0 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 20000 0 ) ( 40000 150000 ) ;
    - LAYER M7 RECT ( 62000 0 ) ( 70000 200000 ) ;
END BLOCKAGES
REGIONS 1 ;
    - hub ( 1080 1080 ) ( 30000 20000 ) ;
END REGIONS
GROUPS 1 ;
    - hub u_csr/_1_ u_csr/flag_reg
      + REGION hub ;
END GROUPS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M5 800 + SHAPE STRIPE ( 5000 0 ) ( 5000 190000 )
      NEW M7 400 + SHAPE STRIPE ( 30000 0 ) ( 30000 190000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 22680 1080 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_csr/flag_reg SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
    - scan_en ( PIN scan_en ) ( u_csr/flag_reg SE ) ;
END NETS
END DESIGN
