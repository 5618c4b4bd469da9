# Scan chains alone, for the chain-end check. Chain 7 ends on spare_c37_flop_1,
# which an ECO made the first stage of an hclk synchronizer: its D comes from
# u_tile_drain.drain_idle on proc_clk through an inverter and a buffer, and
# its name does not match sync_first_stage. The outline and macro checks fail
# as well, since the case holds no macros.
# fault: chain-ends
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seaboard_gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3600000 1198260 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 7436 BY 309 STEP 480 3780 ;
COMPONENTS 28 ;
    - u_unit0.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 298620 ) N ;
    - u_unit0.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 298620 ) N ;
    - u_unit0.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 298620 ) N ;
    - u_unit1.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 359100 ) N ;
    - u_unit1.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 359100 ) N ;
    - u_unit1.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 359100 ) N ;
    - u_unit2.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 419580 ) N ;
    - u_unit2.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 419580 ) N ;
    - u_unit2.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 419580 ) N ;
    - u_unit3.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 480060 ) N ;
    - u_unit3.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 480060 ) N ;
    - u_unit3.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 480060 ) N ;
    - u_unit4.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 540540 ) N ;
    - u_unit4.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 540540 ) N ;
    - u_unit4.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 540540 ) N ;
    - u_unit5.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 601020 ) N ;
    - u_unit5.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 601020 ) N ;
    - u_unit5.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 800000 601020 ) N ;
    - u_unit6.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 661500 ) N ;
    - u_unit6.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 500000 661500 ) N ;
    - u_tile_drain.drain_idle sg13g2_sdfrbpq_1 + PLACED ( 800000 661500 ) N ;
    - u_unit7.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 721980 ) N ;
    - spare_c27_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 500000 721980 ) N ;
    - spare_c37_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 800000 721980 ) N ;
    - u_cdc.idle_inv sg13g2_inv_1 + PLACED ( 800000 691740 ) N ;
    - u_cdc.idle_buf sg13g2_buf_2 + PLACED ( 600000 752220 ) N ;
    - clkbuf_0_hclk sg13g2_buf_8 + PLACED ( 100000 721980 ) N ;
    - u_cdc.hclk_gate sg13g2_slgcp_1 + PLACED ( 150000 725760 ) N ;
END COMPONENTS
PINS 20 ;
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
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 510000 ) N ;
    - proc_clk + NET proc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 520000 ) N ;
    - proc_rst_n + NET proc_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -70 0 ) ( 70 140 )
        + PLACED ( 0 530000 ) N ;
END PINS
NETS 40 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit0.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit0.data_reg\[0\]_q ( u_unit0.data_reg\[0\] Q ) ( u_unit0.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit0.data_reg\[1\]_q ( u_unit0.data_reg\[1\] Q ) ( u_unit0.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_unit0.data_reg\[2\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit1.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit1.data_reg\[0\]_q ( u_unit1.data_reg\[0\] Q ) ( u_unit1.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit1.data_reg\[1\]_q ( u_unit1.data_reg\[1\] Q ) ( u_unit1.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_unit1.data_reg\[2\] Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_unit2.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit2.data_reg\[0\]_q ( u_unit2.data_reg\[0\] Q ) ( u_unit2.data_reg\[1\] SCD ) + USE SIGNAL ;
    - u_unit2.data_reg\[1\]_q ( u_unit2.data_reg\[1\] Q ) ( u_unit2.data_reg\[2\] SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_unit2.data_reg\[2\] Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_unit3.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit3.data_reg\[0\]_q ( u_unit3.data_reg\[0\] Q ) ( u_unit3.data_reg\[1\] SCD ) + USE SIGNAL ;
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
    - u_unit6.data_reg\[1\]_q ( u_unit6.data_reg\[1\] Q ) ( u_tile_drain.drain_idle SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_tile_drain.drain_idle Q ) ( PIN scan_out[6] ) ( u_cdc.idle_inv A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_unit7.data_reg\[0\] SCD ) + USE SIGNAL ;
    - u_unit7.data_reg\[0\]_q ( u_unit7.data_reg\[0\] Q ) ( spare_c27_flop_1 SCD ) + USE SIGNAL ;
    - spare_c27_flop_1_q ( spare_c27_flop_1 Q ) ( spare_c37_flop_1 SCD ) + USE SIGNAL ;
    - scan_out[7] ( spare_c37_flop_1 Q ) ( PIN scan_out[7] ) ( spare_c27_flop_1 D ) + USE SIGNAL ;
    - u_cdc.drain_idle_n ( u_cdc.idle_inv Y ) ( u_cdc.idle_buf A ) + USE SIGNAL ;
    - u_cdc.drain_idle_far ( u_cdc.idle_buf X ) ( spare_c37_flop_1 D ) + USE SIGNAL ;
    - proc_clk ( PIN proc_clk ) ( u_unit0.data_reg\[0\] CLK ) ( u_unit0.data_reg\[1\] CLK ) ( u_unit0.data_reg\[2\] CLK ) ( u_unit1.data_reg\[0\] CLK ) ( u_unit1.data_reg\[1\] CLK ) ( u_unit1.data_reg\[2\] CLK ) ( u_unit2.data_reg\[0\] CLK ) ( u_unit2.data_reg\[1\] CLK ) ( u_unit2.data_reg\[2\] CLK ) ( u_unit3.data_reg\[0\] CLK ) ( u_unit3.data_reg\[1\] CLK ) ( u_unit3.data_reg\[2\] CLK ) ( u_unit4.data_reg\[0\] CLK ) ( u_unit4.data_reg\[1\] CLK ) ( u_unit4.data_reg\[2\] CLK ) ( u_unit5.data_reg\[0\] CLK ) ( u_unit5.data_reg\[1\] CLK ) ( u_unit5.data_reg\[2\] CLK ) ( u_unit6.data_reg\[0\] CLK ) ( u_unit6.data_reg\[1\] CLK ) ( u_tile_drain.drain_idle CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
    - clknet_0_hclk ( clkbuf_0_hclk X ) ( u_cdc.hclk_gate CLK ) + USE CLOCK ;
    - clknet_leaf_13_hclk ( u_cdc.hclk_gate GCLK ) ( u_unit7.data_reg\[0\] CLK ) ( spare_c27_flop_1 CLK ) ( spare_c37_flop_1 CLK ) + USE CLOCK ;
    - proc_rst_n ( PIN proc_rst_n ) ( u_unit0.data_reg\[0\] RESET_B ) ( u_unit0.data_reg\[1\] RESET_B ) ( u_unit0.data_reg\[2\] RESET_B ) ( u_unit1.data_reg\[0\] RESET_B ) ( u_unit1.data_reg\[1\] RESET_B ) ( u_unit1.data_reg\[2\] RESET_B ) ( u_unit2.data_reg\[0\] RESET_B ) ( u_unit2.data_reg\[1\] RESET_B ) ( u_unit2.data_reg\[2\] RESET_B ) ( u_unit3.data_reg\[0\] RESET_B ) ( u_unit3.data_reg\[1\] RESET_B ) ( u_unit3.data_reg\[2\] RESET_B ) ( u_unit4.data_reg\[0\] RESET_B ) ( u_unit4.data_reg\[1\] RESET_B ) ( u_unit4.data_reg\[2\] RESET_B ) ( u_unit5.data_reg\[0\] RESET_B ) ( u_unit5.data_reg\[1\] RESET_B ) ( u_unit5.data_reg\[2\] RESET_B ) ( u_unit6.data_reg\[0\] RESET_B ) ( u_unit6.data_reg\[1\] RESET_B ) ( u_tile_drain.drain_idle RESET_B ) + USE SIGNAL ;
    - hresetn ( PIN hresetn ) ( u_unit7.data_reg\[0\] RESET_B ) ( spare_c27_flop_1 RESET_B ) ( spare_c37_flop_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
