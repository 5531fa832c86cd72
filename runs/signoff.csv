name,figure,value
gfr,bench_cycles_per_100_beats,100
gfr,bench_cycles_per_100_packets,200
gfr,bench_reassembly_datagrams_per_us,8
gfr,bench_stash_peak,1
gfr,bench_stash_peak_turnover,13
gfr,cell_area_um2,28249.6
gfr,core_area_um2,67010.6
gfr,die_area_um2,69285.1
gfr,excepted_endpoints,704
gfr,exceptions,53
gfr,hold_slack_ns,0.001725
gfr,max_delays_ns,17.68
gfr,period_ns,0.853333
gfr,power_mw,126.986
gfr,setup_slack_ns,0.004688
gfr,synth_cells,157246
gfr,timed_endpoints,261547
gfr,wire_length_um,1.61702e+06
