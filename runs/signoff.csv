name,figure,value
chip,bench_adc_sample_cycles,6
chip,bench_spin_rpm,3100
chip,cell_area_um2,482171
chip,core_area_um2,4.94813e+06
chip,die_area_um2,9.16273e+06
chip,excepted_endpoints,294
chip,exceptions,20
chip,hold_slack_ns,0.102202
chip,max_delays_ns,17
chip,period_ns,8.5106
chip,power_mw,60.7826
chip,setup_slack_ns,0.341332
chip,synth_cells,15293
chip,timed_endpoints,12186
chip,wire_length_um,2.60709e+06
eco,bench_adc_sample_cycles,6
eco,bench_spin_rpm,3100
eco,cell_area_um2,488502
eco,core_area_um2,4.94813e+06
eco,die_area_um2,9.16273e+06
eco,eco_changed_percent,2.60235
eco,excepted_endpoints,294
eco,exceptions,20
eco,hold_slack_ns,0.102586
eco,max_delays_ns,17
eco,period_ns,8.5106
eco,power_mw,61.023
eco,setup_slack_ns,0.217629
eco,synth_cells,15605
eco,timed_endpoints,12285
eco,wire_length_um,2.70654e+06
frontend,cell_area_um2,515155
frontend,core_area_um2,813541
frontend,die_area_um2,839058
frontend,excepted_endpoints,0
frontend,exceptions,8
frontend,hold_slack_ns,0.099947
frontend,period_ns,8.5106
frontend,power_mw,27.6744
frontend,setup_slack_ns,0.807256
frontend,synth_cells,18357
frontend,timed_endpoints,16594
frontend,wire_length_um,934703
metal,bench_adc_sample_cycles,6
metal,bench_spin_rpm,3100
metal,cell_area_um2,488502
metal,core_area_um2,4.94813e+06
metal,die_area_um2,9.16273e+06
metal,excepted_endpoints,294
metal,exceptions,20
metal,hold_slack_ns,0.102586
metal,max_delays_ns,17
metal,period_ns,8.5106
metal,power_mw,61.0268
metal,setup_slack_ns,0.226815
metal,synth_cells,15541
metal,timed_endpoints,12287
metal,wire_length_um,2.71129e+06
