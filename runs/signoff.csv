name,figure,value
tsq_event,bench_cycles,10305
tsq_event,bench_drain_entries_per_cycle,1
tsq_event,bench_drain_latency_cycles,4
tsq_event,bench_eval_samples_per_cycle,2
tsq_event,bench_trig_out_latency_cycles,6
tsq_event,cell_area_um2,137670
tsq_event,core_area_um2,218865
tsq_event,die_area_um2,229240
tsq_event,excepted_endpoints,0
tsq_event,exceptions,5
tsq_event,hold_slack_ns,0.066444
tsq_event,period_ns,12.2
tsq_event,power_mw,8.25621
tsq_event,setup_slack_ns,0.11752
tsq_event,synth_cells,13668
tsq_event,timed_endpoints,10629
tsq_event,wire_length_um,717783
tsq_top,bench_cycles,10305
tsq_top,bench_drain_entries_per_cycle,1
tsq_top,bench_drain_latency_cycles,4
tsq_top,bench_eval_samples_per_cycle,2
tsq_top,bench_trig_out_latency_cycles,6
tsq_top,cell_area_um2,340558
tsq_top,core_area_um2,4.99698e+06
tsq_top,die_area_um2,4.99698e+06
tsq_top,excepted_endpoints,323
tsq_top,exceptions,15
tsq_top,hold_slack_ns,0.051214
tsq_top,max_delays_ns,12.2
tsq_top,period_ns,12.2
tsq_top,power_mw,147.361
tsq_top,setup_slack_ns,0.017641
tsq_top,synth_cells,18721
tsq_top,timed_endpoints,16664
tsq_top,wire_length_um,2.44841e+06
