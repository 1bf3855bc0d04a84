Partition route 9, top route 13 and ECOs 2 and 3: the port-handshake mend laid out
==================================================================================

Commit 85548d0 mends two faults in the RTL that the base, the exclusion
revision and the partition share:

* ``host_mode_ack`` was loaded in every cycle of host mode with a comparison
  of the elapsed count against the tRP register of that cycle. A TIMING0
  write that raised tRP after the ack had risen dropped it until the new tRP
  had passed (189 cycles for tRP 2 to 200). The ack register now loads its own
  value ORed with the rise condition.
* ``desc_ready``, ``host_mode_ack``, the DRAM command valids, ``simd_op_valid``
  and ``simd_res_ready`` are registers that core reset clears, so they first
  showed their reset values one cycle after core reset was asserted, and every
  port still took or gave a transfer in cycle n+4 for ``rst_n`` low from cycle
  n. They now also clear from the reset stage before core reset (the top's
  distribution register, the partition's ``rst_n`` pin), so they are low from
  n+4 to m+4 and every other cycle is as before.

The change adds no register. It adds an OR in front of five flops of the top
and four of each partition, whose reset input now also comes from the stage
ahead of core reset.

The layouts were rebuilt with every script and setting as released:
``make channel-final channel-views top-final eco-final NUM_CORES=8`` took
about 15 minutes on 8 threads from an empty ``build/`` folder (the machine
had been set up anew). The revision's ECO script ran unchanged on the new
base, and its sign-off failed on two taps, which the script now buffers (ECO 3,
below). A later comment-only change to the RTL (803c24e) left all three
synthesized netlists and DEFs with the same ``sha256sum``.

.. image:: images/top_route_13.png
   :width: 800
   :alt: the routed top of route 13: four partitions in two rows, the issue loop north of the TSV keep-out

The picture is route 13's ``build/top_layout/12_final_cells.png``, scaled
with ImageMagick. ``images/channel_route_9.png`` and ``images/top_eco_3.png``
are the partition's picture and the revision's centre region, the new cells
highlighted.

Flow figures
------------

=================================  ==================  ==================
figure (final timing stage)        before (8, 12, 1)   this run (9, 13, 3)
=================================  ==================  ==================
partition cells, placed            23,277              23,451
partition cell area                3,587.5 um2         3,595.8 um2
partition setup SS / hold FF       +120.3 / +3.6 ps    +123.8 / +4.9 ps
top cell area                      2,222.4 um2         2,271.7 um2
top setup SS / hold FF             +85.5 / +4.8 ps     +102.1 / +13.5 ps
revision: cells added, moved       67, 0               95, 0
revision setup SS / hold FF        +83.8 / +4.5 ps     +100.0 / +13.2 ps
=================================  ==================  ==================

The before column gives partition route 8, top route 12 and ECO 1 as
recorded in ``runs/runs.csv``. ECO 3 added 4 registers, 52 cone gates, 8 mask
cells and 31 tap buffers, needed no repair cell, and rerouted 135 nets; its
flops sit on ``clknet_leaf_26_clk`` and enter chain 8 ahead of
``u_engine.u_scheduler.column_pointer[1]`` (``build/eco/12_final_eco.txt``).

Own checks of the base (``make -k own-checks`` inside ``make signoff``):

=================================  ==================  ==================
check                              route 12            route 13
=================================  ==================  ==================
flat setup SS / hold FF            +44.3 / +2.5 ps     +102.3 / +6.8 ps
loop, command / event side         +280.2 / +226.2 ps  +316.0 / +273.8 ps
skew, SS / FF                      54.2 / 39.7 ps      48.9 / 33.7 ps
SLVT share                         0.67%               0.52% of 111,943
summed drop VDD / VSS              1.44% / 1.41%       1.45% / 1.43%
=================================  ==================  ==================

Scan shift passes on all eleven chains of the top and both of the partition,
and the four-state reset checks pass on RTL and netlists of both levels with
the benches that judge the ports from the first cycle of core reset
(803c24e). Those benches fail on the RTL before the mend with 37 outputs
active in reset at the top and 6 in the partition.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran at commit 1532529,
which the records mark, and wrote the new figures into ``runs/signoff.csv``::

   SIGNOFF PASS kamnik_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK SKEW PASS: limit 100 ps
   VT SHARE PASS
   IR SUM PASS

Lines from the top's report::

   PASS  slack  setup/func/SS 0.10211 ns, simd_op_ready_pc2 to u_channel2/simd_op_ready
                hold/func/FF 0.013453 ns, u_queue.ingress_direction$_DFF_P_/QN to u_queue.u_ram.u_macro/wd_in[62]
   PASS  ir     drop/VDD 1.2219 % (at most 1.5), 8.55 mV at u_log.u_ram.u_macro (388.816, 213.744)
                drop/VSS 1.1829 % (at most 1.5), 8.28 mV at port_buffer1839 (522.909, 1.08)
   PASS  mutants  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)

The partition's run took 9 minutes and the top's 79. The top's drop is
within 0.01 points of route 12's, and its power at TT on the workload is
152.1 mW (151.8 before).

A mutant and a better test
--------------------------

The top's mutant check passed at its bar, but one survivor was new:
``host_control.sv`` line 94 with ``host_mode_ack`` stuck at 0 in
``host_mode_ack | acknowledge_due``, which undoes the ack mend. The case that
kills it (the TIMING0 writes in host mode) ran only outside sign-off's
twelve bench runs, since the locked testbench takes one case a run. Commit
acbdd2f therefore ends ``config_short`` with that scenario and ``core_reset``
with the port resets, so both run in sign-off's bench. With the cases folded
in, ``--only lock,design,bench,gatesim,mutants,coverage`` passed on the
partition (mutants 29 of 30) and the top, where mutant 24 is now caught by
``test=config_short``. On the RTL before the mend ``config_short`` fails in
its new part::

   BENCH FAIL: command trace: expected next cycle 6128: no row command, no column command, host_mode_ack 0 / got cycle 5835: no row command, no column command, host_mode_ack 0

and ``core_reset`` at its first reset::

   BENCH FAIL: cycle 3193 pc0: operands.hex has no operand beat, the design moves one

A mistake during the run
------------------------

While the partition's sign-off ran, a make of the hand-off views was started
with ``NUM_CORES=4``. The thread count is part of every stage's stamp, so
make began the partition's layout again at four threads and had rewritten its
synthesis and stages 2 to 6 when it was stopped. The synthesized netlist and
the routed DEF kept their digests (synthesis does not depend on the thread
count, and stages 8 to 12 were not reached). Stages 1 to 7 were then rebuilt
at eight threads, after which the detailed placement's stamp equalled the one
that route 9 was built with, so route 9's databases stand. The hand-off views
were not written in this run.

Pins
----

The layout scripts place the pins, and they followed the new netlists. Every
pin stays on its edge and layer, and every bus keeps its bit order, but
``scripts/pin_shapes.py`` on the new DEFs against the lists of route 8 and
route 12 (``flow/kamnik_channel_pins.txt``, ``flow/kamnik_dma_pins.txt``)
finds 1,193 of the partition's 1,236 pins moved by up to 25.7 um, and 4,505
of the top's 4,590. The top's DRAM and SIMD pins moved by up to 4.7 um, and
its west pins by up to 40.5 um and into another order, so a die laid out to
release 1.0 needs this hand-off's pins (``doc/integration.rst``).

A trial of the top with release 1.0's pins fixed (the grade's ``fixed_pins``
setting with ``flow/kamnik_dma_pins.txt``, in a scratch folder, on partition
route 9) stopped in global routing::

   [INFO GRT-9011] Tightest area (287.3, 148.2) (289.6, 150.5) um: 139% of what detailed routing can fill; 0.4% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The tightest area lies in the channel between the two rows of partitions,
below ``u_channel0``. A second trial fixed the pins of both levels to release
1.0's, as the 1 GHz grade does. It routed, and its final timing stage read
+128.4 ps setup at SS and +5.2 ps hold at FF in the partition, and +90.8 ps
and +9.2 ps in the top, with every pin where release 1.0 has it. That trial
was not signed off. The routes of this record keep the pins that the scripts
placed.

The revision on route 13
------------------------

ECO 2, the released script on route 13, added 64 cells and moved none, and
its whole run (inside ``make signoff`` at 1532529) passed every check but one.
The revision's own checks passed (pin order, 64 cells, equivalence of the
patched netlist, flat timing, scan, reset)::

   SIGNOFF FAIL kamnik_dma_eco (not signed off): 29 passed; failed: electrical
   slew/func/SS 6 pins over; worst eco_13708_/B2 0.7966 ns (at most 0.32), u_queue.ingress_data[11]$_DFF_P_/SI 0.7716 ns (at most 0.32)
   capacitance/func/SS 2 pins over; worst hold9698/Y 40.63 fF (at most 23.04), hold9409/Y 36.01 fF (at most 23.04)

The script takes a cone input at the buffer output nearest the scheduler, and
on route 13 two of those were hold buffers (HB1xp67), whose output drives at
most 23 fF. The new gates and about 115 um of wire loaded them past that, and
the scan input on one of the nets saw the slow edge too. With hold buffers
passed through but never tapped, a static check of the routed result (the
final timing stage's session with ``report_check_types -max_slew
-max_capacitance``) still found one pin over: a register's QN now drove the
115 um itself, at 324 ps of slew against 320. ECO 3 (commit c76b729) gives
every tapped base net a BUFx4 of its own, placed at the tap's driver, so the
base net gains one short load and the long new wire has a strong driver. The
same static check then found no slew, capacitance or fanout violation at SS
or FF. The base's DEF and GDS kept their digests.


The revision's whole run on ECO 3 and its own checks::

   SIGNOFF PASS kamnik_dma_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   goals  cells_added 95 (at most 300), cells_moved 0 (at most 300)
   slack  setup/func/SS 0.1 ns, scan_in[6] to u_channel3/scan_in[0]
          hold/func/FF 0.013163 ns, u_queue.ingress_direction$_DFF_P_/QN to u_queue.u_ram.u_macro/wd_in[62]
   ir     drop/VDD 1.2213 %, drop/VSS 1.1829 %
   mutants  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   FLAT TIMING PASS (setup +112.2 ps at SS, hold +6.8 ps at FF; loop +312.4 ps command, +273.6 ps event)
   pin order: the revision's pins equal the base's on every edge
   eco cells: 95 added and 0 moved, 95 in all (at most 300)

The run took 80 minutes. Its bench ran the cases with the two new scenarios
folded in (acbdd2f).
