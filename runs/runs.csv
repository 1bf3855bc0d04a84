run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,cell_area_um2,utilization,note
channel_placement_1,kamnik_channel,6bdff65 (rtl/channel untracked),detailed placement,105.2,0,,,,3282.9,0.528,placed estimate at SS with ideal clocks
channel_cts_0,kamnik_channel,6bdff65 (rtl/channel untracked),clock tree,67.8,0,-29.8,,,3616.4,0.551,SRAMs on flip-flop leaves; hold repair stopped at the buffer cap
channel_route_1,kamnik_channel,6bdff65 (rtl/channel untracked),GDS,96.9,0,6.7,12,4,3607.8,0.550,signoff slack and clocks; 4916 hold buffers
channel_route_2,kamnik_channel,78876ee (rtl sha256 392f63b9),GDS,89.2,0,4.5,18,4,3551.0,0.545,signoff slack and clocks; whole run failed on net names
channel_route_3,kamnik_channel,f579f4b (rtl sha256 f131288f),GDS,93.5,0,4.1,20,4,3544.6,0.545,whole run: IR drop 0.68% over 0.5%
channel_route_4,kamnik_channel,f579f4b (rtl sha256 f131288f),GDS,103.0,0,4.4,37,4,3527.9,0.544,M5 straps at 2.7 um; IR drop 0.23%
top_route_1a,kamnik_dma,working tree (rtl sha256 b6c542eb),global route,,,,2276,,,,M7 ports pushed east and sharing columns; reserve 0.25; stopped on overflow
top_route_1b,kamnik_dma,working tree (rtl sha256 b6c542eb),global route,33.9,0,-14.0,2507,,,,south and north M7 ports on separate parities; reserve 0.25; stopped on overflow
top_route_1c,kamnik_dma,working tree (rtl sha256 b6c542eb),global route,34.4,0,-14.2,426,,,,reserve 0.1; stopped on overflow
top_route_1d,kamnik_dma,working tree (rtl sha256 b6c542eb),detailed route,53.2,0,-9.2,0,8,1519.4,0.450,shared M7 tracks off the M9 straps; reserve 0; west M6 pins on the M6 straps
top_route_1,kamnik_dma,working tree (rtl sha256 b6c542eb),GDS,112.8,0,-22.1,0,0,1525.9,0.450,west pins on M4; signoff so1: hold and slew fail
top_route_2,kamnik_dma,working tree (rtl sha256 b6c542eb),GDS,50.9,0,3.1,0,0,1514.9,0.450,two buffer stages ahead of the top's register branch
channel_route_5,kamnik_channel,f3d456f + SRAM gap (rtl as 297ccce),GDS,92.0,0,3.8,,0,3594.4,0.548,flow figures only: upper SRAMs one 2.16 um step clear of the lower ones; router violations 4 -> 0; built in build/channel_gap; whole sign-off not yet rerun
channel_route_6,kamnik_channel,2dd4d92 (rtl as 297ccce),GDS,118.2,0,4.4,0,0,3583.2,0.547,signoff PASS; DRAM and SIMD outputs loaded with 50 fF
