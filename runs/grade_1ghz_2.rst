1 GHz grade, routes 2 to 5 and sign-off
=======================================

Routes 2 to 5 follow route 1 (``runs/grade_1ghz_1.rst``), each a whole
``make GRADE=1ghz top-final`` on 8 threads, with the partition rebuilt where its
settings changed. Timing figures are the final timing stage's (one mode and
corner a session, extracted as sign-off extracts) and a class report of the
same sessions: the worst slack from and to each port class.

What changed
------------

=======  ==========================================================================
route    change, and why
=======  ==========================================================================
2        partition: the base's core (``fixed_core``), 16 loads a scan tree buffer;
         top: the error log SRAM under a bump pair, 16 loads a scan tree buffer,
         partitions level with the top's registers, 25 ps setup margin before routing,
         12 ps route hold margin
3        top: the edge port buffers spread over their rows (both edges)
4        top: spread on the south edge only, 10 ps route hold margin with HB1 and HB2
5        both levels: the base's pins from lists of the base's routed pins
         (``fixed_pins``), since route 4's top pins had moved with the partition's
=======  ==========================================================================

Timing by route
---------------

=======  ============  ============  ===============================================
route    setup SS      hold FF       worst setup at SS
=======  ============  ============  ===============================================
2        -2.7 ps       +13.6 ps      ``desc_data[14]``, behind 186 ps of delay cells
3        -12.0 ps      +8.6 ps       ``simd_op_ready_pc0``, behind an HB3 and a BUFx2
4        -3.8 ps       +9.8 ps       ``desc_data[30]``, behind three HB2 and an HB1
=======  ============  ============  ===============================================

Route 2's class report: SIMD handshakes +26.7 ps (pc2) and +27.2 ps (pc3),
which the partitions' new clock target had gained, and the descriptor inputs
the only class that missed. Route 3, with the port buffers spread on both
edges, left a SIMD output of pc0 with eight repeaters on the global routes
(-31.7 ps there), and its hold repair put 89 ps of delay cells on
``simd_op_ready_pc0``. On route 4 the descriptor inputs kept 24.1 ps of hold
at FF in the final timing stage, where the stage session had padded them to
its 10 ps margin: the surplus, about 43 ps at SS, is the miss and more.

Flat check of route 4 (``make GRADE=1ghz flat-timing flat-skew loop-wires``):
setup +8.2 ps at SS and hold +8.2 ps at FF with no failing endpoint, since
the flat check counts the port budgets from the mean arrival of every
register, the partitions' included. Skew 52.0 ps over the registers and SRAM
pins (limit 100). The issue loop's worst side kept +139.2 ps (pc0,
``evt_drain_ready``), against +39.9 ps on route 1, with the partitions level
with the top's registers. SLVT 7,931 of 114,585 cells, 6.92%. Scan shift
passed through all eleven chains and the four-state reset at 1.0 ns with 80
cycles on the RTL and both netlists.

Static drop
-----------

Sign-off's drop check (``--only power,ir``) on route 1 and on route 3:

=========  ======================================  ======================================
rail       route 1                                 route 3
=========  ======================================  ======================================
VDD        1.50% (10.49 mV), error log SRAM        1.36% (9.49 mV), error log SRAM
VSS        1.55% (10.83 mV), south edge rail       1.45% (10.12 mV), pc3's feed point;
           under slot 4, 1.62 um from the edge     the south edge's rails 1.33%
=========  ======================================  ======================================

Route 1 failed ``ir`` on VSS. Route 3 has the error log SRAM under a bump pair
and the south port buffers spread; routes 4 and 5 keep both.

Route 5
-------

With the base's pins at both levels the top's pins, their shapes and their
order equal the base's (``scripts/pin_order.py`` and ``scripts/pin_shapes.py``
on both DEFs). The partition kept +26.8 ps of setup and +7.4 ps of hold in the
final timing stage, the top +22.7 ps and +9.0 ps (shift mode +7.8 ps). By
class at SS the worst setup was ``desc_valid`` at +22.7 ps; at FF the worst
hold was +9.0 ps between registers, +12.0 ps into the descriptor SRAM and
+13.7 ps on ``host_mode_req``.

The partition's whole sign-off of route 5 failed one check, electrical: five
clock gates saw up to 386.1 ps at SE against 320 ps. The base's pins had moved
the placement, and two leaf buffers of the ``test_mode`` tree (BUFx4, dont
touch, so repair leaves them) stood by the west edge, up to 85 um from their
16 and 9 loads. A trial with BUFx12f leaf buffers had no pin over its slew
limit in a final timing session that reproduced sign-off's 386.06 ps on route
5, and route 6 takes it (``scan_enable_buffer``).

Route 6
-------

The partition with BUFx12f on its scan and test trees kept +24.6 ps of setup
and +7.3 ps of hold at FF, and its whole sign-off passed
(``signoff run signoff/kamnik_channel_1ghz.toml --record -j 4``, 26 min)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: ... die_area_um2=18635.5 power_mw=43.73 ir_drop_pct=0.29 setup_slack_ns=0.02459 hold_slack_ns=0.007278 ...
   SIGNOFF PASS kamnik_channel_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, rebuilt on the new partition views, kept +37.2 ps of setup at SS and
+0.9 ps of hold at FF in the functional mode, and missed hold at FF in shift
mode by 2.5 ps (tns -28.7 ps) on the near row's DRAM inputs into pc2
(``dram_rdata_pc2[250]``: port, BUFx4, partition pin, 14.5 ps of data path
against the partition's 67.0 ps hold behind its pin). The partitions were set
level with the top's registers on route 2, which took about 20 ps from every
partition input's hold, and the stage sessions saw these ends above their
10 ps margin. The flat check, which counts the budgets from the mean of all
registers, kept +8.1 ps of hold at FF in both modes and +35.3 ps of setup at
SS; skew 46.8 ps, SLVT 3.88%, the loop's worst side +126.0 ps (pc0, event),
scan shift and the four-state reset passed. The own floorplan check failed on
the partition's routed utilization, 55.3% against 52% within 3 points: the
grade keeps the base's core and adds repair and tree cells.

A trial of route 6 with the partitions 10 ps ahead of the top's registers
(``partition_register_target -10``, in a folder of its own, on 4 threads) kept
+32.0 ps of setup at SS and missed hold at FF in shift mode by 3.0 ps (tns
-17.0 ps), so the clock target alone does not give those inputs their hold.

Sign-off of route 6's top
-------------------------

``signoff run signoff/kamnik_dma_1ghz.toml --record -j 8`` on route 6, with
the partition's passing run, had judged 26 checks when the session ended and
stopped it, after about 90 minutes::

   PASS  lock, size, structure, equiv, coverage, design, rtl, bench (16 of 16),
         gatesim, crossings, mutants, grid, lvs, placement, parasitics,
         electrical (13 of 13), corners, drc, clocks, exceptions, constrained
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         kamnik_dma_1ghz:slack:setup/func/SS: remove the row
   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more:
         [0, 0] ns against the mean clock arrival at SS (max above 0)
         fail output_delay/func: scan_out[0], ... [0, 0] ns ... (max above 0)

Every setup and hold item passed; its hold reports read +29.3 ps at SS and
+0.9 ps at FF in both modes, where the final timing stage had read -2.5 ps in
shift mode. The slack failure is the pending row of routes 2 to 4, which
route 6 no longer needs and which is removed. The sdc check does not take an
external delay of 0 ns as a budget: the functional mode's ``clk`` scan ports
need one above zero, in the constraints and in the configuration, which means
a new top build. The remaining checks (routing, macros, power, ir, levels,
goals and the rest) were not judged, and the top's drop on route 6 was not
measured (route 3, with the same grid and placement settings, read 1.36% and
1.45%). The grade's top is not signed off.

``make GRADE=1ghz handoff`` wrote the grade's views of route 6 under
``build/handoff_1ghz`` (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode
and pin order of both levels, with their checksums).
