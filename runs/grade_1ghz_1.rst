1 GHz grade, route 1 and its trials
===================================

Route 1 is the first closure of the 1 GHz grade: the released RTL through
``make GRADE=1ghz channel-final channel-views top-final`` on 8 threads, with
the grade's constraints and settings as they stood after the placement fixes
below. The base's layouts were not touched (``make`` on the base rebuilt
nothing, and its DEFs kept their digests). Figures come from the stage reports,
the final timing stage (extracted as sign-off extracts, one mode and corner a
session), ``make GRADE=1ghz flat-timing flat-skew loop-wires`` and a class
report of the final timing sessions (worst slack from and to each port class).

Placement
---------

The first placement of the top at 1.0 ns, ideal clocks, missed on three
classes (``build/top_layout_1ghz/8_placed_timing.txt``)::

   -333.1   10  u_channel1/scan_out[0] -> scan_out[2]
   -115.5    6  u_engine.u_host.host_mode_ack$_SDFF_PP0_/QN -> host_mode_ack
    -43.6    4  u_queue.desc_ready$_SDFF_PP0_/QN -> desc_ready

* The functional mode timed the ``clk`` scan chains with the host port's
  680 ps, which left 280 ps for about 450 um of wire from the eastern
  partitions to the west edge. With ``scan_en`` held at 0 nothing shifts and
  the tester samples ``scan_out`` in shift mode only, so the grade's
  functional constraints time these ports with no external delay and the
  shift mode keeps 680 ps.
* ``host_mode_ack`` is registered in the engine, which the base holds in the
  issue loop's region in the centre, about 330 um from its west pin. The
  grade's loop region lists the engine's registers but this one, and the
  timing-driven placer put it by its port: +99.4 ps as placed.
* ``desc_ready`` passed once repair had sized its driver.

The second placement kept +31.0 ps with no failing endpoint. The partition
placed at +36.1 ps.

Partition
---------

=============================================  ==========  ==========  ==========
final timing stage                             setup SS    hold FF     shift FF
=============================================  ==========  ==========  ==========
first route                                    +6.6 ps     +4.9 ps     +8.0 ps
without the ``ICGx*DC`` clock gates            +25.4 ps    -0.0 ps     +3.7 ps
and ``route_hold_margin`` 8 ps (route 1)       +25.7 ps    +5.1 ps     +6.5 ps
=============================================  ==========  ==========  ==========

The worst setup paths ran from ``simd_op_ready`` into the enables of the
operand backing store's clock gates, which the repair stages had sized to
``ICGx6p67DC`` with 77.1 ps of setup. Kept to ``ICGx1`` to ``ICGx5`` (42 ps),
the same paths gained 19 ps. The hold miss of the second build, on
``dram_rdata[34]``, read +3.1 ps in the stage report, so the grade pads the
routes to 8 ps.

The whole sign-off of route 1 (``signoff run signoff/kamnik_channel_1ghz.toml
-j 4``, 27 min) passed 27 checks and failed two:

* electrical: nine clock gates' SE pins, under one leaf of the ``test_mode``
  tree, saw up to 329.3 ps of slew at SS against their 320 ps limit
  (``u_operand.u_head_gate.u_icg/SE``). The tree's BUFx4 drove 24 loads; the
  grade now gives each 16.
* record: ``runs/signoff.csv`` had no row of the grade yet (the final run
  writes them with ``--record``).

Its figures: setup +25.7 ps and hold +5.1 ps (the final timing stage's
figures), drop 0.28%, 43.71 mW, mutants and coverage at their bars with the
base's two survivors. Its die area of 18,657.6 um2 met the outline goal but
was not the base's 18,635.5 um2: the floorplan sizes the core from the
synthesized netlist, which at 1.0 ns is 21.5 um2 larger, and the core came
out three sites wider. Route 2 gives the partition the base's core
(``fixed_core``).

Top
---

Route 1 of the top, on the partition of route 1:

========================================  ===========================================
figure                                    route 1
========================================  ===========================================
final timing, setup SS / hold FF          +5.5 ps / +11.8 ps
flat, setup SS / hold FF                  +8.0 ps / +3.1 ps
issue loop, worst side (flat)             pc2 event ``evt_row_done`` +39.9 ps, 561.5 um
skew across the hierarchy                 57.9 ps at SS, 41.8 ps at FF (limit 100)
SLVT share                                partition 9.5%, top 3.6%
========================================  ===========================================

By class, worst setup slack at SS of the final timing session: host and
descriptor inputs +5.5 ps (``desc_data[15]``), host outputs +67.5 ps, SIMD
inputs +31.2, +36.7, +17.1 and +10.7 ps for pc0 to pc3, DRAM inputs +153 ps or
more, outputs +136 ps or more, the descriptor SRAM +217.5 ps and the error
log +157.8 ps. Worst hold at FF: host inputs +14.3 ps, SIMD inputs +19.1 ps,
DRAM inputs +19.6 ps, the descriptor SRAM +13.0 ps.

The static drop of route 1 (``signoff run signoff/kamnik_dma_1ghz.toml --only
power,ir``) is given in ``runs/grade_1ghz_2.rst`` beside route 2's.

Trials
------

Each trial ran in a folder of its own with a settings or constraints file
outside the repository.

* t2, top: the error log SRAM under the bump-carrying M9 pair to the east and
  16 loads a scan tree buffer at both levels. The final timing stage read
  -17.5 ps on ``simd_op_ready_pc3`` and -9.6 ps on ``host_mode_req``, against
  +11.6 ps in the stage report. Its tree put the partitions about 40 ps ahead
  of the top's registers after detailed routing, against 20 to 25 ps on the
  global routes, and hold repair had put 116 ps of delay cells (at SS) on
  ``host_mode_req``, for +33 ps of hold at FF where about 16 ps were needed.
* t3, partition: the SIMD handshake budget tightened from 685 to 725 ps. The
  route missed its own budget by 5.3 ps, so the handshake gained about 13 ps.
  At 715 ps the global route of the next build missed by 33.8 ps and the flow
  refused to route it, so the tighter budget was dropped.

Route 2 takes t2's partition settings (16 loads a scan tree buffer, 685 ps)
with the base's core, and for the top t2's changes, the partitions level with the top's registers instead
of 20 ps ahead, and repair before detailed routing aiming 25 ps above zero
(``setup_margin``), since the router's extraction read setup 11 to 29 ps
better than the final timing stage.
