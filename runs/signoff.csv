name,figure,value
wge_tile,bench_macs_per_column_cycle,128
wge_tile,bench_macs_per_cycle,512
wge_tile,cell_area_um2,4555.89
wge_tile,core_area_um2,7184.21
wge_tile,die_area_um2,7405.71
wge_tile,excepted_endpoints,0
wge_tile,exceptions,2
wge_tile,hold_slack_ns,0.004871
wge_tile,period_ns,0.8889
wge_tile,power_mw,16.6219
wge_tile,setup_slack_ns,0.00453
wge_tile,synth_cells,30914
wge_tile,timed_endpoints,14724
wge_tile,wire_length_um,147758
wge_top,bench_macs_per_column_cycle,128
wge_top,bench_macs_per_cycle,512
wge_top,cell_area_um2,4934.29
wge_top,core_area_um2,221515
wge_top,die_area_um2,226733
wge_top,excepted_endpoints,0
wge_top,exceptions,2
wge_top,hold_slack_ns,0.005641
wge_top,period_ns,0.8889
wge_top,power_mw,465.557
wge_top,setup_slack_ns,0.002977
wge_top,synth_cells,23683
wge_top,timed_endpoints,48872
wge_top,wire_length_um,1.00921e+06
wge_top_eco1,bench_macs_per_column_cycle,128
wge_top_eco1,bench_macs_per_cycle,512
wge_top_eco1,cell_area_um2,4947.04
wge_top_eco1,core_area_um2,221515
wge_top_eco1,die_area_um2,226733
wge_top_eco1,excepted_endpoints,0
wge_top_eco1,exceptions,2
wge_top_eco1,hold_slack_ns,0.005642
wge_top_eco1,period_ns,0.8889
wge_top_eco1,power_mw,465.581
wge_top_eco1,setup_slack_ns,0.002193
wge_top_eco1,synth_cells,23651
wge_top_eco1,timed_endpoints,48896
wge_top_eco1,wire_length_um,1.01162e+06
