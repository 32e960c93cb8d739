VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 13 ;
    - g_bank\[0\].u_bank.u_sram_pattern.u_macro fakeram_256x64 + FIXED ( 30000 10000 ) N ;
    - g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - g_bank\[0\].u_bank.upd_line\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 12000 ) N ;
    - g_bank\[0\].u_bank.upd_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 14000 ) N ;
    - g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 16000 ) N ;
    - _000101_ INVx1_ASAP7_75t_L + PLACED ( 20000 12000 ) N ;
    - _000102_ AO21x1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - _000103_ AND2x2_ASAP7_75t_L + PLACED ( 20000 16000 ) N ;
    - sram_hold11 HB2xp67_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - sram_hold12 HB1xp67_ASAP7_75t_L + PLACED ( 15000 12000 ) N ;
    - hold13 BUFx2_ASAP7_75t_L + PLACED ( 15000 14000 ) N ;
    - hold14 HB1xp67_ASAP7_75t_L + PLACED ( 15000 16000 ) N ;
    - all_hold15 HB3xp67_ASAP7_75t_L + PLACED ( 15000 18000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro clk ) ( g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ CLK )
      ( g_bank\[0\].u_bank.upd_line\[4\]$_DFFE_PP_ CLK ) ( g_bank\[0\].u_bank.upd_valid$_SDFF_PP0_ CLK )
      ( g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ SE ) ( g_bank\[0\].u_bank.upd_line\[4\]$_DFFE_PP_ SE )
      ( g_bank\[0\].u_bank.upd_valid$_SDFF_PP0_ SE ) ( g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - _000001_ ( g_bank\[0\].u_bank.u_hazard.pattern_word\[0\]$_DFF_P_ QN ) ( sram_hold11 A ) + USE SIGNAL ;
    - _000002_ ( sram_hold11 Y ) ( _000102_ A1 ) + USE SIGNAL ;
    - _000003_ ( _000102_ Y ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro wd_in\[0\] ) + USE SIGNAL ;
    - _000004_ ( g_bank\[0\].u_bank.upd_line\[4\]$_DFFE_PP_ QN ) ( sram_hold12 A ) ( _000102_ A2 ) + USE SIGNAL ;
    - _000005_ ( sram_hold12 Y ) ( _000101_ A ) + USE SIGNAL ;
    - _000006_ ( _000101_ Y ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro addr_in\[0\] ) ( _000102_ B ) + USE SIGNAL ;
    - _000007_ ( g_bank\[0\].u_bank.upd_valid$_SDFF_PP0_ QN ) ( hold13 A ) ( _000103_ A ) + USE SIGNAL ;
    - _000008_ ( hold13 Y ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro we_in ) ( g_bank\[0\].u_bank.u_sram_pattern.u_macro ce_in ) + USE SIGNAL ;
    - _000009_ ( g_bank\[0\].u_bank.upd_way\[0\]$_DFFE_PP_ QN ) ( hold14 A ) ( all_hold15 A ) + USE SIGNAL ;
    - _000010_ ( hold14 Y ) ( g_bank\[0\].u_bank.upd_line\[4\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - _000011_ ( all_hold15 Y ) ( _000103_ B ) + USE SIGNAL ;
    - _000012_ ( _000103_ Y ) ( g_bank\[0\].u_bank.upd_valid$_SDFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
