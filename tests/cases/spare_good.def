# One lane with a complete spare cluster, its flop stitched between acc_q[0] and acc_q[2] of the lane's chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 300000 ) ;
COMPONENTS 30 ;
    - u_lane.u_store.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40000 160000 ) N ;
    - u_lane.acc_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60000 41580 ) FS ;
    - u_lane.acc_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 180000 41580 ) FS ;
    - u_lane.acc_q\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 120960 68040 ) N ;
    - u_lane.acc_q\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 180000 83160 ) N ;
    - u_lane.u_ctrl.busy_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 260160 41580 ) FS ;
    - u_lane.add_0 sg13g2_xor2_1 + PLACED ( 80160 41580 ) FS ;
    - u_lane.add_1 sg13g2_nand2_1 + PLACED ( 140160 68040 ) N ;
    - u_lane.u_gate sg13g2_slgcp_1 + PLACED ( 160320 75600 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 150240 49140 ) FS ;
    - scan_en_buf sg13g2_buf_2 + SOURCE TIMING + PLACED ( 100320 45360 ) N ;
    - rst_buf sg13g2_buf_2 + SOURCE TIMING + PLACED ( 110400 45360 ) N ;
    - hold_0 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 110400 64260 ) FS ;
    - scan_out_buf sg13g2_buf_2 + SOURCE TIMING + PLACED ( 280320 41580 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 99840 52920 ) N ;
    - spare_lane_c00_nand2_0 sg13g2_nand2_2 + PLACED ( 118560 56700 ) FS ;
    - spare_lane_c00_nand2_1 sg13g2_nand2_2 + PLACED ( 121440 56700 ) FS ;
    - spare_lane_c00_nor2_0 sg13g2_nor2_2 + PLACED ( 124320 56700 ) FS ;
    - spare_lane_c00_nor2_1 sg13g2_nor2_2 + PLACED ( 127200 56700 ) FS ;
    - spare_lane_c00_inv_0 sg13g2_inv_2 + PLACED ( 103680 60480 ) N ;
    - spare_lane_c00_inv_1 sg13g2_inv_2 + PLACED ( 105600 60480 ) N ;
    - spare_lane_c00_buf sg13g2_buf_2 + PLACED ( 107520 60480 ) N ;
    - spare_lane_c00_mux2 sg13g2_mux2_1 + PLACED ( 109920 60480 ) N ;
    - spare_lane_c00_aoi21 sg13g2_a21oi_2 + PLACED ( 114720 60480 ) N ;
    - spare_lane_c00_xor2 sg13g2_xor2_1 + PLACED ( 118560 60480 ) N ;
    - spare_lane_c00_flop sg13g2_sdfrbpq_1 + PLACED ( 99840 56700 ) FS ;
    - spare_lane_c00_tielo_0 sg13g2_tielo + PLACED ( 116640 56700 ) FS ;
    - spare_lane_c00_tielo_1 sg13g2_tielo + PLACED ( 99840 60480 ) N ;
    - spare_lane_c00_tielo_2 sg13g2_tielo + PLACED ( 122400 60480 ) N ;
    - spare_lane_c00_tiehi_0 sg13g2_tiehi + PLACED ( 101760 60480 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -140000 ) ( 1100 140000 )
        + FIXED ( 450000 150000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -140000 ) ( 1100 140000 )
        + FIXED ( 460000 150000 ) N ;
    - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 300000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 150240 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 110400 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 100320 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 60000 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 280320 0 ) N ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -80 0 ) ( 80 800 )
        + PLACED ( 260160 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 152160 0 ) ( * 50400 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_lane.acc_q\[0\]$_DFF_P_ CLK ) ( u_lane.acc_q\[1\]$_DFF_P_ CLK )
      ( u_lane.u_ctrl.busy_q$_DFF_P_ CLK ) ( u_lane.u_gate CLK ) ( spare_lane_c00_flop CLK )
      ( u_lane.u_store.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal3 ( 62400 43470 ) ( 262560 * )
      NEW Metal2 ( 155520 43470 ) ( * 77490 )
      NEW Metal3 ( 101280 58590 ) ( 155520 * ) ;
    - clknet_gated ( u_lane.u_gate GCLK ) ( u_lane.acc_q\[2\]$_DFF_P_ CLK ) ( u_lane.acc_q\[3\]$_DFF_P_ CLK )
      + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SCAN ;
    - scan_en_1 ( scan_en_buf X ) ( u_lane.acc_q\[0\]$_DFF_P_ SCE ) ( u_lane.acc_q\[1\]$_DFF_P_ SCE )
      ( u_lane.acc_q\[2\]$_DFF_P_ SCE ) ( u_lane.acc_q\[3\]$_DFF_P_ SCE ) ( u_lane.u_ctrl.busy_q$_DFF_P_ SCE )
      ( u_lane.u_gate SCE ) ( spare_lane_c00_flop SCE ) + USE SCAN ;
    - rst_n ( PIN rst_n ) ( rst_buf A ) + USE SIGNAL ;
    - rst_n_1 ( rst_buf X ) ( u_lane.acc_q\[0\]$_DFF_P_ RESET_B ) ( u_lane.acc_q\[1\]$_DFF_P_ RESET_B )
      ( u_lane.acc_q\[2\]$_DFF_P_ RESET_B ) ( u_lane.acc_q\[3\]$_DFF_P_ RESET_B )
      ( u_lane.u_ctrl.busy_q$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_lane.acc_q\[0\]$_DFF_P_ SCD ) + USE SCAN ;
    - start ( PIN start ) ( u_lane.u_ctrl.busy_q$_DFF_P_ D ) + USE SIGNAL ;
    - busy ( u_lane.u_ctrl.busy_q$_DFF_P_ Q ) ( u_lane.u_gate GATE ) ( scan_out_buf A ) ( PIN busy ) + USE SIGNAL ;
    - scan_out ( scan_out_buf X ) ( PIN scan_out ) + USE SCAN ;
    - u_lane.acc\[0\] ( u_lane.acc_q\[0\]$_DFF_P_ Q ) ( u_lane.add_0 A ) ( spare_lane_c00_flop SCD ) + USE SIGNAL ;
    - u_lane.acc\[1\] ( u_lane.acc_q\[1\]$_DFF_P_ Q ) ( u_lane.add_0 B ) ( u_lane.acc_q\[3\]$_DFF_P_ SCD )
      + USE SIGNAL ;
    - u_lane.acc\[2\] ( u_lane.acc_q\[2\]$_DFF_P_ Q ) ( u_lane.add_1 A ) ( u_lane.acc_q\[1\]$_DFF_P_ SCD )
      + USE SIGNAL ;
    - u_lane.acc\[3\] ( u_lane.acc_q\[3\]$_DFF_P_ Q ) ( u_lane.add_1 B ) ( u_lane.u_ctrl.busy_q$_DFF_P_ SCD )
      + USE SIGNAL ;
    - _000_ ( u_lane.add_0 X ) ( u_lane.acc_q\[0\]$_DFF_P_ D ) ( u_lane.acc_q\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - _001_ ( u_lane.add_1 Y ) ( u_lane.acc_q\[1\]$_DFF_P_ D ) ( u_lane.acc_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_lane_c00_flop_q ( spare_lane_c00_flop Q ) ( hold_0 A ) + USE SIGNAL ;
    - net1 ( hold_0 X ) ( u_lane.acc_q\[2\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - spare_lane_c00_low_0 ( spare_lane_c00_tielo_0 L_LO ) ( spare_lane_c00_flop D ) ( spare_lane_c00_nand2_0 A )
      ( spare_lane_c00_nand2_0 B ) ( spare_lane_c00_nand2_1 A ) ( spare_lane_c00_nand2_1 B )
      ( spare_lane_c00_nor2_0 A ) ( spare_lane_c00_nor2_0 B ) ( spare_lane_c00_nor2_1 A ) + USE SIGNAL ;
    - spare_lane_c00_low_1 ( spare_lane_c00_tielo_1 L_LO ) ( spare_lane_c00_nor2_1 B ) ( spare_lane_c00_inv_0 A )
      ( spare_lane_c00_inv_1 A ) ( spare_lane_c00_buf A ) ( spare_lane_c00_mux2 A0 ) ( spare_lane_c00_mux2 A1 )
      ( spare_lane_c00_mux2 S ) ( spare_lane_c00_aoi21 A1 ) + USE SIGNAL ;
    - spare_lane_c00_low_2 ( spare_lane_c00_tielo_2 L_LO ) ( spare_lane_c00_aoi21 A2 ) ( spare_lane_c00_aoi21 B1 )
      ( spare_lane_c00_xor2 A ) ( spare_lane_c00_xor2 B ) + USE SIGNAL ;
    - spare_lane_c00_high_0 ( spare_lane_c00_tiehi_0 L_HI ) ( spare_lane_c00_flop RESET_B ) + USE SIGNAL ;
    - spare_lane_c00_xor2_x ( spare_lane_c00_xor2 X ) + USE SIGNAL ;
END NETS
END DESIGN
