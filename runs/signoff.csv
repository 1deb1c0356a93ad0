name,figure,value
struvite_demod,bench_burst_cycles,9232
struvite_demod,cell_area_um2,554449
struvite_demod,core_area_um2,4.51573e+06
struvite_demod,die_area_um2,4.61202e+06
struvite_demod,excepted_endpoints,236
struvite_demod,exceptions,20
struvite_demod,hold_slack_ns,0.110966
struvite_demod,max_delays_ns,27
struvite_demod,period_ns,10
struvite_demod,power_mw,46.6251
struvite_demod,setup_slack_ns,0.110885
struvite_demod,synth_cells,33858
struvite_demod,timed_endpoints,57296
struvite_demod,wire_length_um,2.1666e+06
struvite_demod_eco1,bench_burst_cycles,9232
struvite_demod_eco1,cell_area_um2,551302
struvite_demod_eco1,core_area_um2,4.51573e+06
struvite_demod_eco1,die_area_um2,4.61202e+06
struvite_demod_eco1,excepted_endpoints,236
struvite_demod_eco1,exceptions,21
struvite_demod_eco1,hold_slack_ns,0.136691
struvite_demod_eco1,max_delays_ns,27
struvite_demod_eco1,period_ns,10
struvite_demod_eco1,power_mw,45.7256
struvite_demod_eco1,setup_slack_ns,0.111659
struvite_demod_eco1,synth_cells,33915
struvite_demod_eco1,timed_endpoints,48802
struvite_demod_eco1,wire_length_um,2.15445e+06
