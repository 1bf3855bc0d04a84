name,figure,value
kamnik_channel,bench_cycles,7875
kamnik_channel,bench_read_gbps,102.4
kamnik_channel,bench_write_gbps,102.4
kamnik_channel,cell_area_um2,3595.81
kamnik_channel,core_area_um2,18050.4
kamnik_channel,die_area_um2,18635.5
kamnik_channel,excepted_endpoints,0
kamnik_channel,exceptions,2
kamnik_channel,hold_slack_ns,0.004917
kamnik_channel,period_ns,1.25
kamnik_channel,power_mw,35.2553
kamnik_channel,setup_slack_ns,0.123833
kamnik_channel,synth_cells,16948
kamnik_channel,timed_endpoints,21900
kamnik_channel,wire_length_um,264863
kamnik_channel_1ghz,bench_cycles,7875
kamnik_channel_1ghz,bench_read_gbps,128
kamnik_channel_1ghz,bench_write_gbps,128
kamnik_channel_1ghz,cell_area_um2,3680.87
kamnik_channel_1ghz,core_area_um2,18050.4
kamnik_channel_1ghz,die_area_um2,18635.5
kamnik_channel_1ghz,excepted_endpoints,0
kamnik_channel_1ghz,exceptions,2
kamnik_channel_1ghz,hold_slack_ns,0.007278
kamnik_channel_1ghz,period_ns,1
kamnik_channel_1ghz,power_mw,43.7265
kamnik_channel_1ghz,setup_slack_ns,0.02459
kamnik_channel_1ghz,synth_cells,17299
kamnik_channel_1ghz,timed_endpoints,21900
kamnik_channel_1ghz,wire_length_um,272158
kamnik_dma,bench_cycles,7875
kamnik_dma,bench_read_gbps,102.4
kamnik_dma,bench_write_gbps,102.4
kamnik_dma,cell_area_um2,2271.68
kamnik_dma,core_area_um2,171606
kamnik_dma,die_area_um2,171696
kamnik_dma,excepted_endpoints,68
kamnik_dma,exceptions,14
kamnik_dma,hold_slack_ns,0.013453
kamnik_dma,max_delays_ns,1.25
kamnik_dma,period_ns,1.25
kamnik_dma,power_mw,152.064
kamnik_dma,setup_slack_ns,0.102109
kamnik_dma,synth_cells,8398
kamnik_dma,timed_endpoints,17246
kamnik_dma,wire_length_um,549792
kamnik_dma_eco,bench_cycles,7875
kamnik_dma_eco,bench_read_gbps,102.4
kamnik_dma_eco,bench_write_gbps,102.4
kamnik_dma_eco,cell_area_um2,2281.25
kamnik_dma_eco,core_area_um2,171606
kamnik_dma_eco,die_area_um2,171696
kamnik_dma_eco,excepted_endpoints,68
kamnik_dma_eco,exceptions,14
kamnik_dma_eco,hold_slack_ns,0.013163
kamnik_dma_eco,max_delays_ns,1.25
kamnik_dma_eco,period_ns,1.25
kamnik_dma_eco,power_mw,152.072
kamnik_dma_eco,setup_slack_ns,0.100005
kamnik_dma_eco,synth_cells,8399
kamnik_dma_eco,timed_endpoints,17262
kamnik_dma_eco,wire_length_um,552941
