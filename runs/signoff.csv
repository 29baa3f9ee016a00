name,figure,value
spdm_top_1200mhz,bench_clear_cycles,282
spdm_top_1200mhz,bench_key_exchange_cycles,3.56701e+06
spdm_top_1200mhz,bench_keygen_step383_cycles,10954
spdm_top_1200mhz,bench_ladder_step_cycles,2847
spdm_top_1200mhz,bench_modmul_cycles,166
spdm_top_1200mhz,bench_modmul_n_cycles,166
spdm_top_1200mhz,bench_modmul_p_cycles,166
spdm_top_1200mhz,bench_mul_elements,2
spdm_top_1200mhz,bench_scalar_mult_cycles,1.16294e+06
spdm_top_1200mhz,cell_area_um2,7836.21
spdm_top_1200mhz,core_area_um2,26164.5
spdm_top_1200mhz,die_area_um2,26887.9
spdm_top_1200mhz,excepted_endpoints,592
spdm_top_1200mhz,exceptions,8
spdm_top_1200mhz,hold_slack_ns,0.011511
spdm_top_1200mhz,max_delays_ns,0.833
spdm_top_1200mhz,modmul_element_cycles,332
spdm_top_1200mhz,period_ns,0.833
spdm_top_1200mhz,power_mw,33.3071
spdm_top_1200mhz,scalar_mult_element_cycles,2.32588e+06
spdm_top_1200mhz,setup_slack_ns,0.005593
spdm_top_1200mhz,synth_cells,39372
spdm_top_1200mhz,timed_endpoints,36932
spdm_top_1200mhz,wire_length_um,325926
spdm_top_1200mhz_eco,bench_key_exchange_cycles,3.56701e+06
spdm_top_1200mhz_eco,bench_keygen_step383_cycles,10954
spdm_top_1200mhz_eco,bench_ladder_step_cycles,2847
spdm_top_1200mhz_eco,bench_modmul_cycles,166
spdm_top_1200mhz_eco,bench_modmul_n_cycles,166
spdm_top_1200mhz_eco,bench_modmul_p_cycles,166
spdm_top_1200mhz_eco,bench_mul_elements,2
spdm_top_1200mhz_eco,bench_scalar_mult_cycles,1.16294e+06
spdm_top_1200mhz_eco,cell_area_um2,7790.55
spdm_top_1200mhz_eco,core_area_um2,26164.5
spdm_top_1200mhz_eco,die_area_um2,26887.9
spdm_top_1200mhz_eco,excepted_endpoints,592
spdm_top_1200mhz_eco,exceptions,8
spdm_top_1200mhz_eco,hold_slack_ns,0.011808
spdm_top_1200mhz_eco,max_delays_ns,0.833
spdm_top_1200mhz_eco,modmul_element_cycles,332
spdm_top_1200mhz_eco,period_ns,0.833
spdm_top_1200mhz_eco,power_mw,33.2049
spdm_top_1200mhz_eco,scalar_mult_element_cycles,2.32588e+06
spdm_top_1200mhz_eco,setup_slack_ns,0.01979
spdm_top_1200mhz_eco,synth_cells,39369
spdm_top_1200mhz_eco,timed_endpoints,36932
spdm_top_1200mhz_eco,wire_length_um,325501
