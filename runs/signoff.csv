name,figure,value
tfa_port,cell_area_um2,25031
tfa_port,core_area_um2,36028.9
tfa_port,die_area_um2,36854
tfa_port,hold_slack_ns,0.006165
tfa_port,period_ns,0.677966
tfa_port,power_mw,55.9401
tfa_port,setup_slack_ns,0.030036
tfa_port,synth_cells,108108
tfa_port,wire_length_um,1.539e+06
tfa_top,bench_alternate_beats_per_cycle,0.042
tfa_top,bench_cycles,8386
tfa_top,bench_deadline_flush_cycles,13
tfa_top,bench_ingress_beats_per_cycle,0.9475
tfa_top,bench_manyreq_beats_per_cycle,0.232
tfa_top,bench_onequeue_beats_per_cycle,0.947
tfa_top,bench_ordering_loop_cycles,28
tfa_top,bench_roundrobin_beats_per_cycle,0.148
tfa_top,cell_area_um2,24981.1
tfa_top,core_area_um2,357188
tfa_top,die_area_um2,362551
tfa_top,hold_slack_ns,0.003523
tfa_top,period_ns,0.677966
tfa_top,power_mw,451.959
tfa_top,setup_slack_ns,-0.091815
tfa_top,synth_cells,109729
