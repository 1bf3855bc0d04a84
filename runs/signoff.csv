name,figure,value
kamnik_channel,bench_cycles,6709
kamnik_channel,bench_read_gbps,102.4
kamnik_channel,bench_write_gbps,102.4
kamnik_channel,cell_area_um2,3583.18
kamnik_channel,core_area_um2,18050.4
kamnik_channel,die_area_um2,18635.5
kamnik_channel,excepted_endpoints,0
kamnik_channel,exceptions,2
kamnik_channel,hold_slack_ns,0.004389
kamnik_channel,period_ns,1.25
kamnik_channel,power_mw,35.9478
kamnik_channel,setup_slack_ns,0.118205
kamnik_channel,synth_cells,16955
kamnik_channel,timed_endpoints,21900
kamnik_channel,wire_length_um,260982
