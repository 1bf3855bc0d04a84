Top, routes 11 and 12: complete result rows pass waiting reads
==============================================================

Route 11 is the top built from the RTL of commit 09d82a3, in which a complete
result row may pass reads that still wait for their slot in its group queue
(``doc/specification.rst``, *Group queue order*). The change adds a
promotion to each of the four group queues and a sticky row-done output to
the slot tracker. Every script and setting is route 10's, and the partition
is route 8 unchanged. ``make top-final`` on 8 threads rebuilt the top from
synthesis in 2 minutes 27 seconds, and a second build in another folder gave
the same DEF.

.. image:: images/top_route_12.png
   :width: 800
   :alt: the routed top of route 12: four partitions in two rows, the issue loop north of the TSV keep-out

The picture is route 12's ``build/top_layout/12_final_cells.png``, scaled
with ImageMagick.

Flow figures
------------

Stage report of the finished database (``build/top_layout/12_final.txt``),
extracted wires, before and after:

=================================  ==================  ==================
figure                             route 10            route 11
=================================  ==================  ==================
cells (no taps or fill)            16,465              17,054
cell area                          2,060.9 um2         2,182.3 um2
SLVT cells                         383                 486
func SS setup / hold               +96.3 / +27.9 ps    +62.7 / +32.2 ps
func FF setup / hold               +255.8 / +12.0 ps   +250.2 / +12.0 ps
shift SS setup                     +932.9 ps           +991.8 ps
top registers, mean arrival at SS  448.3 ps            477.0 ps
global route overflow              0                   0
router violations                  0                   0
=================================  ==================  ==================

The worst setup path at SS of route 11 runs from a partition's last chain
flop to ``scan_out[0]``, not through the issue loop. The promotion adds about
590 cells. Its logic starts at the queue registers and the issue register and
ends at the queue registers, so the partitions' events do not reach it.

Sign-off and flat timing on route 11
------------------------------------

The partition's whole run on commit 7acac73 (its layout unchanged, the new
bench cases in) passed as before::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make flat-timing`` on route 11 failed hold at FF on one descriptor input,
and the top's whole run failed on the same path, so the run was stopped after
25 checks (24 passed, among them bench, mutants, equiv, lvs and ir)::

   fail: ff func: hold slack -1.6 ps                      (flat, desc_data[34] -> u_queue.ingress_address[2])
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000982 ns (at least 0), desc_data[34] to u_queue.ingress_address[2]$_DFF_P_/D

At FF the top's registers came about 5 ps later behind the partitions' clock
pins than in route 10 (104.6 ps on average, against 99.7 ps). The flat
session counts the descriptor port budgets from the mean arrival of all the
block's registers, which lies earlier than the top's own, so the 12 ps hold
margin after routing (route 7) no longer covered the gap. Sign-off read the
same path 13 ps lower than the top's stage report (+12.0 ps) as well; why its
figure is lower was not looked into.

Route 12: a 16 ps hold margin
-----------------------------

Route 12 repairs hold after global and detailed routing with a 16 ps margin
(``route_hold_margin`` in ``flow/kamnik_dma_settings.tcl``). A trial on 4
threads in another folder and the build on 8 threads gave the same figures:

=================================  ==================  ==================
figure (stage report)              route 11            route 12
=================================  ==================  ==================
hold buffers                       1,527               2,214
cell area                          2,182.3 um2         2,222.4 um2
func SS setup                      +62.7 ps            +62.3 ps
func FF hold                       +12.0 ps            +16.0 ps
flat FF hold                       -1.6 ps             +2.5 ps
flat SS setup                      +45.2 ps            +44.3 ps
issue loop, event side, flat SS    +225.0 ps           +226.2 ps
router violations                  0                   0
=================================  ==================  ==================

``make flat-timing flat-skew sim-checks floorplan-final vt-share`` passes on
route 12: skew 54.2 ps at SS and 39.7 ps at FF, 741 SLVT cells of 110,849
(0.67%), every scan chain shifts, and no control output is unknown after
reset.

Sign-off on route 12
--------------------

The top's whole run on route 12 (``signoff run signoff/kamnik_dma.toml
--record -j 12``, 58 minutes), after the partition's run above, passed every
check::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/top/job_engine.sv:91: u_engine.cmd_col_valid stuck at 1 ...
           note: survivor 23 (all): rtl/top/port_booking.sv:37: 'latency_difference <= d + 9' stuck at 0 ...
           note: survivor 96 (control): rtl/channel/read_path.sv:151: u_channel2.reset_n stuck at 1 ...
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=151.76 setup_slack_ns=0.08554 hold_slack_ns=0.004818 ...
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The surviving mutants are route 10's three (the third is numbered 96 now, 95
before), argued in ``tb/README.rst``. The draw (``mutants/mutants.csv``)
holds one mutant of the promotion, ``reorder`` inverted, and ``inplace``
catches it. Setup at SS fell from +112.7 to +85.5 ps, on a scan input
into ``u_channel3``, and hold at FF from +9.9 to +4.8 ps, on ``desc_data[18]``
into ``u_queue.ingress_data[18]``. The drop analyses read 1.22% on VDD and
1.19% on VSS, and power at TT on the workload is 151.76 mW (151.64 before).
``make ir-sum`` reads 1.44% and 1.41% over both levels, against 2%.

What was not checked: the new hold figures leave the descriptor inputs 2.5 ps
(flat) and 4.8 ps (sign-off) at FF. No run was made with a larger margin.
