name,figure,value
gfr,bench_cycles_per_100_beats,100
gfr,bench_cycles_per_100_packets,200
gfr,bench_reassembly_datagrams_per_us,8
gfr,bench_stash_peak,1
gfr,bench_stash_peak_turnover,13
gfr,cell_area_um2,27961.5
gfr,core_area_um2,67010.6
gfr,die_area_um2,69285.1
gfr,excepted_endpoints,704
gfr,exceptions,53
gfr,hold_slack_ns,0.000278
gfr,max_delays_ns,17.68
gfr,period_ns,0.853333
gfr,power_mw,125.388
gfr,setup_slack_ns,0.004513
gfr,synth_cells,157246
gfr,timed_endpoints,260749
gfr,wire_length_um,1.61084e+06
