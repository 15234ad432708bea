name,figure,value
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
