name,figure,value
struvite_demod,bench_burst_cycles,9315
struvite_demod,cell_area_um2,535139
struvite_demod,core_area_um2,4.51573e+06
struvite_demod,die_area_um2,4.61202e+06
struvite_demod,excepted_endpoints,236
struvite_demod,exceptions,21
struvite_demod,hold_slack_ns,0.146721
struvite_demod,max_delays_ns,18
struvite_demod,period_ns,12
struvite_demod,power_mw,42.9842
struvite_demod,setup_slack_ns,0.992034
struvite_demod,synth_cells,32377
struvite_demod,timed_endpoints,48828
struvite_demod,wire_length_um,2.05975e+06
