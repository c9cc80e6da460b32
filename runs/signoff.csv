name,figure,value
birzai_rde,bench_border_read_cycles,40
birzai_rde,bench_border_write_cycles,40
birzai_rde,bench_outstanding,4
birzai_rde,border_read_cycles_x_outstanding,160
birzai_rde,border_write_cycles_x_outstanding,160
birzai_rde,cell_area_um2,7839.14
birzai_rde,core_area_um2,242452
birzai_rde,die_area_um2,242452
birzai_rde,excepted_endpoints,924
birzai_rde,exceptions,16
birzai_rde,hold_slack_ns,0.007713
birzai_rde,max_delays_ns,13.369
birzai_rde,outstanding,4
birzai_rde,period_ns,0.869
birzai_rde,power_mw,306.983
birzai_rde,setup_slack_ns,0.00505
birzai_rde,synth_cells,19496
birzai_rde,timed_endpoints,26455
birzai_rde,wire_length_um,3.0295e+06
rde_tile,bench_border_read_cycles,40
rde_tile,bench_border_write_cycles,40
rde_tile,bench_outstanding,4
rde_tile,cell_area_um2,10063.5
rde_tile,core_area_um2,25003.5
rde_tile,die_area_um2,25326.2
rde_tile,excepted_endpoints,0
rde_tile,exceptions,2
rde_tile,hold_slack_ns,0.001035
rde_tile,period_ns,0.869
rde_tile,power_mw,46.5541
rde_tile,setup_slack_ns,0.00827
rde_tile,synth_cells,40000
rde_tile,timed_endpoints,59056
rde_tile,wire_length_um,630575
