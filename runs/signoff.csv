name,figure,value
spdm_top,bench_key_exchange_cycles,3.56701e+06
spdm_top,bench_keygen_step383_cycles,10954
spdm_top,bench_ladder_step_cycles,2847
spdm_top,bench_modmul_cycles,166
spdm_top,bench_modmul_n_cycles,166
spdm_top,bench_modmul_p_cycles,166
spdm_top,bench_mul_elements,2
spdm_top,bench_scalar_mult_cycles,1.16294e+06
spdm_top,cell_area_um2,7633.61
spdm_top,core_area_um2,26164.5
spdm_top,die_area_um2,26887.9
spdm_top,excepted_endpoints,592
spdm_top,exceptions,8
spdm_top,hold_slack_ns,0.011654
spdm_top,max_delays_ns,1
spdm_top,modmul_element_cycles,332
spdm_top,period_ns,1
spdm_top,power_mw,29.7308
spdm_top,scalar_mult_element_cycles,2.32588e+06
spdm_top,setup_slack_ns,0.086404
spdm_top,synth_cells,40148
spdm_top,timed_endpoints,36872
spdm_top,wire_length_um,332042
