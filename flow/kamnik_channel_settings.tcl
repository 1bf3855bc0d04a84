# Layout settings of the pseudo-channel partition, by stage

# Floorplan
set core_utilization 0.52
set core_aspect 1.0
set core_margin 1.08
set site_name asap7sc7p5t
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M6
set top_routing_layer M6

# Staging SRAMs
set staging_ram_master fakeram7_64x256
set west_strip 8.0
set macro_halo {3.0 2.0}
# Share of the height left beside the SRAM columns that goes to the south band, which holds
# the decoder and encoder and is the larger of the two.
set south_band_share 0.6

# Pins
set pin_south_prefixes {dram_}
set pin_north_prefixes {simd_}
set pin_vertical_layers {M5}
set pin_horizontal_layers {M4 M6}
# The west pins take the northern part of the west edge, from this share of its height up.
set west_pins_from 0.55

# Power grid
set rail_width 0.018
# M5 straps every 2.7 um: the M1 and M2 rails are 18 nm wide (about 46 ohm/um), so the clock root,
# which draws the most of any cell, dropped 0.68% at 5.4 um from the nearest strap.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
# The M6 straps are the partition's supply pins, and the top reaches each through one via stack under
# each of its M9 straps. At 0.288 um a stack took two rows of cuts and about 3 ohm, which alone
# dropped 1.3% at the top; 0.576 um takes twice the cuts.
set strap_m6 {width 0.576 spacing 0.096 pitch 5.4 offset 0.513}

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_chains 2
set scan_band_height 5.4
set static_test_ports {scan_en test_mode}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
# Instances that are the first stage of a synchronizer, which no chain may end on.
set synchronizer_first_stages {*first_stage*}

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Of the 35 ps of skew allowed inside the partition, 5 ps are kept for routing.
set clock_max_skew 30
set clock_max_slew 60
set sram_clock_pin clk
# The SRAM's leaf drives one 25 fF pin at the macro's edge; the largest buffer brings it closest to
# the flip-flops' leaves.
set sram_clock_buffer BUFx24_ASAP7_75t_L

# Timing repair
set setup_margin 10
# Flat timing across the hierarchy reads hold inside a block a few ps worse than the block alone.
set hold_margin 8
# Every input port and SRAM input needs hold delay: the inputs' 0 ps at the mean clock arrival leaves
# them the clock's derates, uncertainty and hold time to cover, and the SRAMs want 50 ps of hold.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30
# On the routes only the ends that miss this smaller margin are padded again. Padding every end up to
# the full margin took about 1,000 buffers more at the global route.
set route_hold_margin 3

# Routing
set clock_layers M4-M6
set routing_adjustment 0.25
set congestion_iterations 100
# Detailed routing starts only from a global route that is close to timing.
set route_setup_floor -25
set route_hold_floor -10
set route_rounds 3
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Reports
set report_path_count 20
