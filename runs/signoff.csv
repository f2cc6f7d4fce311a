name,figure,value
irsina_qm,bench_ops_per_cycle,1.691
irsina_qm,cell_area_um2,16819.1
irsina_qm,core_area_um2,61763.9
irsina_qm,die_area_um2,63960.3
irsina_qm,excepted_endpoints,0
irsina_qm,exceptions,3
irsina_qm,hold_slack_ns,0.006227
irsina_qm,period_ns,1.25
irsina_qm,power_mw,42.7708
irsina_qm,setup_slack_ns,0.00362
irsina_qm,synth_cells,66714
irsina_qm,timed_endpoints,64412
irsina_qm,wire_length_um,1.07855e+06
