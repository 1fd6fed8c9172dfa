name,figure,value
pfe,bench_page_beats_per_kcycle,1000
pfe,bench_random_beats_per_kcycle,979.1
pfe,cell_area_um2,9941.84
pfe,core_area_um2,25111.1
pfe,die_area_um2,26539
pfe,die_aspect,1.6
pfe,excepted_endpoints,88
pfe,exceptions,16
pfe,hold_slack_ns,0.008991
pfe,max_delays_ns,0.889
pfe,period_ns,0.889
pfe,power_mw,108.008
pfe,setup_slack_ns,0.012108
pfe,synth_cells,55072
pfe,timed_endpoints,46922
pfe,wire_length_um,665806
pfe_eco1,bench_burst_beats_per_kcycle,1000
pfe_eco1,bench_page_beats_per_kcycle,1000
pfe_eco1,bench_random_beats_per_kcycle,997.8
pfe_eco1,cell_area_um2,9940.05
pfe_eco1,core_area_um2,25111.1
pfe_eco1,die_area_um2,26539
pfe_eco1,die_aspect,1.6
pfe_eco1,eco_cells_changed,22
pfe_eco1,eco_moved_pct,0
pfe_eco1,eco_nets_rerouted_excess,-129
pfe_eco1,excepted_endpoints,88
pfe_eco1,exceptions,16
pfe_eco1,hold_slack_ns,0.009
pfe_eco1,max_delays_ns,0.889
pfe_eco1,period_ns,0.889
pfe_eco1,power_mw,107.992
pfe_eco1,setup_slack_ns,0.012098
pfe_eco1,synth_cells,55097
pfe_eco1,timed_endpoints,46886
pfe_eco1,wire_length_um,665882
pfe_eco2,bench_burst_beats_per_kcycle,1000
pfe_eco2,bench_page_beats_per_kcycle,1000
pfe_eco2,bench_random_beats_per_kcycle,997.8
pfe_eco2,cell_area_um2,9997.61
pfe_eco2,core_area_um2,25111.1
pfe_eco2,die_area_um2,26539
pfe_eco2,die_aspect,1.6
pfe_eco2,eco_cells_changed,345
pfe_eco2,eco_moved_pct,0.00456934
pfe_eco2,eco_nets_rerouted_excess,-686
pfe_eco2,excepted_endpoints,88
pfe_eco2,exceptions,16
pfe_eco2,hold_slack_ns,0.009006
pfe_eco2,max_delays_ns,0.889
pfe_eco2,period_ns,0.889
pfe_eco2,power_mw,108.011
pfe_eco2,setup_slack_ns,0.012342
pfe_eco2,synth_cells,55560
pfe_eco2,timed_endpoints,47106
pfe_eco2,wire_length_um,672858
