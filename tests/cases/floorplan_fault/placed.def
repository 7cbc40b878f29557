VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mangabey_rop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 135810 ) ;
COMPONENTS 8 ;
    - g_bank\[0\].u_bank.u_tile_store.u_line_lo.u_macro fakeram7_128x64 + FIXED ( 57260 60000 ) N ;
    - g_bank\[0\].u_bank.u_tile_store.u_line_hi.u_macro fakeram7_128x64 + FIXED ( 57260 91800 ) N ;
    - g_bank\[0\].u_bank.u_tile_store.u_tag.u_macro fakeram_32x46 + FIXED ( 49020 123800 ) FS ;
    - u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
    - u_apb.u_req_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 40000 52000 ) N ;
    - u_apb.pready SDFHx1_ASAP7_75t_R + PLACED ( 20000 120000 ) N ;
    - u_regs.config SDFHx1_ASAP7_75t_R + PLACED ( 56000 92000 ) N ;
    - u_link.count DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 10000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 135810 ) S ;
    - quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 135810 ) S ;
    - l2_valid + NET l2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 0 ) ( 40 80 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 14000 135810 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 16000 135810 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 18000 135810 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 0 ) ( 272 135810 )
        + FIXED ( 60000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 135810 )
        + FIXED ( 70000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_clock_gate.u_icg CLK ) + USE CLOCK ;
    - gated_clk ( u_clock_gate.u_icg GCLK ) ( u_apb.u_req_sync.meta CLK ) ( u_regs.config CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb.pready CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_apb.pready SI ) + USE SIGNAL ;
    - pready ( u_apb.pready QN ) ( u_apb.u_req_sync.meta SI ) ( u_apb.u_req_sync.meta D ) + USE SIGNAL ;
    - meta ( u_apb.u_req_sync.meta QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
