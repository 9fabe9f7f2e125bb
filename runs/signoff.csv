name,figure,value
chip,bench_adc_sample_cycles,6
chip,bench_spin_rpm,3100
chip,cell_area_um2,463251
chip,core_area_um2,4.94813e+06
chip,die_area_um2,9.16273e+06
chip,excepted_endpoints,298
chip,exceptions,20
chip,hold_slack_ns,0.115474
chip,max_delays_ns,17
chip,period_ns,8.5106
chip,power_mw,64.8673
chip,setup_slack_ns,0.233546
chip,synth_cells,15320
chip,timed_endpoints,11917
chip,wire_length_um,2.54063e+06
eco,bench_adc_sample_cycles,6
eco,bench_spin_rpm,3100
eco,cell_area_um2,467959
eco,core_area_um2,4.94813e+06
eco,die_area_um2,9.16273e+06
eco,eco_changed_percent,2.18451
eco,excepted_endpoints,298
eco,exceptions,20
eco,hold_slack_ns,0.11659
eco,max_delays_ns,17
eco,period_ns,8.5106
eco,power_mw,65.1038
eco,setup_slack_ns,0.126611
eco,synth_cells,15564
eco,timed_endpoints,12016
eco,wire_length_um,2.62472e+06
frontend,cell_area_um2,548228
frontend,core_area_um2,813541
frontend,die_area_um2,839058
frontend,excepted_endpoints,0
frontend,exceptions,8
frontend,hold_slack_ns,0.03792
frontend,period_ns,8.5106
frontend,power_mw,33.5786
frontend,setup_slack_ns,0.735178
frontend,synth_cells,18357
frontend,timed_endpoints,18022
frontend,wire_length_um,943224
