name,figure,value
ganymede_mxu,bench_loops_per_check,8.25
ganymede_mxu,bench_macs_per_cycle,384
ganymede_mxu,cell_area_um2,6264.65
ganymede_mxu,core_area_um2,174299
ganymede_mxu,die_area_um2,177336
ganymede_mxu,excepted_endpoints,604
ganymede_mxu,exceptions,10
ganymede_mxu,hold_slack_ns,0.005296
ganymede_mxu,max_delays_ns,0.9434
ganymede_mxu,period_ns,0.9434
ganymede_mxu,power_mw,240.335
ganymede_mxu,setup_slack_ns,0.005354
ganymede_mxu,synth_cells,17828
ganymede_mxu,timed_endpoints,36101
ganymede_mxu,wire_length_um,1.61247e+06
ganymede_mxu-inject_bit,bench_loops_per_check,8.25
ganymede_mxu-inject_bit,bench_macs_per_cycle,384
ganymede_mxu-inject_bit,cell_area_um2,6110.86
ganymede_mxu-inject_bit,core_area_um2,174299
ganymede_mxu-inject_bit,die_area_um2,177336
ganymede_mxu-inject_bit,excepted_endpoints,604
ganymede_mxu-inject_bit,exceptions,11
ganymede_mxu-inject_bit,hold_slack_ns,0.004007
ganymede_mxu-inject_bit,max_delays_ns,0.9434
ganymede_mxu-inject_bit,period_ns,0.9434
ganymede_mxu-inject_bit,power_mw,240.084
ganymede_mxu-inject_bit,setup_slack_ns,0.005899
ganymede_mxu-inject_bit,synth_cells,17793
ganymede_mxu-inject_bit,timed_endpoints,31142
ganymede_mxu-inject_bit,wire_length_um,1.62173e+06
mxu_tile,bench_cycles,11421
mxu_tile,cell_area_um2,2772.58
mxu_tile,core_area_um2,4778.04
mxu_tile,die_area_um2,4935.12
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,1
mxu_tile,hold_slack_ns,0.011453
mxu_tile,period_ns,0.9434
mxu_tile,power_mw,9.71684
mxu_tile,setup_slack_ns,0.023283
mxu_tile,synth_cells,19899
mxu_tile,timed_endpoints,8602
mxu_tile,wire_length_um,76637.5
