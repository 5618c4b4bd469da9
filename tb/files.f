-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/gmp_sync.v
rtl/gmp_reset_sync.v
rtl/gmp_clock_gate.v
rtl/gmp_sine_rom.v
rtl/gmp_twiddle_rom.v
rtl/gmp_sram_dwell.v
rtl/gmp_sram_map.v
rtl/gmp_intake.v
rtl/gmp_nco.v
rtl/gmp_derotate.v
rtl/gmp_dwell_buffer.v
rtl/gmp_fft.v
rtl/gmp_monopulse.v
rtl/gmp_divider.v
rtl/gmp_angle.v
rtl/gmp_scatter.v
rtl/gmp_map_bank.v
rtl/gmp_tile_drain.v
rtl/gmp_clutter_lock.v
rtl/gmp_config_sets.v
rtl/gmp_regs.v
rtl/gmp_cdc.v
rtl/seaboard_gmp.v
tb/seaboard_gmp_tb.sv
