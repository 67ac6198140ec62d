name,figure,value
bauru_cls,bench_electrons_per_100_pixels,1.03
bauru_cls,bench_record_latency_cycles,305
bauru_cls,cell_area_um2,2.81051e+06
bauru_cls,core_area_um2,5.85937e+06
bauru_cls,die_area_um2,5.9698e+06
bauru_cls,excepted_endpoints,318
bauru_cls,exceptions,15
bauru_cls,hold_slack_ns,0.099469
bauru_cls,max_delays_ns,6.4
bauru_cls,period_ns,6.4
bauru_cls,power_mw,70.9766
bauru_cls,setup_slack_ns,0.125117
bauru_cls,synth_cells,132272
bauru_cls,timed_endpoints,98505
bauru_cls,wire_length_um,8.72753e+06
bauru_cls_eco,bench_electrons_per_100_pixels,1.03
bauru_cls_eco,bench_record_latency_cycles,305
bauru_cls_eco,cell_area_um2,2.83159e+06
bauru_cls_eco,core_area_um2,5.85937e+06
bauru_cls_eco,die_area_um2,5.9698e+06
bauru_cls_eco,eco_disturbed_pct,0.138685
bauru_cls_eco,excepted_endpoints,318
bauru_cls_eco,exceptions,15
bauru_cls_eco,hold_slack_ns,0.099269
bauru_cls_eco,max_delays_ns,6.4
bauru_cls_eco,period_ns,6.4
bauru_cls_eco,power_mw,71.0438
bauru_cls_eco,setup_slack_ns,0.118225
bauru_cls_eco,synth_cells,162059
bauru_cls_eco,timed_endpoints,98505
bauru_cls_eco,wire_length_um,8.96949e+06
bauru_cls_metal,bench_electrons_per_100_pixels,1.03
bauru_cls_metal,bench_record_latency_cycles,305
bauru_cls_metal,cell_area_um2,2.82721e+06
bauru_cls_metal,core_area_um2,5.85937e+06
bauru_cls_metal,die_area_um2,5.9698e+06
bauru_cls_metal,excepted_endpoints,318
bauru_cls_metal,exceptions,15
bauru_cls_metal,hold_slack_ns,0.097829
bauru_cls_metal,max_delays_ns,6.4
bauru_cls_metal,metal_cells_changed,0
bauru_cls_metal,period_ns,6.4
bauru_cls_metal,power_mw,70.9768
bauru_cls_metal,setup_slack_ns,0.12409
bauru_cls_metal,synth_cells,132576
bauru_cls_metal,timed_endpoints,98505
bauru_cls_metal,wire_length_um,8.78878e+06
