Top, first route
================

This run took ``kamnik_dma`` from synthesis to a routed, filled and merged GDS
(``make top-final``) on the partition's final views: ``build/channel/views/kamnik_channel.lef``
and the SS and FF Liberty views, written from the partition's routed database, and its GDS
``build/channel/12_final.gds``. The early abstract stays selectable with
``PARTITION_VIEWS=abstract``. All stages ran on 3 or 4 threads. Timing below is the
stage report on extracted wires (``12_final.txt``), both modes at SS and FF, unless a
sign-off run is named.

Routed result
-------------

=================================  ==================  ==================
figure                             route 1             route 2
=================================  ==================  ==================
setup, func SS                     +112.8 ps           +50.9 ps
hold, func FF                      -22.1 ps            +3.1 ps
hold TNS, func FF                  -18,906.6 ps        0
global route overflow              0                   0
router markers after fill          0                   0
cells (no taps or fill)            10,577              10,651
cell area                          1,525.9 um2         1,514.9 um2
utilization (cells, taps, macros)  45.0%               45.0%
partition registers vs top's, SS   +10.5 to +13.5 ps   -29.9 to -32.9 ps
partition registers vs top's, FF   +10.2 to +12.4 ps   -13.5 to -15.7 ps
=================================  ==================  ==================

Route 2 was then the layout in ``build/top_layout``. Each stage from the clock tree on took
12 to 30 s and up to 2.3 GB; the GDS merge about 1.5 minutes.

Partition views
---------------

The partition's M6 pins (37 signal pins on its west edge) lie on its own M6 tracks, 16 nm
above a multiple of 64 nm from its corner. The floorplan steps a partition by 2.16 um,
which is no multiple of 64 nm, and at 151.2 um and 4.32 um the pins fell 32 nm off the
top's M6 tracks, half a pitch. The floorplan now moves the top's M6 grid to the partitions'
phase (0.048 um) and stops if the four partitions disagree.

The far row's outputs still miss the 320 ps slew limit on their unbuffered M7 wires. The
extracted wires carry 31 to 44 fF, and with the 6 fF port about 50 fF, twice the 25 fF
first estimated::

   u_channel2/simd_op_data[198]  slew 376.2 ps, wire 38.5 fF, total 50.5 fF   (route 1)

Sign-off counted 25 such pins on route 1, the worst 395.8 ps. Route 2 left 8 in the stage
report, the worst ``u_channel3/simd_op_data[170]`` at 355.4 ps. The partition constraint
that should change is the output load: ``set_load 6 [all_outputs]`` in
``constraints/kamnik_channel_func.sdc`` (and the shift SDC) should give the ``dram_*`` and
``simd_*`` outputs about 50 fF, so that the partition sizes their drivers for the crossing.

Cause and fix
-------------

The first global routes overflowed in the channel between the rows, above slots 1 and 3
(around x 280 to 300 um, y 139 to 150 um). Each DRAM bus of the upper row and SIMD bus of
the lower row crosses the channel on M7, in the same x range, and the port placement had
put both on the same columns, pushed up to 18 um east of their pins. Over the partitions
M7 is the only free layer, so those wires could only part in the channel. Columns under the
M9 straps were also short of M7 tracks, where the M6 to M9 via stacks stand over the
partitions.

The pin stage now gives the crossing ports of both edges one shared set of M7 tracks, keeps
them off the M9 straps, and centres each group on its pins (at most 13.9 um away). The
routing reserve went to 0, since the crowded gcells hold wires only. The tightest area is
the router's own estimate of what detailed routing can fill there:

=================================  ==========================  =============
global route                       overflow                    tightest area
=================================  ==========================  =============
old pins, reserve 0.25             4,091 tracks, 2,276 edges   136%
separate parities, reserve 0.25    3,581 tracks, 2,507 edges   129%
separate parities, reserve 0.1     426 tracks                  129%
shared M7 tracks off the straps    0                           121%
=================================  ==========================  =============

The first detailed route then left 8 markers, all at x = 0 on M6, where west pins met the
M6 straps that run out to the die edge. The west pins moved to M4, and the route came out
clean.

Route 1 balanced the partitions' register arrival (the clk pin plus the view's insertion
delay) to within 13.5 ps of the top's registers, but 1,090 DRAM and SIMD inputs of the
partitions missed hold at FF by up to 22 ps. Those nets run straight from the port over
the partitions and take no buffer, and the partition times them from 0 ps at its own
register arrival. Route 2 puts two BUFx12 stages at the root of the top's register branch
(``top_register_delay_stages``), so the partitions' registers come 14 to 33 ps before the
top's, within the 65 ps allowed, and hold is met.

Sign-off
--------

``signoff run signoff/kamnik_dma.toml --only slack,electrical,clocks,sdc,constrained``
ran on route 1 (in ``build/topback/so1``, a folder that was not kept)::

   FAIL  electrical   10 of 13 items passed
   fail slew/func/SS: 25 pins over; worst u_channel2/simd_op_data[198] 0.3958 ns (at most 0.32)
   fail port_buffers: 4489 ports meet logic with no buffer or pad between
   FAIL  slack        30 of 36 items passed
   fail hold/func/FF: -0.024004 ns, simd_res_data_pc0[162] to u_channel0/simd_res_data[162];
        1090 of 6299 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.25 setup_slack_ns=0.091145 hold_slack_ns=-0.024004

The run took 28 minutes on up to 4 threads, most of it in the clock and constraint audits,
each on one thread.

The same checks on route 2 (``build/topback/so2``, not kept) passed slack, 36 of 36 items, and left
electrical with the same two failures::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   10 of 13 items passed
   fail slew/func/SS: 21 pins over; worst u_channel3/simd_op_data[170] 0.3753 ns (at most 0.32)
   fail port_buffers: 4489 ports meet logic with no buffer or pad between
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.25 setup_slack_ns=0.065919 hold_slack_ns=0.003917

Both electrical failures then stood in ``signoff/pending``. The DEF and netlist then in
``build/top_layout`` were the ones that run read (same SHA-256).

The port buffer check fails on every DRAM and SIMD port (4,488), whose straight nets the
floorplan leaves unbuffered by design. Buffers would fit in the rows between the die edge and
the partitions (about 3.3 um, 12 rows), but that is a change to the floorplan, not made here.
The 4,489th port is ``wrstn``: the port buffering of the placement stage left it out, and it
reaches ``u_reset.u_wrck_sync.first_stage`` directly. A buffer inserted on it at that stage
would mend it; that was found after the last route and is not done.

Floorplan check
---------------

``make top-check`` passed on route 2's placed DEF. On the routed DEF,
``scripts/check_top_floorplan.py`` reports 14,617 shapes below M6 in the keep-out, but
they are its own misreading of the router's patches (``( x y ) RECT ( dx1 dy1 dx2 dy2 )``):
it takes the offsets in brackets for the next point of the wire, and draws a wire from the
patch back to the origin. With that group skipped, in a scratch copy outside the repository,
the routed DEF passed, 0 of 1,142,348 shapes below M6 inside the keep-out. The script
itself is unchanged.

Stage checks
------------

Three checks of the new stages were seen to stop a stage on a bad input, each in a scratch
run under ``build/topback/fail_test`` (not kept): the clock tree stage with the cross-level limit set to
10 ps (``partition registers lie 55.1 ps from the top's``), the global route with a reserve
of 0.6 (21,487 congested gcell edges), and the detailed route given an overflow count of 3.

Not run or not checked
----------------------

No whole sign-off run was made, so function, layout, routing, DRC, LVS, power and IR
drop of the top are not judged yet. The crossings entries in the configuration were
written from the RTL and have not run. The GDS merge was not compared with the DEF beyond
the merge script's own checks.
