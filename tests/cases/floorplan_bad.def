# Small layout for the floorplan check, with planted faults. The check must
# fail on each fault named below.
# fault: utilization
# fault: macro-orientation
# fault: channels
# fault: keepout
# fault: pins
# fault: layers
# fault: chain-balance
# fault: chain-ends
# fault: chain-reset
# fault: sync-stages
# fault: lockups
# fault: bank-logic
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seaboard_gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3600000 1198260 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 7436 BY 309 STEP 480 3780 ;
COMPONENTS 33 ;
    - u_dwell_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 15360 15120 ) FS ;
    - u_dwell_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804840 15120 ) FS ;
    - u_dwell_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1649320 15120 ) N ;
    - u_dwell_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2438800 15120 ) FS ;
    - u_map_bank0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 15360 963370 ) N ;
    - u_map_bank1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 900000 963370 ) N ;
    - u_map_bank2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1800000 963370 ) N ;
    - u_map_bank3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2700000 963370 ) N ;
    - u_unit0.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 298620 ) N ;
    - u_unit0.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 207900 ) N ;
    - u_unit0.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 298620 ) N ;
    - u_unit1.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 220000 359100 ) N ;
    - u_unit1.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 520000 359100 ) N ;
    - u_cdc.u_commit_sync.stage1\[0\] sg13g2_sdfrbpq_1 + PLACED ( 820000 359100 ) N ;
    - u_unit2.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 240000 419580 ) N ;
    - u_unit2.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 540000 419580 ) N ;
    - u_unit2.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 840000 419580 ) N ;
    - u_unit3.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 260000 480060 ) N ;
    - u_cdc.u_flush_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 410000 480060 ) N ;
    - u_unit3.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 560000 480060 ) N ;
    - u_unit3.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 860000 480060 ) N ;
    - u_unit4.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 280000 540540 ) N ;
    - u_unit4.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 580000 540540 ) N ;
    - u_unit4.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 880000 540540 ) N ;
    - u_unit4.reset_tie sg13g2_tiehi + PLACED ( 900000 540540 ) N ;
    - u_unit5.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 601020 ) N ;
    - u_unit5.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 600000 601020 ) N ;
    - u_unit5.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 900000 601020 ) N ;
    - u_unit6.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 320000 661500 ) N ;
    - u_unit6.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 620000 661500 ) N ;
    - u_unit6.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 920000 661500 ) N ;
    - u_unit7.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 340000 718200 ) N ;
    - u_map_bank3.stray_buf sg13g2_buf_1 + PLACED ( 100800 502740 ) N ;
END COMPONENTS
PINS 23 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 300000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 400000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 310000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 410000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 320000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 420000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 330000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 430000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 340000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 440000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 350000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 450000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 360000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 460000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 370000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 470000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 500000 ) N ;
    - proc_clk + NET proc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 0 ) ( 70 140 )
        + PLACED ( 1619320 0 ) N ;
    - proc_rst_n + NET proc_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 0 ) ( 70 140 )
        + PLACED ( 1629320 0 ) N ;
    - pc_valid + NET pc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 600000 ) N ;
    - md_valid + NET md_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -70 0 ) ( 70 140 )
        + PLACED ( 1635490 1198260 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -500000 ) ( 1100 500000 )
        + PLACED ( 100000 600000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -500000 ) ( 1100 500000 )
        + PLACED ( 140000 600000 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 15360 15120 ) ( 809840 216460 ) ;
    - PLACEMENT RECT ( 794840 15120 ) ( 1599320 216460 ) ;
    - PLACEMENT RECT ( 1639320 15120 ) ( 2443800 216460 ) ;
    - PLACEMENT RECT ( 2428800 15120 ) ( 3233280 216460 ) ;
    - PLACEMENT RECT ( 15360 953370 ) ( 710850 1183140 ) ;
    - PLACEMENT RECT ( 890000 953370 ) ( 1595490 1183140 ) ;
    - PLACEMENT RECT ( 1790000 953370 ) ( 2495490 1183140 ) ;
    - PLACEMENT RECT ( 2690000 953370 ) ( 3395490 1183140 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 100000 15120 ) ( 100000 1183140 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 15360 600000 ) ( 3584640 600000 ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 140000 15120 ) ( 140000 1183140 ) + USE GROUND ;
END SPECIALNETS
NETS 37 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit0.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit0.data_reg\[0\]_q ( u_unit0.data_reg\[0\] Q ) ( u_unit0.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit0.data_reg\[1\]_q ( u_unit0.data_reg\[1\] Q ) ( u_unit0.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_unit0.data_reg\[2\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit1.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit1.data_reg\[0\]_q ( u_unit1.data_reg\[0\] Q ) ( u_unit1.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit1.data_reg\[1\]_q ( u_unit1.data_reg\[1\] Q ) ( u_cdc.u_commit_sync.stage1\[0\] SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_cdc.u_commit_sync.stage1\[0\] Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit2.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit2.data_reg\[0\]_q ( u_unit2.data_reg\[0\] Q ) ( u_unit2.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit2.data_reg\[1\]_q ( u_unit2.data_reg\[1\] Q ) ( u_unit2.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_unit2.data_reg\[2\] Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit3.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit3.data_reg\[0\]_q ( u_unit3.data_reg\[0\] Q ) ( u_cdc.u_flush_sync.stage1 SCD ) + USE SIGNAL ;
    - u_cdc.u_flush_sync.stage1_q ( u_cdc.u_flush_sync.stage1 Q ) ( u_unit3.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit3.data_reg\[1\]_q ( u_unit3.data_reg\[1\] Q ) ( u_unit3.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_unit3.data_reg\[2\] Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_unit4.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit4.data_reg\[0\]_q ( u_unit4.data_reg\[0\] Q ) ( u_unit4.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit4.data_reg\[1\]_q ( u_unit4.data_reg\[1\] Q ) ( u_unit4.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_unit4.data_reg\[2\] Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_unit5.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit5.data_reg\[0\]_q ( u_unit5.data_reg\[0\] Q ) ( u_unit5.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit5.data_reg\[1\]_q ( u_unit5.data_reg\[1\] Q ) ( u_unit5.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_unit5.data_reg\[2\] Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_unit6.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit6.data_reg\[0\]_q ( u_unit6.data_reg\[0\] Q ) ( u_unit6.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit6.data_reg\[1\]_q ( u_unit6.data_reg\[1\] Q ) ( u_unit6.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_unit6.data_reg\[2\] Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit7.data_reg\[0\] SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_unit7.data_reg\[0\] Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - proc_clk ( PIN proc_clk ) ( u_unit0.data_reg\[0\] CLK ) ( u_unit0.data_reg\[1\] CLK ) ( u_unit0.data_reg\[2\] CLK ) ( u_unit1.data_reg\[0\] CLK ) ( u_unit1.data_reg\[1\] CLK ) ( u_cdc.u_commit_sync.stage1\[0\] CLK ) ( u_unit2.data_reg\[1\] CLK ) ( u_unit2.data_reg\[2\] CLK ) ( u_unit3.data_reg\[0\] CLK ) ( u_cdc.u_flush_sync.stage1 CLK ) ( u_unit3.data_reg\[1\] CLK ) ( u_unit3.data_reg\[2\] CLK ) ( u_unit4.data_reg\[0\] CLK ) ( u_unit4.data_reg\[1\] CLK ) ( u_unit4.data_reg\[2\] CLK ) ( u_unit5.data_reg\[0\] CLK ) ( u_unit5.data_reg\[1\] CLK ) ( u_unit5.data_reg\[2\] CLK ) ( u_unit6.data_reg\[0\] CLK ) ( u_unit6.data_reg\[1\] CLK ) ( u_unit6.data_reg\[2\] CLK ) ( u_unit7.data_reg\[0\] CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_unit2.data_reg\[0\] CLK ) + USE CLOCK ;
    - proc_rst_n ( PIN proc_rst_n ) ( u_unit0.data_reg\[0\] RESET_B ) ( u_unit0.data_reg\[1\] RESET_B ) ( u_unit0.data_reg\[2\] RESET_B ) ( u_unit1.data_reg\[0\] RESET_B ) ( u_unit1.data_reg\[1\] RESET_B ) ( u_cdc.u_commit_sync.stage1\[0\] RESET_B ) ( u_unit2.data_reg\[0\] RESET_B ) ( u_unit2.data_reg\[1\] RESET_B ) ( u_unit2.data_reg\[2\] RESET_B ) ( u_unit3.data_reg\[0\] RESET_B ) ( u_cdc.u_flush_sync.stage1 RESET_B ) ( u_unit3.data_reg\[1\] RESET_B ) ( u_unit3.data_reg\[2\] RESET_B ) ( u_unit4.data_reg\[0\] RESET_B ) ( u_unit4.data_reg\[1\] RESET_B ) ( u_unit5.data_reg\[0\] RESET_B ) ( u_unit5.data_reg\[1\] RESET_B ) ( u_unit5.data_reg\[2\] RESET_B ) ( u_unit6.data_reg\[0\] RESET_B ) ( u_unit6.data_reg\[1\] RESET_B ) ( u_unit6.data_reg\[2\] RESET_B ) ( u_unit7.data_reg\[0\] RESET_B ) + USE SIGNAL ;
    - u_unit4.reset_tie_high ( u_unit4.reset_tie L_HI ) ( u_unit4.data_reg\[2\] RESET_B ) + USE SIGNAL ;
    - pc_valid ( PIN pc_valid ) + USE SIGNAL ;
    - md_valid ( PIN md_valid ) + USE SIGNAL ;
END NETS
END DESIGN
