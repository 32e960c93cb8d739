VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_sram_pattern.u_macro fakeram_256x64 + FIXED ( 30000 10000 ) N ;
    - g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 16000 ) N ;
    - sram_hold11 HB2xp67_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - hold12 HB1xp67_ASAP7_75t_L + PLACED ( 15000 16000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro clk ) ( g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ CLK )
      ( hold12 A ) + USE CLOCK ;
    - _000001_ ( g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ QN ) ( sram_hold11 A ) + USE SIGNAL ;
    - _000002_ ( sram_hold11 Y ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro wd_in\[0\] ) + USE SIGNAL ;
    - _000003_ ( hold12 Y ) ( g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - _000004_ ( g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
