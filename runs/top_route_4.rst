Top, routes 4 to 10: a power grid for the partitions' current
=============================================================

Route 3 met timing and routed clean, and its sign-off failed on the static
drop: 9.2% on VDD and 8.2% on VSS, against the top's 1.5%. Route 4 is built
on the partition's route 7 (``runs/channel_route_1.rst``), whose M6 supply
pins are twice as wide, with ``make top-final`` on 8 threads (commit ebfb5a2,
RTL of e49cac2, which lengthens the recovery after core reset). Timing below
is the stage report on extracted wires unless a sign-off run is named.

.. image:: images/top_route_10_grid.png
   :width: 800
   :alt: the top's grid: M9 pairs over the middle of each partition column, M8 across between the M6 pairs

The picture is route 10's ``build/top_layout/12_final_grid.png`` (the same grid), drawn by
``flow/top_images.tcl`` and scaled with ImageMagick.

Cause
-----

The drop analysis feeds each partition at the middle of each of its M6 pins,
25 points a rail for each partition, on one line, x = 259.578 um for the west column and
518.346 um for the east one. Three things stood between those points and the
bumps:

* **The M6 run to the middle.** The nearest M9 strap of each rail was up to
  20 um from that line, and the west partitions drew their current over 19.8
  um of a 0.288 um pin (about 26 ohm at 1.5 mA a pin). The west partitions
  read 6.2 and 6.5%, the east ones, 3.6 um from a strap, 3.5 and 3.3%.
* **Via stacks left out.** pdngen draws no M6 to M9 stack within about 1 um
  of an M8 strap, of either net, and the M8 straps at 11.8 um had no relation
  to the 5.4 um M6 pattern. Two thirds of the crossings in the top had no
  stack, and the single M6 pair along each die edge had none at all, so the
  port buffers there drew their current along 0.288 um of M6 from the centre
  column: 9.2% at ``port_buffer2412`` (564.3, 0.27).
* **The stacks themselves.** At 1.5 to 2.9 mA each, a stack of two columns of
  cuts on a 0.288 um pin (about 3.1 ohm) dropped 1.3% alone.

Fix
---

* M9 in VSS and VDD pairs, 1.6 um straps 1.0 um apart, every 25.877 um, with a
  pair straddling each partition column's middle 1.3 um to either side.
* M8 2.0 um wide, centred in the 4.7 um gaps between the M6 pairs, in the
  top's grid and in the partition's grid (its offset taken from the
  partition's LEF), so that every crossing keeps its stack.
* The partition's M6 straps 0.576 um wide, which gives each stack 14 cuts on
  V7 where it had 8.
* Each bump on every other strap of its own rail, the partition-middle pairs
  included, as a 16 um pad: the sign-off sources are points 2 um apart along
  the strap under the pad (1,056 points for 121 bumps).

Each step was judged before the next on the grid stage's database with
OpenROAD's ``analyze_power_grid``, with the partitions and SRAMs at their
power and the top's cells left out. That script stayed outside the flow and
was not kept, so the estimates in the table below cannot be reproduced from
the repository. On route 3's grid it read the same figures as sign-off (6.2,
3.5, 6.5 and 3.3% at the partitions, against sign-off's 6.20, 3.47, 6.49 and
3.30%). The grid's figures of record are sign-off's drop analyses of each
route, which ``make signoff`` reproduces.

==================================================  ========  ========
grid (estimate, worst partition)                    VDD       VSS
==================================================  ========  ========
route 3                                             6.47%     --
+ 16 um pads                                        5.58%     --
+ M9 pairs at the partitions' middles               1.63%     --
+ M8 between the M6 pairs (top only)                1.64%     1.75%
+ M8 over the partitions too                        1.49%     1.67%
+ partition pins 0.576 um (route 4)                 1.00%     1.18%
==================================================  ========  ========

Two ideas were dropped. M8 over the partitions at the old pitch took the
stacks away (8.8% and 9.5%). Cuts split one by one (``-split_cuts``) under a
2.4 um M9 gained 0.07% and left M7 pads of 32 nm, under the layer's minimum
width. A second set of M9 straps beside the pairs was not drawn by pdngen,
which keeps one set of straps a layer in a grid.

Result
------

==================================  ==================  ==================
figure                              route 3             route 4
==================================  ==================  ==================
setup, func SS                      +87.9 ps            +74.7 ps
hold, func FF                       +3.2 ps             +3.8 ps
global route overflow               0, 2 steps over a   0, no steps
                                    partition
router violations                   0                   0
cells (no taps or fill)             16,349 (rebuilt)    15,842
M6 to M9 stacks in the top's area   119 a rail (west)   350 a rail (west)
==================================  ==================  ==================

Sign-off on route 4
-------------------

``signoff run --only ir,electrical,slack`` on route 4 (37 minutes for the two
drop analyses) put the partitions at 0.94 to 0.98% (VDD) and 0.95 to 1.16%
(VSS), as estimated, and found two new misses::

   fail drop/VDD: 3.1047 % (at most 1.5), 21.7 mV at u_log.u_ram.u_macro (403.072, 213.744)
   fail drop/VSS: 2.9124 % (at most 1.5), 20.4 mV at u_log.u_ram.u_macro (403.072, 212.976)
   fail slew/func/SS: 1 pins over; worst port_buffer1168/A 0.3427 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.083624 hold_slack_ns=0.002869

* The error log SRAM draws 3.4 mW (its Liberty's power and the 1 mW that the
  specification assumes), and it sat 10 um from the nearest M9 pair, so its
  current ran through 0.288 um M6 straps. Route 6 places it 14 um west, with
  its middle between the straps of a pair.
* ``port_net1168`` runs from ``u_channel0``'s ``dram_wdata[243]`` across
  ``u_channel2`` to the south edge, 46 fF over 150 um of M7, and its far end
  was slower than the partition's lumped 50 fF load allowed for. Route 5 is
  built on the partition's route 8, whose DRAM and SIMD outputs are sized for
  60 fF.

Route 7: hold margin for the flat timing
----------------------------------------

``make flat-timing`` on route 6 (partition route 8) failed hold at FF on four
descriptor inputs, worst ``desc_data[12]`` into ``u_queue.ingress_data[12]``
at -6.4 ps, while the top alone read +3.3 ps. The flat session counts the port
budgets from the mean clock arrival of all the block's registers, most of them
in the partitions, which lies about 10 ps earlier at FF than the top's own
registers. Route 7 repairs hold after global routing with a 12 ps margin in
place of 3 ps (commit 07bee1c). Hold at FF rose to +12.0 ps and setup at SS
fell to +23.4 ps, on the same inputs, whose 680 ps budget leaves them 570 ps.

==================================  ==========  ==========  ==========  ==========
figure (stage report)               route 4     route 5     route 6     route 7
==================================  ==========  ==========  ==========  ==========
setup, func SS                      +74.7 ps    +104.0 ps   +109.0 ps   +23.4 ps
hold, func FF                       +3.8 ps     +3.5 ps     +3.3 ps     +12.0 ps
hold buffers                        1,033       1,331       1,755       2,059
steps over a partition              0           2           0           0
router violations                   0           0           0           0
cell area                           2,022.0     2,047.7     2,106.7     2,124.4
==================================  ==========  ==========  ==========  ==========

Sign-off on route 7
-------------------

The whole run on route 7 (``signoff run signoff/kamnik_dma.toml --record``,
70 minutes on 10 threads) passed 27 checks and failed two::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row kamnik_dma:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row kamnik_dma:electrical:port_buffers: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.9123 % (at most 1.5), 13.4 mV at u_log.u_ram.u_macro (388.816, 213.744)
           fail drop/VSS: 3.7819 % (at most 1.5), 26.5 mV at port_buffer645 (266.301, 0)
   figures: setup_slack_ns=0.030646 hold_slack_ns=0.010528 power_mw=151.76 cell_area_um2=2124.4

The two pending rows are gone. The partitions read 0.95% (north) and 1.16%
(south) at their nodes, but the drop is not met:

* **VSS at the south edge.** Each rail's bumps sit every 55 um upwards, the
  two rails half a pitch apart, so VSS has no bump below 41.25 um. The M9
  strap at a south partition's middle carries the current of that partition's
  lowest pins up to the first VSS bump, and the edge rows below it read
  3.78%. VDD's first row is at 13.75 um. A bump pattern with a smaller pitch
  upwards, or wider M9 straps, would shorten or ease that run; neither was
  tried.
* **VDD at the error log SRAM.** Under the pair, it still reads 1.91%: its 3.4
  mW enter at its middle through the supply bars and the one 0.12 um M5 strap
  that crosses its 6 um width.

``make ir-sum`` adds the partition's 0.22% to these (VDD 2.13%, VSS 4.01%,
against 2%).

Routes 8 to 10: the edge rows and the error log SRAM
----------------------------------------------------

The drop estimate of the grid stage had left the top's cells out, and it read
1.18% where sign-off read 3.78%. Run on route 7's routed database with the cell
powers of the sign-off run, the same estimate read 3.78% at ``port_buffer645``,
so it served to judge the next steps. The port buffers are packed along the
die edges, and their current runs along the 18 nm M1 and M2 rails (46 ohm/um
on M2) and through single-cut stacks to M5 straps every 5.4 um; the rail of the
outermost row lies below the M5 straps' ends and has no via at all. The error
log SRAM's supply bars meet one 0.12 um M5 strap across its 6 um width.

* Route 8: M5 every 2.7 um, as in the partition, and M5 straps of 0.312 um
  every 1.2 um over the top's SRAMs (a macro grid, joined to M6).
* Route 9: no port buffer in the outermost row at either edge. The stage left
  out only one row object of several at that height, so the east part of the
  south row kept its buffers.
* Route 10: every row object at the outermost height is left out.

======================================  ==========  ==========  ==========
estimate with sign-off's cell powers    route 7     route 8     route 9
======================================  ==========  ==========  ==========
VSS, worst                              3.78%       2.94%       1.87%
VSS, at                                 south edge  south edge  south edge,
                                        row 0       row 0       east part
VDD, worst                              1.91%       1.21%       1.21%
VDD, at                                 error log   error log   error log
======================================  ==========  ==========  ==========

Route 7's figures are sign-off's; the estimate matched them on VSS and was not
run for VDD there.

Sign-off on route 10
--------------------

The whole run on route 10 (``signoff run signoff/kamnik_dma.toml --record``,
10 threads) met the drop on both rails::

   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row kamnik_dma:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row kamnik_dma:ir:drop/VSS: remove the row

The drop analyses read 1.22% on VDD and 1.20% on VSS (``Percentage drop`` in
``ir/VDD.log`` and ``ir/VSS.log``), against 1.5%. The two failing items are
the pending rows written for route 7, which were in place when the run began;
they are removed. No whole run of the top has been made with the empty list.
The run ended::

   SIGNOFF FAIL kamnik_dma (not signed off): 28 passed; failed: ir
   figures: setup_slack_ns=0.11273 hold_slack_ns=0.009919 power_mw=151.64 cell_area_um2=2060.9

``make ir-sum`` on the two levels' runs reads VDD 1.44% and VSS 1.42%, against
2%, and the other own checks pass on route 10 (``doc/signoff_checks.rst``,
``doc/sim_checks.rst``).

Second whole run on route 10
----------------------------

With ``signoff/pending`` empty, the partition and then the top were run whole
again on the same layouts (commit 75b8b15, ``signoff run ... -j 12`` and ``-j
11``, both with ``--record``). The partition's GDS had been written again by
the flow with a new time stamp, so its run came first, and ended as on route 8::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run took 63 minutes and passed every check::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.11273 hold_slack_ns=0.009919 power_mw=151.64 cell_area_um2=2060.9
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``ir/VDD.log`` and ``ir/VSS.log`` read 1.22% and 1.20%. Every figure equals
the first run's, so ``runs/signoff.csv`` did not change. ``make own-checks``
on the two runs passed again (flat timing, skew, scan, reset, SLVT share, and
the summed drop of 1.44% and 1.42%).

Whole runs with the new mutant tests
------------------------------------

Commit 4fea850 added the last parts of ``backpressure`` and ``config_short``,
which catch five mutants of the partition's draw. The layouts did not change.
Both levels were run whole once more, partition first (``-j 12``,
``--record``)::

   kamnik_channel  PASS  mutants  2 of 2 items passed
                     note: survivor 11 (all): rtl/channel/write_path.sv:98 ...
                     note: survivor 106 (control): rtl/channel/read_path.sv:151 ...
   SIGNOFF PASS kamnik_channel: 27 passed
   kamnik_dma      PASS  mutants  2 of 2 items passed
                     note: survivor 8 (all), 23 (all), 95 (control)
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's draw went from seven survivors to two. The top's run took 61
minutes, and every figure in ``runs/signoff.csv`` stayed as before.

Whole runs with the counterexample cases
----------------------------------------

Commit fb273ed stopped the GDS merge from writing time stamps, so both levels'
GDS files changed in their headers only, and commit 6278b3c added the bench
parts that carry the Murphi counterexamples (the two hangs in ``inplace``, a
core reset in host mode in ``core_reset``, result rows on one buffer at WL =
30 in ``config_short``). Both levels were run whole once more (``-j 12``,
``--record``)::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all) ... survivor 106 (control)
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all) ... survivor 23 (all) ... survivor 95 (control)

The figures stayed as before (setup +112.7 ps, hold +9.9 ps, 151.64 mW), and
``make own-checks`` passed again on these runs.
