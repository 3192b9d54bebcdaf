name,figure,value
pfb_part,bench_block_latency_cycles,205
pfb_part,bench_channel_msps,140.056
pfb_part,bench_latency_spread_cycles,0
pfb_part,bench_stream_from_ns,318862
pfb_part,bench_stream_to_ns,333484
pfb_part,cell_area_um2,407663
pfb_part,core_area_um2,1.08497e+06
pfb_part,die_area_um2,1.1109e+06
pfb_part,excepted_endpoints,40
pfb_part,exceptions,6
pfb_part,hold_slack_ns,0.063939
pfb_part,max_delays_ns,57.14
pfb_part,period_ns,7.14
pfb_part,power_mw,41.0648
pfb_part,setup_slack_ns,0.991277
pfb_part,synth_cells,19340
pfb_part,timed_endpoints,14810
pfb_part,wire_length_um,912021
pfb_part_160,bench_block_latency_cycles,205
pfb_part_160,bench_channel_msps,160
pfb_part_160,bench_latency_spread_cycles,0
pfb_part_160,bench_stream_from_ns,318272
pfb_part_160,bench_stream_to_ns,331072
pfb_part_160,cell_area_um2,407663
pfb_part_160,core_area_um2,1.08497e+06
pfb_part_160,die_area_um2,1.1109e+06
pfb_part_160,excepted_endpoints,40
pfb_part_160,exceptions,6
pfb_part_160,hold_slack_ns,0.063939
pfb_part_160,max_delays_ns,56.25
pfb_part_160,period_ns,6.25
pfb_part_160,power_mw,46.916
pfb_part_160,setup_slack_ns,0.101278
pfb_part_160,synth_cells,19340
pfb_part_160,timed_endpoints,14810
pfb_part_160,wire_length_um,912021
pfb_top,bench_block_latency_cycles,205
pfb_top,bench_channel_msps,140.056
pfb_top,bench_latency_spread_cycles,0
pfb_top,bench_stream_from_ns,318862
pfb_top,bench_stream_to_ns,333484
pfb_top,block_latency_run_spread_cycles,0
pfb_top,cell_area_um2,194438
pfb_top,core_area_um2,5.93076e+06
pfb_top,die_area_um2,5.967e+06
pfb_top,excepted_endpoints,752
pfb_top,exceptions,9
pfb_top,hold_slack_ns,0.094797
pfb_top,max_delays_ns,57.14
pfb_top,period_ns,7.14
pfb_top,power_mw,206.168
pfb_top,setup_slack_ns,0.931558
pfb_top,synth_cells,5580
pfb_top,timed_endpoints,9206
pfb_top,wire_length_um,930622
pfb_top_160,bench_block_latency_cycles,205
pfb_top_160,bench_channel_msps,160
pfb_top_160,bench_latency_spread_cycles,0
pfb_top_160,bench_stream_from_ns,318272
pfb_top_160,bench_stream_to_ns,331072
pfb_top_160,block_latency_run_spread_cycles,0
pfb_top_160,cell_area_um2,194438
pfb_top_160,core_area_um2,5.93076e+06
pfb_top_160,die_area_um2,5.967e+06
pfb_top_160,excepted_endpoints,752
pfb_top_160,exceptions,9
pfb_top_160,hold_slack_ns,0.094797
pfb_top_160,max_delays_ns,56.25
pfb_top_160,period_ns,6.25
pfb_top_160,power_mw,235.499
pfb_top_160,setup_slack_ns,0.041558
pfb_top_160,synth_cells,5580
pfb_top_160,timed_endpoints,9206
pfb_top_160,wire_length_um,930622
