name,figure,value
bise,bench_bisnp_per_cycle,1
bise,bench_cycles,3280
bise,bench_drain_lines_per_mem_cycle,1
bise,bench_host_reply_cycles,12
bise,bench_snoop_filter_cycles,3
bise,bench_writebacks_per_cycle,0.5
bise,cell_area_um2,10125.8
bise,core_area_um2,32214.4
bise,die_area_um2,32995.3
bise,excepted_endpoints,16
bise,exceptions,10
bise,hold_slack_ns,0.009042
bise,max_delays_ns,11.25
bise,period_ns,1.25
bise,power_mw,69.4665
bise,setup_slack_ns,0.06621
bise,synth_cells,44139
bise,timed_endpoints,55459
bise,wire_length_um,700389
