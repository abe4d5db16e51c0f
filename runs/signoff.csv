name,figure,value
vdp,bench_cycles,2558
vdp,bench_element_checks_per_cycle,8
vdp,bench_replays_per_cycle,1
vdp,bench_verdict_latency_cycles,5
vdp,cell_area_um2,10367.4
vdp,core_area_um2,36447.7
vdp,die_area_um2,37294.5
vdp,excepted_endpoints,1988
vdp,exceptions,13
vdp,hold_slack_ns,0.008569
vdp,max_delays_ns,1.25
vdp,period_ns,1.25
vdp,power_mw,48.3565
vdp,setup_slack_ns,0.070887
vdp,synth_cells,55385
vdp,timed_endpoints,44437
vdp,wire_length_um,755600
vdp-eco,bench_cycles,2558
vdp-eco,bench_element_checks_per_cycle,8
vdp-eco,bench_replays_per_cycle,1
vdp-eco,bench_verdict_latency_cycles,5
vdp-eco,cell_area_um2,10378.1
vdp-eco,core_area_um2,36447.7
vdp-eco,die_area_um2,37294.5
vdp-eco,excepted_endpoints,726
vdp-eco,exceptions,11
vdp-eco,hold_slack_ns,0.00805
vdp-eco,max_delays_ns,1.25
vdp-eco,period_ns,1.25
vdp-eco,power_mw,49.1756
vdp-eco,setup_slack_ns,0.067978
vdp-eco,synth_cells,57362
vdp-eco,timed_endpoints,44410
vdp-eco,wire_length_um,820631
