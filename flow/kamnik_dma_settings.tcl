# Layout settings of the top, by stage (boxes are {x1 y1 x2 y2} in um from the die's south-west corner)

# Floorplan
set die_area {0.0 0.0 588.0 292.0}
set site_name asap7sc7p5t
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set top_routing_layer M7

# Partitions
# Slot k+1 holds pseudo-channel k. A partition smaller than its slot keeps to the slot's corner at the
# channel and the centre column, so the channel and the strip beside the keep-out never widen.
set partition_master kamnik_channel
set partition_slots {
  {190.0 152.0 328.0 290.0}
  {450.0 152.0 588.0 290.0}
  {190.0 2.0 328.0 140.0}
  {450.0 2.0 588.0 140.0}
}
set channel {190.0 140.0 588.0 152.0}
set max_channel_width 12.0

# TSV keep-out: no cells and no routing on M1 to M5
set keep_out {328.0 0.0 444.0 140.0}
set keep_out_layers {M1 M2 M3 M4 M5}

# SRAMs
# Each has its pins on its west edge on M4, so it may only be R0 or MY. The descriptor SRAM faces
# east, towards the channel mouth where the queue hands its head to the engine. The error log faces
# west, into the centre region between the collector to its south and the wrapper to its north.
set region_west {0.0 0.0 190.0 292.0}
set region_centre {328.0 152.0 450.0 292.0}
set descriptor_ram_master fakeram_256x64
set descriptor_ram_place {150.0 110.0 MY}
set error_log_ram_master fakeregfile_32x46
# Its supply bars draw 3.4 mW at the drop analysis's node in its middle, so it sits under the
# middle of an M9 pair (VSS 387.66 um, VDD 390.26 um): 10 um away, its M6 runs dropped 3.1%.
set error_log_ram_place {385.96 205.0 R0}
# The top's cells route on M1 to M3 and the macros' pins sit on M4 and up, so a narrow halo serves
# and leaves the channel most of its rows.
set macro_halo {2.0 1.0}

# Pins
set pin_south_prefixes {dram_}
set pin_north_prefixes {simd_}
set pin_west_prefixes {host_ desc_ wsp_ clk wrck rst_n wrstn test_mode scan_}
set pin_vertical_layers {M5 M7}
# The west pins keep off M6, whose straps run out to the die edge every 2.7 um.
set pin_horizontal_layers {M4}
# The west pins take the middle of the west edge, round the channel's height.
set west_pins_span {80.0 212.0}
# M7 ports keep this far from the M9 straps' edges, under which via stacks close M7 over the partitions
set m7_strap_clearance 0.1

# Power grid
set rail_width 0.018
# M5 every 2.7 um, as in the partition: the M1 and M2 rails are 18 nm wide (about 46 ohm/um on M2),
# and at 5.4 um the port buffers packed along the die edges dropped 3.8% on VSS along their rails.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Over the top's SRAMs, whose supply bars run across on M4, M5 is dense so that their current need
# not run along one thin strap
set strap_m5_sram {width 0.312 spacing 0.288 pitch 1.2 offset 0.3}
# M8 runs between the M6 strap pairs (VSS at 0.369 um and VDD at 0.753 um, every 5.4 um), centred in
# each 4.7 um gap. An M8 strap nearer than about 1 um to an M6 strap leaves no via stack on it: with
# M8 at an unrelated pitch, two thirds of the crossings had none, and the edge rows none at all.
set strap_m8 {width 2.0 spacing 3.4 pitch 10.8 offset 3.405}
# Over a partition the same, between its pin pairs (flow/top_grid.tcl finds them in its LEF)
# The top's drop analysis feeds a partition at the middle of each of its M6 pins (x 259.578 um and
# 518.346 um for the two columns). A VSS and VDD pair of M9 straps straddles each middle, 1.3 um to
# either side, and the pairs repeat every tenth of the distance between the two columns.
set strap_m9 {width 1.6 spacing 1.0 pitch 25.877 offset 25.386}
# Above M6 the default via arrays break the cut spacing rules: V6 cuts stand 34 nm apart across the
# straps, where 45 nm are needed, and M8 to M9 arrays fail the wire checks.
set cut_pitch_m6_m9 {0.34 0.08}
set cut_pitch_m8_m9 0.114
# M7 is upright, and the deck allows its shapes at most 640 nm across. The M7 pad of a stack under a
# 1.6 um M9 strap took four columns of cuts (1.39 um), so the stacks keep to two.
set m6_m9_columns 2
# Supply bumps: both rails on every other M9 pair, 51.75 um apart across, each on its own strap and
# every 55 um upwards, the VSS rows half a pitch above the VDD rows
set bump_pitch 55.0
set bump_first_row 13.75
# The first strap of each rail that takes bumps (0 or 1), then every other one: the pairs over the
# partitions' middles are the tenth and twentieth, so the odd ones
set bump_strap_parity 1
# A bump lands on a pad of this width over its strap, in the layer above M9, which the kit does not
# draw; its current enters the strap along the pad, at points this far apart.
set bump_pad 16.0
set bump_pad_step 2.0

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_chain_ports {clk {8 9} wrck {10}}
set scan_band_height 5.4
set static_test_ports {scan_en test_mode}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
# Instances that are the first stage of a synchronizer, which no chain may end on.
set synchronizer_first_stages {*first_stage*}

# Placement
set place_density 0.62
# The top's cells cover under 2% of the die, so the placer's default stop at 10% overflow leaves some
# hundred cells over the partitions, where the legalizer then moves them far. It runs on to 2%.
set place_overflow 0.02
set port_buffer BUFx4_ASAP7_75t_L
# The issue loop: the engine's logic, held at the south end of the centre region
set issue_loop_instances {u_engine.*}
set issue_loop_region {328.0 152.0 450.0 212.0}

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The limit binds the top's registers and the partitions' register arrival (clk pin and view insertion)
# together. At 50 ps the two columns of partitions drifted 26 ps apart; at 25 they stay within 15 ps
# of the top's registers, well inside the 65 ps allowed across the levels.
set clock_max_skew 25
set cross_level_skew 65
set clock_max_slew 60
# SRAM clock pins on clk; the error log's read clock (rclk) is on wrck
set sram_clock_pins {fakeram_256x64 clk fakeregfile_32x46 wclk}
set sram_clock_buffer BUFx24_ASAP7_75t_L
# Buffer stages ahead of the top's register branches, so that the partitions' registers come earlier
# than the top's at both corners (about 13 ps a stage at FF, 21 at SS); see flow/top_clock_tree.tcl.
set top_register_delay_stages 2
# Partition clock pins: buffer stages until each partition's registers lie near the target, in ps
# from the top's registers at SS (a BUFx12 stage is about 21 ps there)
set partition_register_target -20
set partition_delay_step 21
set partition_delay_rounds 24

# Timing repair
set setup_margin 10
set hold_margin 8
# Hold repair may use the kit's delay cells, which the platform bars with its other small sizes.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30
# The flat timing of the whole block counts the port budgets from the mean clock arrival of all its
# registers, the partitions' included, which lies 10 to 14 ps earlier at FF than the top's alone: at
# a margin of 3 ps the descriptor inputs missed hold flat by up to 6.4 ps, and at 12 ps by 1.6 ps.
set route_hold_margin 16

# Routing
set clock_layers M4-M7
# No reserve on the global routing grid. The top's cells cover under 2% of the die, and the crowded
# gcells are wires only: in the channel and under the M9 straps. With 0.25, as in the partition, the
# router left 4,091 tracks of overflow, and with 0.1 still 426 (before the M7 ports shared their
# tracks), all on edges that had free tracks.
set routing_adjustment 0.0
set congestion_iterations 100
# The global router's sideways steps over a partition (see flow/top_global_route.tcl) that detailed
# routing may take over; it must then end clean
set max_partition_steps 8
# Detailed routing starts only from a global route that is close to timing.
set route_setup_floor -25
set route_hold_floor -10
set route_rounds 3
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Reports
set report_path_count 20
