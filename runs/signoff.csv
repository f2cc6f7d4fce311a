name,figure,value
irsina_qm,bench_deq_latency_cycles,12
irsina_qm,bench_forwarded_flip_latency_cycles,12
irsina_qm,bench_ops_per_cycle,1.691
irsina_qm,cell_area_um2,16863.8
irsina_qm,core_area_um2,61763.9
irsina_qm,die_area_um2,63960.3
irsina_qm,excepted_endpoints,0
irsina_qm,exceptions,3
irsina_qm,hold_slack_ns,0.007086
irsina_qm,period_ns,1.25
irsina_qm,power_mw,43.2357
irsina_qm,setup_slack_ns,-0.004835
irsina_qm,synth_cells,67134
irsina_qm,timed_endpoints,64642
irsina_qm,wire_length_um,1.0703e+06
