name,figure,value
vgu,bench_gather_elements_per_cycle,16
vgu,bench_gather_latency_cycles,8
vgu,bench_peak_fill_end_ns,2326.88
vgu,bench_peak_fill_start_ns,1419.71
vgu,bench_peak_nofill_end_ns,1399.91
vgu,bench_peak_nofill_start_ns,934.07
vgu,cell_area_um2,7742.62
vgu,core_area_um2,43401
vgu,die_area_um2,43401
vgu,excepted_endpoints,352
vgu,exceptions,16
vgu,hold_slack_ns,-0.00742
vgu,max_delays_ns,0.943
vgu,period_ns,0.943
vgu,power_mw,96.9214
vgu,setup_slack_ns,-0.031567
vgu,synth_cells,53202
vgu,timed_endpoints,48892
vgu,wire_length_um,1.13193e+06
