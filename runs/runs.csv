run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,cell_area_um2,utilization,note
channel_placement_1,kamnik_channel,6bdff65 (rtl/channel untracked),detailed placement,105.2,0,,,,3282.9,0.528,placed estimate at SS with ideal clocks
channel_cts_0,kamnik_channel,6bdff65 (rtl/channel untracked),clock tree,67.8,0,-29.8,,,3616.4,0.551,SRAMs on flip-flop leaves; hold repair stopped at the buffer cap
channel_route_1,kamnik_channel,6bdff65 (rtl/channel untracked),GDS,96.9,0,6.7,12,4,3607.8,0.550,signoff slack and clocks; 4916 hold buffers
channel_route_2,kamnik_channel,78876ee (rtl sha256 392f63b9),GDS,89.2,0,4.5,18,4,3551.0,0.545,signoff slack and clocks; whole run failed on net names
channel_route_3,kamnik_channel,f579f4b (rtl sha256 f131288f),GDS,93.5,0,4.1,20,4,3544.6,0.545,whole run: IR drop 0.68% over 0.5%
channel_route_4,kamnik_channel,f579f4b (rtl sha256 f131288f),GDS,103.0,0,4.4,37,4,3527.9,0.544,M5 straps at 2.7 um; IR drop 0.23%
