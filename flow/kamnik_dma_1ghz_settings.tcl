# Layout settings of the top, 1 GHz grade: the base's, then what differs (doc/grade_1ghz.rst).
# The scripts, the outline, the pins and their order are the base's.

source flow/kamnik_dma_settings.tcl

# SRAMs
# The error log goes under the M9 pair east of the base's (VSS 413.54 um, VDD 416.14 um), which carries
# bumps of both rails. At 1.25 times the base's power its VDD node would drop about 1.5% under the
# base's pair, which has none, with the nearest bumps 26 um to either side.
set error_log_ram_place {411.84 205.0 R0}

# Pins
# Release 1.0's pins and pin order, so that the grade is a drop-in for a die laid out to release 1.0
set fixed_pins flow/kamnik_dma_pins.txt

# Scan
# As in the partition, 16 loads a buffer on the scan_en and test_mode trees: at 24 the partition's
# clock gates saw 329 ps of slew at their SE pins in sign-off, over the 320 ps limit.
set scan_enable_fanout 16

# Placement
# The issue loop's registers, as in the base, but for the host mode acknowledge: its output budget
# leaves 280 ps at 1.0 ns, and from the centre region to the west edge (about 330 um) it took 396 ps
# as placed. Left out of the region, it sits by its port, and its input cone keeps the full cycle.
set issue_loop_instances {
  u_engine.cmd_* u_engine.g_group* u_engine.issued_* u_engine.u_booking.* u_engine.u_read_queue.*
  u_engine.u_result_queue.* u_engine.u_scheduler.* u_engine.u_slots.* u_engine.u_timers.*
  u_engine.u_host.mode* u_engine.u_host.elapsed* u_engine.u_host.after_reset*
}

# The port buffers of the south edge spread over its rows instead of filling the nearest ones: packed,
# they drew the top's worst VSS drop on route 1, 10.8 mV (1.55%) on the rail 1.62 um from the south
# edge under slot 4, where the rail at the edge itself dropped 8.4 mV. With the north edge spread too,
# a SIMD output of pc0 took eight repeaters on the global routes and missed by 31.7 ps, so the north
# edge stays packed.
set edge_spread {south 2.0}

# The SIMD handshake inputs of the lower row cross the upper row on M7 unbuffered, about 150 um from
# the north edge. From the kit's BUFx4 the handshake of pc3 missed by 42.8 ps on the global routes;
# a BUFx12f (SLVT) at the port takes about 35 ps of buffer and wire off it (doc/grade_1ghz.rst).
set strong_port_buffer {BUFx12f_ASAP7_75t_SL {simd_op_ready_* simd_res_valid_*}}

# Clock tree
# The partitions' registers level with the top's, not 20 ps ahead: the handshake inputs of the lower
# row need the time. The partitions' DRAM and SIMD inputs held at FF by 19 ps or more on the first
# route with 20 ps, and the hold repair pads any that miss.
set partition_register_target 0

# Timing repair
# The router's own extraction read setup 11 to 29 ps better than the final timing stage on the
# grade's first routes, so repair before detailed routing aims 25 ps above zero.
set setup_margin 25
# The base pads the routes to 16 ps of hold because the flat check's mean clock arrival, the
# partitions' registers included, lay 10 to 14 ps before the top's own at FF. With the partitions
# level with the top's registers that offset shrinks. Every ps of hold delay at FF costs about 1.8 ps
# at SS, and the coarse delay cells overshot: route 2 missed setup on the descriptor inputs by 2.7 ps
# behind 186 ps of them, and route 3 on simd_op_ready_pc0 by 12.0 ps behind an HB3 and a BUFx2
# (89 ps). The grade pads to 10 ps with the two smallest delay cells.
set route_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
