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
channel_route_7,kamnik_channel,ebfb5a2 (rtl as 297ccce),GDS,123.0,0,5.0,0,0,3559.9,0.546,signoff: all pass but record (figures moved); M6 supply pins 0.576 um
channel_route_8,kamnik_channel,130f538 (rtl as 297ccce),GDS,120.3,0,3.6,0,0,3587.5,0.548,signoff PASS; DRAM and SIMD outputs loaded with 60 fF
top_route_4,kamnik_dma,ebfb5a2 (rtl e49cac2),GDS,74.7,0,3.8,0,0,2022.0,0.453,grid for the partitions' current; signoff --only ir electrical slack: IR 3.10% VDD and 2.91% VSS at the error log; one far-row pin at 342.7 ps slew
top_route_5,kamnik_dma,130f538 (rtl e49cac2),GDS,104.0,0,3.5,0,0,2047.7,0.453,on partition route 8; 2 steps over a partition let through; not signed off
top_route_6,kamnik_dma,8beb064 (rtl e49cac2),GDS,109.0,0,3.3,0,0,2106.7,0.453,error log SRAM under an M9 pair; flat timing: hold -6.4 ps at FF on desc_data inputs
top_route_7,kamnik_dma,07bee1c (rtl e49cac2),GDS,30.6,0,10.5,0,0,2124.4,0.453,signoff: 27 pass; ir fails (VDD 1.91% at the error log SRAM; VSS 3.78% at the south edge); own checks pass but ir-sum
top_route_8,kamnik_dma,24f2884 without the row change (rtl e49cac2),GDS,67.3,0,12.0,0,0,2030.1,0.453,M5 every 2.7 um and dense M5 over the SRAMs; estimate VSS 2.94% VDD 1.21%; not signed off
top_route_9,kamnik_dma,24f2884 (rtl e49cac2),GDS,121.3,0,12.0,0,0,,0.453,port buffers off one outermost row object; estimate VSS 1.87% VDD 1.21%; whole sign-off stopped after 12 minutes; cell area not read
top_route_10,kamnik_dma,5ed4325 (rtl e49cac2),GDS,96.3,0,12.0,0,0,2060.9,0.453,port buffers off every outermost row; signoff: 28 pass (setup 112.7 ps hold 9.9 ps IR VDD 1.22% VSS 1.20%); ir fails only on two stale pending rows; ir-sum 1.44%/1.42% passes
top_route_10,kamnik_dma,75b8b15 (rtl e49cac2),GDS,96.3,0,12.0,0,0,2060.9,0.453,second whole run with pending empty: SIGNOFF PASS (29 pass; setup 112.7 ps hold 9.9 ps IR VDD 1.22% VSS 1.20%); own checks pass
top_route_10,kamnik_dma,4fea850 (rtl e49cac2),GDS,96.3,0,12.0,0,0,2060.9,0.453,whole runs of both levels with the new mutant tests: SIGNOFF PASS; partition survivors 7 -> 2
top_route_10,kamnik_dma,6278b3c (rtl e49cac2),GDS,96.3,0,12.0,0,0,2060.9,0.453,GDS without time stamps and the counterexample cases: both levels SIGNOFF PASS; own checks pass
top_route_11,kamnik_dma,7acac73 (rtl 09d82a3),GDS,62.7,0,12.0,0,0,2182.3,0.453,complete result rows pass waiting reads; partition run PASS; flat hold -1.6 ps at FF on desc_data[34]; top sign-off fails hold FF by 1.0 ps on that path and was stopped after 25 checks
top_route_12,kamnik_dma,0629bec + hold margin 16 ps (rtl 09d82a3),GDS,62.3,0,16.0,0,0,2222.4,0.454,hold repaired after routing with 16 ps: SIGNOFF PASS (29 pass; setup 85.5 ps hold 4.8 ps IR VDD 1.22% VSS 1.19%); own checks pass (flat hold 2.5 ps)
channel_route_8,kamnik_channel,4e522c6 (rtl 09d82a3),GDS,120.3,0,3.6,0,0,3587.5,0.548,whole run with the model-compared streams and log and the log-filling case: SIGNOFF PASS (27 pass); survivors 11 and 106 as before
top_route_12,kamnik_dma,4e522c6 (rtl 09d82a3),GDS,62.3,0,16.0,0,0,2222.4,0.454,partition views with their corners' nominal conditions (top rebuilt to the same DEF and GDS) and the new cases: SIGNOFF PASS (29 pass; setup 85.5 ps hold 4.8 ps IR VDD 1.22% VSS 1.19%); survivors 8 23 96 as before
channel_route_8,kamnik_channel,9defb1f (rtl 09d82a3),GDS,120.3,0,3.6,0,0,3587.5,0.548,whole run with the model's operand data compared beat by beat: SIGNOFF PASS (27 pass); survivors 11 and 106 as before
top_route_12,kamnik_dma,9defb1f (rtl 09d82a3),GDS,62.3,0,16.0,0,0,2222.4,0.454,whole run with the model's operand data compared beat by beat: SIGNOFF PASS (29 pass; setup 85.5 ps hold 4.8 ps IR VDD 1.22% VSS 1.19%); survivors 8 23 96 as before
channel_route_8,kamnik_channel,214c246 (rtl 09d82a3),GDS,120.3,0,3.6,0,0,3587.5,0.548,make signoff from a clean clone at netlist freeze: SIGNOFF PASS (28 pass; die_area 18635.5 um2 within the goal); final timing stage equals sign-off; DEF and GDS equal route 8's
top_route_12,kamnik_dma,214c246 (rtl 09d82a3),GDS,85.5,0,4.8,0,0,2222.4,0.454,make signoff from a clean clone at netlist freeze (second attempt; the first top run was killed out of memory): SIGNOFF PASS (29 pass; die_area 171696 um2 within the goal); own checks pass; DEF and GDS equal route 12's
top_eco_1,kamnik_dma_eco,684871e (base 83f6269 and eco/exclusion_rtl.patch),GDS,83.8,0,4.5,0,0,2229.1,0.454,ECO on route 12: 67 cells added and none moved; SIGNOFF PASS (30 pass; setup 83.8 ps hold 4.5 ps IR VDD 1.22% VSS 1.19%); own checks pass; loop per partition within 4.2 ps of the base
release_1,kamnik_channel,0f907f1 (rtl 09d82a3),GDS,120.3,0,3.6,0,0,3587.5,0.548,release 1.0: make signoff --release from a clean clone on a new machine: SIGNOFF PASS (29 pass with lock); DEF and GDS equal the working tree's
release_1,kamnik_dma,0f907f1 (rtl 09d82a3),GDS,85.5,0,4.8,0,0,2222.4,0.454,release 1.0: SIGNOFF PASS at the release bars (30 pass with lock; IR VDD 1.22% VSS 1.19%; mutants 26 of 30 at the bar); own checks pass; DEF and GDS equal the working tree's
release_1,kamnik_dma_eco,0f907f1 (base 83f6269 and eco/exclusion_rtl.patch),GDS,83.8,0,4.5,0,0,2229.1,0.454,release 1.0: SIGNOFF PASS at the release bars (31 pass with lock and frozen; 67 added 0 moved; IR VDD 1.22% VSS 1.19%); own checks pass; DEF and GDS equal the working tree's
grade_1ghz_1,kamnik_channel_1ghz,c07166e (rtl 09d82a3),GDS,25.7,0,5.1,0,0,,,1 GHz grade route 1: sign-off 27 pass; electrical (SE slew 329 ps) and record fail; core three sites wider than the base's
grade_1ghz_1,kamnik_dma_1ghz,c07166e (rtl 09d82a3),GDS,5.5,0,11.8,0,0,,,1 GHz grade route 1: flat +8.0/+3.1 ps; loop +39.9 ps (pc2); drop VDD 1.50% VSS 1.55% (ir fails)
grade_1ghz_2,kamnik_dma_1ghz,a351a20 (rtl 09d82a3),GDS,-2.7,-5.0,13.6,0,0,2215.2,0.454,route 2: descriptor inputs behind 186 ps of hold delay cells
grade_1ghz_3,kamnik_dma_1ghz,a351a20 (rtl 09d82a3),GDS,-12.0,-92.2,8.6,0,0,,,route 3: simd_op_ready_pc0 behind an HB3; drop VDD 1.36% VSS 1.45%
grade_1ghz_4,kamnik_dma_1ghz,a351a20 (rtl 09d82a3),GDS,-3.8,-23.2,9.8,0,0,2196.3,0.454,route 4: descriptor inputs; pins moved from the base's; flat +8.2/+8.2 ps
grade_1ghz_5,kamnik_channel_1ghz,f5255ec (rtl 09d82a3),GDS,26.8,0,7.4,0,0,,,route 5: the base's pins; sign-off fails electrical only (SE slew 386 ps)
grade_1ghz_5,kamnik_dma_1ghz,f5255ec (rtl 09d82a3),GDS,22.7,0,9.0,0,0,,,route 5: the base's pins and pin order; shift hold at FF +7.8 ps
grade_1ghz_6,kamnik_channel_1ghz,ca8e94e (rtl 09d82a3),GDS,24.6,0,7.3,0,0,3680.9,0.553,route 6: SIGNOFF PASS (28 checks); drop 0.29%; the base's outline and pins
grade_1ghz_6,kamnik_dma_1ghz,ca8e94e (rtl 09d82a3),GDS,37.2,0,-2.5,0,0,2161.7,0.453,route 6: hold at FF in sign-off +0.9 ps both modes (final timing stage -2.5 ps in shift); sign-off run stopped after 19 checks (18 pass, slack fails only on a stale pending row); flat +35.3/+8.1 ps; loop +126.0 ps
channel_route_9,kamnik_channel,1532529 (rtl 85548d0),GDS,123.8,0,4.9,0,0,3595.8,0.548,port-handshake mend laid out with the released scripts: SIGNOFF PASS (28 pass; setup 123.8 ps hold 4.9 ps IR 0.23%/0.25%)
top_route_13,kamnik_dma,1532529 (rtl 85548d0),GDS,102.1,0,13.5,0,0,2271.7,0.454,port-handshake mend laid out with the released scripts: SIGNOFF PASS (29 pass; setup 102.1 ps hold 13.5 ps IR VDD 1.22% VSS 1.18%); own checks pass (flat +102.3/+6.8 ps; loop +316.0/+273.8 ps)
top_eco_2,kamnik_dma_eco,1532529 (base route 13 and eco/exclusion_rtl.patch),GDS,100.4,0,13.5,0,0,2278.1,0.454,released ECO script on route 13: 64 cells added; SIGNOFF FAIL on electrical only (two taps on hold buffers: 798 ps slew and 41 fF); own checks pass
top_eco_3,kamnik_dma_eco,c76b729 (base route 13 and eco/exclusion_rtl.patch),GDS,100.0,0,13.2,0,0,2281.2,0.454,each tap through a BUFx4 beside its driver: 95 cells added and none moved; SIGNOFF PASS (30 pass; setup 100.0 ps hold 13.2 ps IR VDD 1.22% VSS 1.18%); own checks pass
