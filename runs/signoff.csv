name,figure,value
rde_tile,bench_border_read_cycles,40
rde_tile,bench_border_write_cycles,40
rde_tile,bench_outstanding,4
rde_tile,cell_area_um2,9785.24
rde_tile,core_area_um2,25003.5
rde_tile,die_area_um2,25326.2
rde_tile,excepted_endpoints,0
rde_tile,exceptions,2
rde_tile,hold_slack_ns,0.003863
rde_tile,period_ns,0.869
rde_tile,power_mw,46.6206
rde_tile,setup_slack_ns,0.006282
rde_tile,synth_cells,40098
rde_tile,timed_endpoints,59056
rde_tile,wire_length_um,643355
