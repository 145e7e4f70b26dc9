name,figure,value
lhotse_sbuf,bench_conflict_read_words_per_cycle,2
lhotse_sbuf,bench_peak_read_words_per_cycle,4
lhotse_sbuf,bench_read_latency_cycles,6
lhotse_sbuf,bench_rebuild_sets_exercised,16
lhotse_sbuf,bench_stream_read_words_per_cycle,1.569
lhotse_sbuf,bench_stream_write_stall_cycles,0
lhotse_sbuf,cell_area_um2,7308.3
lhotse_sbuf,core_area_um2,30101.3
lhotse_sbuf,die_area_um2,30485
lhotse_sbuf,excepted_endpoints,4
lhotse_sbuf,exceptions,5
lhotse_sbuf,hold_slack_ns,0.00993
lhotse_sbuf,max_delays_ns,11.176
lhotse_sbuf,period_ns,1.176
lhotse_sbuf,power_mw,56.2786
lhotse_sbuf,setup_slack_ns,0.009602
lhotse_sbuf,synth_cells,47553
lhotse_sbuf,timed_endpoints,38942
lhotse_sbuf,wire_length_um,496826
