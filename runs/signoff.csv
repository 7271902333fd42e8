name,figure,value
csi_partition,bench_bist_cycles,5135
csi_partition,bench_ortho_cycles,150
csi_partition,bench_subband_cycles,1304
csi_partition,cell_area_um2,11465.2
csi_partition,core_area_um2,25052.4
csi_partition,die_area_um2,25747.1
csi_partition,excepted_endpoints,0
csi_partition,exceptions,6
csi_partition,hold_slack_ns,0.003554
csi_partition,period_ns,1.176
csi_partition,power_mw,40.1211
csi_partition,setup_slack_ns,0.036544
csi_partition,synth_cells,68758
csi_partition,timed_endpoints,97468
csi_partition,wire_length_um,459360
csi_tracker,bench_bist_cycles,5135
csi_tracker,bench_ortho_cycles,150
csi_tracker,bench_subband_cycles,1304
csi_tracker,cell_area_um2,9516.51
csi_tracker,core_area_um2,149498
csi_tracker,die_area_um2,151729
csi_tracker,excepted_endpoints,2154
csi_tracker,exceptions,18
csi_tracker,hold_slack_ns,0.003403
csi_tracker,max_delays_ns,1.176
csi_tracker,period_ns,1.176
csi_tracker,power_mw,198.39
csi_tracker,setup_slack_ns,0.002051
csi_tracker,synth_cells,41668
csi_tracker,timed_endpoints,51562
csi_tracker,wire_length_um,628808
