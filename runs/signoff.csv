name,figure,value
struvite_demod,bench_burst_cycles,9315
struvite_demod,cell_area_um2,527886
struvite_demod,core_area_um2,4.51573e+06
struvite_demod,die_area_um2,4.61202e+06
struvite_demod,excepted_endpoints,236
struvite_demod,exceptions,21
struvite_demod,hold_slack_ns,0.120169
struvite_demod,max_delays_ns,18
struvite_demod,period_ns,12
struvite_demod,power_mw,74.1293
struvite_demod,setup_slack_ns,1.30422
struvite_demod,synth_cells,29292
struvite_demod,timed_endpoints,47780
struvite_demod,wire_length_um,1.95651e+06
