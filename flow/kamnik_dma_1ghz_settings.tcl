# Layout settings of the top, 1 GHz grade: the base's, then what differs (doc/grade_1ghz.rst).
# The scripts, the outline, the pins and their order are the base's.

source flow/kamnik_dma_settings.tcl

# Placement
# The issue loop's registers, as in the base, but for the host mode acknowledge: its output budget
# leaves 280 ps at 1.0 ns, and from the centre region to the west edge (about 330 um) it took 396 ps
# as placed. Left out of the region, it sits by its port, and its input cone keeps the full cycle.
set issue_loop_instances {
  u_engine.cmd_* u_engine.g_group* u_engine.issued_* u_engine.u_booking.* u_engine.u_read_queue.*
  u_engine.u_result_queue.* u_engine.u_scheduler.* u_engine.u_slots.* u_engine.u_timers.*
  u_engine.u_host.mode* u_engine.u_host.elapsed* u_engine.u_host.after_reset*
}

# The SIMD handshake inputs of the lower row cross the upper row on M7 unbuffered, about 150 um from
# the north edge. From the kit's BUFx4, the partition pin saw a 246 ps slew and the handshake missed
# by 83 ps after the clock tree; a BUFx12f (SLVT) at the port took 36 ps of it (doc/grade_1ghz.rst).
set strong_port_buffer {BUFx12f_ASAP7_75t_SL {simd_op_ready_* simd_res_valid_*}}
