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
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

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

# Reports
set report_path_count 20
