name,figure,value
bauru_cls,bench_electrons_per_100_pixels,1.03
bauru_cls,bench_record_latency_cycles,305
bauru_cls,cell_area_um2,2.51302e+06
bauru_cls,core_area_um2,6.01458e+06
bauru_cls,die_area_um2,6.12648e+06
bauru_cls,excepted_endpoints,306
bauru_cls,exceptions,15
bauru_cls,hold_slack_ns,0.103256
bauru_cls,max_delays_ns,6.4
bauru_cls,period_ns,6.4
bauru_cls,power_mw,189.582
bauru_cls,setup_slack_ns,-0.245404
bauru_cls,synth_cells,133950
bauru_cls,timed_endpoints,88279
bauru_cls,wire_length_um,7.92884e+06
