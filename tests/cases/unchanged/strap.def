VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snipefly_tob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 1030 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 1030 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_state.u_mem.u_macro fakeram_256x64 + FIXED ( 14160 31320 ) S ;
    - u_store.g_bank\[0\].u_bank.u_macro.u_macro fakeram_256x128 + FIXED ( 30240 4344 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2700 ) N ;
    - u_gate.u0 INVx2_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - u_gate.u1 NAND2x1_ASAP7_75t_L + PLACED ( 5616 2700 ) N ;
    - u_gate.f0 SDFHx1_ASAP7_75t_L + PLACED ( 6480 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -27840 ) ( 800 27840 )
        + FIXED ( 20800 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -27840 ) ( 800 27840 )
        + FIXED ( 40800 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - cfg_we + NET cfg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 57780 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 57780 2430 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 23460 ) ( 57840 23460 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 44540 ) ( 57840 44540 )
      NEW M9 1600 + SHAPE STRIPE ( 20800 2151 ) ( 20800 57849 )
      NEW M8 0 + SHAPE STRIPE ( 20800 23460 ) VIA89_1_2_58_58 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 57780 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 57780 2700 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 13460 ) ( 57840 13460 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 33460 ) ( 57840 33460 )
      NEW M9 1600 + SHAPE STRIPE ( 40800 2151 ) ( 40800 57849 )
      NEW M8 0 + SHAPE STRIPE ( 40800 33460 ) VIA89_1_2_58_58 ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_gate.f0 CLK ) + USE CLOCK ;
    - cfg_we ( PIN cfg_we ) ( u_gate.u0 A ) + USE SIGNAL ;
    - u_gate.n0 ( u_gate.u0 Y ) ( u_gate.u1 A ) ( u_gate.f0 D ) + USE SIGNAL ;
END NETS
END DESIGN
