VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN godollo_bhs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1040320 1045380 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1018080 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_dwell_predictor.u_plan_ram_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 100000 ) W ;
    - u_axi_slave.registers_q\[0\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 85120 300000 ) N ;
    - u_front_end.sample_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 22680 ) N ;
    - u_axi_slave.u_request_sync.stage_1$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 500160 22680 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 600000 22680 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 520080 1044860 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 700080 1044860 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -820 0 ) ( 820 1640 )
        + PLACED ( 0 500000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 900240 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 950160 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 960240 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_front_end.sample_q\[0\]$_DFF_PP0_ CLK ) ( u_axi_slave.u_request_sync.stage_1$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - s_axi_aclk ( PIN s_axi_aclk ) ( u_axi_slave.registers_q\[0\]\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_axi_slave.registers_q\[0\]\[0\]$_DFF_PP0_ SCE ) ( u_front_end.sample_q\[0\]$_DFF_PP0_ SCE ) ( u_axi_slave.u_request_sync.stage_1$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( u_axi_slave.registers_q\[0\]\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain_1 ( u_axi_slave.registers_q\[0\]\[0\]$_DFF_PP0_ Q ) ( u_front_end.sample_q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - chain_2 ( u_front_end.sample_q\[0\]$_DFF_PP0_ Q ) ( u_axi_slave.u_request_sync.stage_1$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_axi_slave.u_request_sync.stage_1$_DFF_PP0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
