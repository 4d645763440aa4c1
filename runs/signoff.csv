name,figure,value
gtpu_lane,bench_cycles_per_packet,2
gtpu_lane,bench_lane_cycles_per_descriptor,1
gtpu_lane,bench_lane_cycles_per_descriptor_held,1
gtpu_lane,bench_lane_cycles_per_descriptor_with_read,1
gtpu_lane,bench_workload_end_ns,4230
gtpu_lane,bench_workload_start_ns,1726
gtpu_lane,cell_area_um2,3197.38
gtpu_lane,core_area_um2,14381.7
gtpu_lane,die_area_um2,15459.5
gtpu_lane,excepted_endpoints,0
gtpu_lane,exceptions,2
gtpu_lane,hold_slack_ns,0.006507
gtpu_lane,period_ns,1.0417
gtpu_lane,power_mw,67.5817
gtpu_lane,setup_slack_ns,0.039025
gtpu_lane,synth_cells,18706
gtpu_lane,timed_endpoints,20878
gtpu_lane,wire_length_um,128378
gtpu_lane_b1,bench_cycles_per_packet,2
gtpu_lane_b1,bench_lane_cycles_per_descriptor,1
gtpu_lane_b1,bench_lane_cycles_per_descriptor_with_read,1
gtpu_lane_b1,bench_workload_end_ns,4059
gtpu_lane_b1,bench_workload_start_ns,1656
gtpu_lane_b1,cell_area_um2,3222.44
gtpu_lane_b1,core_area_um2,14381.7
gtpu_lane_b1,die_area_um2,15459.5
gtpu_lane_b1,excepted_endpoints,0
gtpu_lane_b1,exceptions,2
gtpu_lane_b1,hold_slack_ns,0.008784
gtpu_lane_b1,period_ns,1
gtpu_lane_b1,power_mw,69.0446
gtpu_lane_b1,setup_slack_ns,0.063395
gtpu_lane_b1,synth_cells,18669
gtpu_lane_b1,timed_endpoints,20854
gtpu_lane_b1,wire_length_um,128454
gtpu_lane_eco,bench_cycles_per_packet,2
gtpu_lane_eco,bench_lane_cycles_per_descriptor,1
gtpu_lane_eco,bench_lane_cycles_per_descriptor_held,1
gtpu_lane_eco,bench_lane_cycles_per_descriptor_with_read,1
gtpu_lane_eco,bench_workload_end_ns,4059
gtpu_lane_eco,bench_workload_start_ns,1656
gtpu_lane_eco,cell_area_um2,3197.38
gtpu_lane_eco,core_area_um2,14381.7
gtpu_lane_eco,die_area_um2,15459.5
gtpu_lane_eco,eco_changed_cells,1
gtpu_lane_eco,excepted_endpoints,0
gtpu_lane_eco,exceptions,2
gtpu_lane_eco,hold_slack_ns,0.006507
gtpu_lane_eco,period_ns,1
gtpu_lane_eco,power_mw,69.0804
gtpu_lane_eco,setup_slack_ns,0.032691
gtpu_lane_eco,synth_cells,18706
gtpu_lane_eco,timed_endpoints,20878
gtpu_lane_eco,wire_length_um,128378
gtpu_parser,bench_cycles_per_packet,2
gtpu_parser,bench_lane_cycles_per_descriptor,1
gtpu_parser,bench_lane_cycles_per_descriptor_held,1
gtpu_parser,bench_lane_cycles_per_descriptor_with_read,1
gtpu_parser,bench_workload_end_ns,4230
gtpu_parser,bench_workload_start_ns,1726
gtpu_parser,cell_area_um2,3615.48
gtpu_parser,core_area_um2,6130.89
gtpu_parser,die_area_um2,6826.06
gtpu_parser,excepted_endpoints,0
gtpu_parser,exceptions,2
gtpu_parser,hold_slack_ns,0.007885
gtpu_parser,period_ns,1.0417
gtpu_parser,power_mw,5.50424
gtpu_parser,setup_slack_ns,0.176775
gtpu_parser,synth_cells,17939
gtpu_parser,timed_endpoints,20946
gtpu_parser,wire_length_um,120414
gtpu_parser_eco,bench_cycles_per_packet,2
gtpu_parser_eco,bench_lane_cycles_per_descriptor,1
gtpu_parser_eco,bench_lane_cycles_per_descriptor_held,1
gtpu_parser_eco,bench_lane_cycles_per_descriptor_with_read,1
gtpu_parser_eco,bench_workload_end_ns,4059
gtpu_parser_eco,bench_workload_start_ns,1656
gtpu_parser_eco,cell_area_um2,3615.48
gtpu_parser_eco,core_area_um2,6130.89
gtpu_parser_eco,die_area_um2,6826.06
gtpu_parser_eco,eco_changed_cells,0
gtpu_parser_eco,excepted_endpoints,0
gtpu_parser_eco,exceptions,2
gtpu_parser_eco,hold_slack_ns,0.007885
gtpu_parser_eco,period_ns,1
gtpu_parser_eco,power_mw,5.73329
gtpu_parser_eco,setup_slack_ns,0.142731
gtpu_parser_eco,synth_cells,17939
gtpu_parser_eco,timed_endpoints,20946
gtpu_parser_eco,wire_length_um,120414
gtpu_top,bench_cycles_per_packet,2
gtpu_top,bench_lane_cycles_per_descriptor,1
gtpu_top,bench_lane_cycles_per_descriptor_held,1
gtpu_top,bench_lane_cycles_per_descriptor_with_read,1
gtpu_top,bench_workload_end_ns,4230
gtpu_top,bench_workload_start_ns,1726
gtpu_top,cell_area_um2,4154.24
gtpu_top,core_area_um2,98754.4
gtpu_top,die_area_um2,99475.8
gtpu_top,excepted_endpoints,358
gtpu_top,exceptions,6
gtpu_top,hold_slack_ns,0.00895
gtpu_top,max_delays_ns,11.0417
gtpu_top,period_ns,1.0417
gtpu_top,power_mw,283.268
gtpu_top,setup_slack_ns,0.014153
gtpu_top,synth_cells,12312
gtpu_top,timed_endpoints,25019
gtpu_top,wire_length_um,349185
gtpu_top_eco,bench_cycles_per_packet,2
gtpu_top_eco,bench_lane_cycles_per_descriptor,1
gtpu_top_eco,bench_lane_cycles_per_descriptor_held,1
gtpu_top_eco,bench_lane_cycles_per_descriptor_with_read,1
gtpu_top_eco,bench_workload_end_ns,4059
gtpu_top_eco,bench_workload_start_ns,1656
gtpu_top_eco,cell_area_um2,4154.95
gtpu_top_eco,core_area_um2,98754.4
gtpu_top_eco,die_area_um2,99475.8
gtpu_top_eco,eco_changed_cells,22
gtpu_top_eco,excepted_endpoints,358
gtpu_top_eco,exceptions,6
gtpu_top_eco,hold_slack_ns,0.00895
gtpu_top_eco,max_delays_ns,11
gtpu_top_eco,period_ns,1
gtpu_top_eco,power_mw,289.801
gtpu_top_eco,setup_slack_ns,0.011912
gtpu_top_eco,synth_cells,12312
gtpu_top_eco,timed_endpoints,25019
gtpu_top_eco,wire_length_um,349216
