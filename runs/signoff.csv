name,figure,value
seaboard_gmp,bench_drain_cycles,2102
seaboard_gmp,bench_dwell_cycles,2048
seaboard_gmp,cell_area_um2,926523
seaboard_gmp,core_area_um2,3.85728e+06
seaboard_gmp,die_area_um2,3.9966e+06
seaboard_gmp,die_aspect,3.00682
seaboard_gmp,excepted_endpoints,448
seaboard_gmp,exceptions,10
seaboard_gmp,hold_slack_ns,0.074119
seaboard_gmp,max_delays_ns,27.39
seaboard_gmp,period_ns,8.695
seaboard_gmp,power_mw,72.3873
seaboard_gmp,setup_slack_ns,0.869575
seaboard_gmp,synth_cells,37131
seaboard_gmp,timed_endpoints,37461
seaboard_gmp,wire_length_um,2.6772e+06
seaboard_gmp_130,bench_drain_cycles,2102
seaboard_gmp_130,bench_dwell_cycles,2048
seaboard_gmp_130,cell_area_um2,970715
seaboard_gmp_130,core_area_um2,3.85728e+06
seaboard_gmp_130,die_area_um2,3.9966e+06
seaboard_gmp_130,die_aspect,3.00682
seaboard_gmp_130,excepted_endpoints,458
seaboard_gmp_130,exceptions,10
seaboard_gmp_130,hold_slack_ns,0.075904
seaboard_gmp_130,max_delays_ns,25.384
seaboard_gmp_130,period_ns,7.692
seaboard_gmp_130,power_mw,81.6353
seaboard_gmp_130,setup_slack_ns,0.38283
seaboard_gmp_130,synth_cells,37855
seaboard_gmp_130,timed_endpoints,37527
seaboard_gmp_130,wire_length_um,2.76208e+06
seaboard_gmp_1v5,bench_drain_cycles,2102
seaboard_gmp_1v5,bench_dwell_cycles,2048
seaboard_gmp_1v5,cell_area_um2,937762
seaboard_gmp_1v5,core_area_um2,3.85728e+06
seaboard_gmp_1v5,die_area_um2,3.9966e+06
seaboard_gmp_1v5,die_aspect,3.00682
seaboard_gmp_1v5,excepted_endpoints,454
seaboard_gmp_1v5,exceptions,10
seaboard_gmp_1v5,hold_slack_ns,0.069587
seaboard_gmp_1v5,max_delays_ns,27.39
seaboard_gmp_1v5,period_ns,8.695
seaboard_gmp_1v5,power_mw,66.6167
seaboard_gmp_1v5,setup_slack_ns,1.12004
seaboard_gmp_1v5,synth_cells,37774
seaboard_gmp_1v5,timed_endpoints,36752
seaboard_gmp_1v5,wire_length_um,2.79225e+06
seaboard_gmp_1v6,bench_drain_cycles,2102
seaboard_gmp_1v6,bench_dwell_cycles,2048
seaboard_gmp_1v6,cell_area_um2,941449
seaboard_gmp_1v6,core_area_um2,3.85728e+06
seaboard_gmp_1v6,die_area_um2,3.9966e+06
seaboard_gmp_1v6,die_aspect,3.00682
seaboard_gmp_1v6,excepted_endpoints,454
seaboard_gmp_1v6,exceptions,10
seaboard_gmp_1v6,hold_slack_ns,0.06655
seaboard_gmp_1v6,max_delays_ns,27.39
seaboard_gmp_1v6,period_ns,8.695
seaboard_gmp_1v6,power_mw,67.4888
seaboard_gmp_1v6,setup_slack_ns,1.14514
seaboard_gmp_1v6,synth_cells,37890
seaboard_gmp_1v6,timed_endpoints,36757
seaboard_gmp_1v6,wire_length_um,2.78287e+06
seaboard_gmp_eco,bench_drain_cycles,2102
seaboard_gmp_eco,bench_dwell_cycles,2048
seaboard_gmp_eco,cell_area_um2,927403
seaboard_gmp_eco,core_area_um2,3.85728e+06
seaboard_gmp_eco,die_area_um2,3.9966e+06
seaboard_gmp_eco,die_aspect,3.00682
seaboard_gmp_eco,excepted_endpoints,454
seaboard_gmp_eco,exceptions,10
seaboard_gmp_eco,hold_slack_ns,0.071651
seaboard_gmp_eco,max_delays_ns,27.39
seaboard_gmp_eco,period_ns,8.695
seaboard_gmp_eco,power_mw,72.4436
seaboard_gmp_eco,setup_slack_ns,0.868082
seaboard_gmp_eco,synth_cells,37174
seaboard_gmp_eco,timed_endpoints,37505
seaboard_gmp_eco,wire_length_um,2.69736e+06
seaboard_gmp_eco13,bench_drain_cycles,2102
seaboard_gmp_eco13,bench_dwell_cycles,2048
seaboard_gmp_eco13,cell_area_um2,953122
seaboard_gmp_eco13,core_area_um2,3.85728e+06
seaboard_gmp_eco13,die_area_um2,3.9966e+06
seaboard_gmp_eco13,die_aspect,3.00682
seaboard_gmp_eco13,excepted_endpoints,456
seaboard_gmp_eco13,exceptions,10
seaboard_gmp_eco13,hold_slack_ns,0.071439
seaboard_gmp_eco13,max_delays_ns,27.39
seaboard_gmp_eco13,period_ns,8.695
seaboard_gmp_eco13,power_mw,72.4665
seaboard_gmp_eco13,setup_slack_ns,0.867924
seaboard_gmp_eco13,synth_cells,37050
seaboard_gmp_eco13,timed_endpoints,37524
seaboard_gmp_eco13,wire_length_um,2.73486e+06
seaboard_gmp_lp,bench_drain_cycles,2102
seaboard_gmp_lp,bench_dwell_cycles,2048
seaboard_gmp_lp,cell_area_um2,914953
seaboard_gmp_lp,core_area_um2,3.85728e+06
seaboard_gmp_lp,die_area_um2,3.9966e+06
seaboard_gmp_lp,die_aspect,3.00682
seaboard_gmp_lp,excepted_endpoints,452
seaboard_gmp_lp,exceptions,10
seaboard_gmp_lp,hold_slack_ns,0.062986
seaboard_gmp_lp,max_delays_ns,27.39
seaboard_gmp_lp,period_ns,8.695
seaboard_gmp_lp,power_mw,66.7116
seaboard_gmp_lp,setup_slack_ns,1.49871
seaboard_gmp_lp,synth_cells,37175
seaboard_gmp_lp,timed_endpoints,35887
seaboard_gmp_lp,wire_length_um,2.76381e+06
seaboard_gmp_spare,bench_drain_cycles,2102
seaboard_gmp_spare,bench_dwell_cycles,2048
seaboard_gmp_spare,cell_area_um2,953122
seaboard_gmp_spare,core_area_um2,3.85728e+06
seaboard_gmp_spare,die_area_um2,3.9966e+06
seaboard_gmp_spare,die_aspect,3.00682
seaboard_gmp_spare,excepted_endpoints,454
seaboard_gmp_spare,exceptions,10
seaboard_gmp_spare,hold_slack_ns,0.071655
seaboard_gmp_spare,max_delays_ns,27.39
seaboard_gmp_spare,period_ns,8.695
seaboard_gmp_spare,power_mw,72.4515
seaboard_gmp_spare,setup_slack_ns,0.868078
seaboard_gmp_spare,synth_cells,37174
seaboard_gmp_spare,timed_endpoints,37505
seaboard_gmp_spare,wire_length_um,2.71406e+06
