Own sign-off checks across the hierarchy
========================================

Kamnik-DMA is hardened in two levels: the partition ``kamnik_channel``, placed
four times as ``u_channel0`` to ``u_channel3``, and the top ``kamnik_dma``.
The sign-off command judges each level alone, and it times the top with the
partition's Liberty view. That view hides the paths inside the partition and
its real clock tree, so two checks of our own time the whole block flat: the
top's routed netlist with the four partitions' routed netlists under it. Both
run in the same sessions of the layout tool, one session for each corner with
both modes loaded.

Netlists and parasitics
-----------------------

``flow/netlist.tcl`` reads a level's finished database (``12_final.odb``) and
writes its netlist ``12_final.v`` and its parasitics ``12_final.spef``. Fill,
tap and decap cells have supply pins only and are left out of the netlist. The
parasitics are extracted as the finish stage does it, with the platform's
extraction rules. Those rules hold a single model, so one SPEF file serves the
slow and the fast corner.

``flow/flat_levels.tcl`` then reads each level's netlist alone with its own
constraints (both modes) and lists the endpoints that they leave
unconstrained. The top is read with a Liberty view of the partition, as in its
own sign-off. The view only decides which paths across the partition pins the
top's constraints reach, so any view of the same RTL serves.

Every result lands under ``build/flat/``:

========================================  =======================================================
file                                      contents
========================================  =======================================================
``kamnik_channel/12_final.v``, ``.spef``  the partition's netlist and parasitics
``kamnik_dma/12_final.v``, ``.spef``      the top's netlist and parasitics
``*/unconstrained.txt``                   each level's unconstrained endpoints under its own SDCs
``flat_ss.txt``, ``flat_ff.txt``          the flat session's summary at each corner
``flat_CORNER_paths.txt``                 the five worst setup and hold paths of each mode
``flat_CORNER_loop_paths.txt``            the full issue-loop paths
``flat_CORNER_failing.txt``               every failing endpoint with its start and slack
``flat_CORNER_skew.txt``                  sink counts, arrival spreads, ``report_clock_skew``
``flat_CORNER_sinks.tsv``                 the clk arrival at every sink, early, late and midway
========================================  =======================================================

Flat timing
-----------

The flat session links ``kamnik_dma`` from the two netlists and the cells'
Liberty of one corner (SS or FF, with the SRAMs' typical views). It reads the
top's SPEF and the partition's SPEF once for each instance with
``read_spef -path u_channelN``, then ``constraints/kamnik_dma_func.sdc`` and
``constraints/kamnik_dma_shift.sdc``, one scene a mode. Clocks are propagated,
so the port budgets count from the mean clk arrival of every register in the
block, the partitions' included.

``scripts/check_flat_timing.py`` reads the summaries and fails on any of these:

* negative setup or hold slack in any corner and mode
* a loaded driver without parasitics (a partition SPEF that is missing or cut
  short shows here), or a partly annotated one
* an endpoint that is unconstrained flat although its level's own constraints
  time it, where input ports that drive nothing (``desc_data[61:40]``) are
  counted apart
* a missing report, corner, mode or issue-loop path, or a line that it cannot
  read

The issue loop is listed by name for every partition in the functional mode.
The command side is the worst path from the top's issue register (in
``u_engine``, the job engine) through the partition's ``cmd_*`` pins. The event
side is the worst path from the partition's event registers through each of
``evt_slot_free``, ``evt_row_done``, ``evt_drain_ready`` and ``evt_fill_ready``
into the engine. Each line gives the slack and the data path from the launching
clock pin, clock to output included. Both sides must close in one clk cycle
(1,250 ps at SS), as the issue pipeline in the specification requires.

Run it with::

    make flat-timing

``CHANNEL`` and ``TOP_LAYOUT`` name the layouts, and ``FLAT_PARTITION_VIEW``
the partition view for the top alone (by default the one in
``$(CHANNEL)/views``). The netlists are rebuilt only when a finished database
changes, and each flat session takes about ten seconds on four threads.

Clock skew within clk
---------------------

The same sessions take the clk arrival at every clk sink of both levels. A sink
is any pin that its cell's Liberty marks as a clock: register and SRAM clock
pins and clock gate inputs, in the top and in the partitions. Each arrival is
taken midway between early and late, as the sign-off command measures skew.

``scripts/check_clock_skew.py`` holds the spread of the arrivals at the
registers and SRAM clock pins, the sinks that capture data, in each corner and
mode to the specification's limit of 100 ps (``doc/floorplan.rst``,
*Clocking*). A clock gate's input lies upstream of the registers that it
gates, by design, and its enable is timed as a gating check, so the gates'
arrivals are shown and not judged. The worst launch and capture pair as
``report_clock_skew`` gives it is shown too, and not judged: it may end at a
clock gate, and it counts the clock uncertainty, which is a margin of its own.
The check also fails on a clock pin that no clock reaches, on a missing corner
or mode, and on a report that it cannot read. ``SKEW_LIMIT_PS`` can tighten the
limit, and the script refuses a larger one.

Run it with::

    make flat-skew

Results on the current layouts
------------------------------

These figures come from ``make flat-timing flat-skew`` on the partition's
route 9 in ``build/channel`` and the top's route 13 in ``build/top_layout``
(the RTL of commit 85548d0, the top repaired after routing with a 16 ps hold
margin). Both checks pass.

=======  ======  =================  ================  ====================
corner   mode    setup slack (ps)   hold slack (ps)   failing endpoints
=======  ======  =================  ================  ====================
SS       func    +102.3             +24.8             0
SS       shift   +1,086.2           +24.8             0
FF       func    +270.7             +6.8              0
FF       shift   +1,162.0           +6.8              0
=======  ======  =================  ================  ====================

The worst setup path at SS runs from a partition's last scan flop to
``scan_out[2]``, and the worst hold path at FF lies inside a partition's
decoder (``stage1_data[126]`` to ``stage2_data[126]``), where the partition
alone shows +4.9 ps. The top alone shows +13.5 ps of hold at FF in sign-off.
Flat, the port budgets count from the mean arrival of all the block's
registers, which lies earlier at FF than the top's own (253.8 ps against
262.8 ps on route 13), so the descriptor inputs lose that much hold. The
top's route 6, repaired after global routing with a 3 ps hold margin, failed
this check on four descriptor inputs (worst ``desc_data[12]``, -6.4 ps) while
the top alone read +3.3 ps. Route 11, with a 12 ps margin, failed on
``desc_data[34]`` by 1.6 ps after its engine grew and its registers came
later. The top now repairs with a 16 ps margin. An earlier top, whose DRAM and
SIMD ports reached the partition pins with no buffer and whose partitions'
registers were clocked up to 100 ps ahead of the top's, failed on 266
endpoints at FF (worst -6.5 ps, the inputs of the partitions next to each
edge).

The issue loop closes in one cycle at both corners. The worst path of each side:

======  =======  ================================================================================  ==========  ==============
corner  side     path                                                                              slack (ps)  data path (ps)
======  =======  ================================================================================  ==========  ==============
SS      command  ``u_engine.cmd_res_discard`` to ``u_channel0/u_events.evt_drain_ready[2]``        +316.0      797.0
SS      event    ``u_channel0/u_events.evt_row_done[0]`` to ``u_engine.cmd_row_addr[8]``           +273.8      900.3
FF      event    hold, ``u_channel1/u_events.evt_slot_free[7]`` to ``u_engine.u_slots.seen[29]``   +25.8       84.9
======  =======  ================================================================================  ==========  ==============

The event side leaves 274 ps of the cycle, against the 370 ps that the loop's
table in ``doc/floorplan.rst`` keeps in reserve: the loop's logic sits at the
west end of the centre region, about 130 um from the eastern partitions' event
pins. The command side's worst paths are the stream job messages
(``cmd_op_*``, ``cmd_res_*``), which the partition writes into its job queues
in the cycle they arrive (``doc/specification.rst``, *Issue pipeline*). The
group queues' promotion is not on the loop: it starts at the queue registers
and the issue register and ends at the queue registers.

Clock arrivals at SS and FF, functional mode (shift mode reads the same):

==================================  ==============  ==============
sinks                               SS (ps)         FF (ps)
==================================  ==============  ==============
registers                           393.7 to 442.6  243.6 to 273.3
SRAM clock pins                     405.3 to 440.8  252.6 to 277.3
registers and SRAM pins, judged     48.9            33.7
clock gate inputs, shown            335.6 to 407.6  209.7 to 251.6
worst setup pair, shown             145.8 (105.8)   104.8 (64.8)
==================================  ==============  ==============

The latest register at SS is in the engine's group queues
(``u_engine.g_group[0].u_queue``), and the latest SRAM pin the descriptor
SRAM's (``u_queue.u_ram``), whose leaf buffer hangs on the register tree. The
worst pair, with the figure without the 40 ps uncertainty in parentheses, runs
from ``u_queue.desc_ready`` to the ingress clock gate
``u_queue.u_ingress_gate``, a gating check.

Seen to fail
------------

Each check was run on bad inputs of its own, in scratch folders under
``build/flat`` that were not kept:

=========================================================  =====================================================
input                                                      result
=========================================================  =====================================================
the partition SPEF cut to 1,000 of its 25,144 nets         ``91632 loaded drivers ... without parasitics``
                                                           at both corners, ``FLAT TIMING FAIL: 7 problems``
the partition SPEF with no nets at all                     the flat session stops (``STA-1670``), make fails
the FF report left out                                     ``no report for corner ff``
a slack line cut short                                     ``unparsed line: slack shift setup 1085.0 hold ps``
one issue-loop line removed                                ``no hold path of the issue loop through
                                                           u_channel2/evt_fill_ready*``
a partition register added to the flat unconstrained list  ``... is unconstrained flat, but the partition's own
                                                           constraints time it``
FF skew report of route 3, limit 60 ps                     ``register and SRAM clock arrivals spread over 70.1 ps``
FF skew report without a CRPR line                         ``report_clock_skew for ('func', 'setup') has no
                                                           crpr line``
FF skew report with no launch and capture pair             ``report_clock_skew found no launch and capture
                                                           pair``
a limit of 130 ps                                          ``a limit of 130 ps is looser than the
                                                           specification's 100 ps``
=========================================================  =====================================================

The pass path was run on real reports too: the SS timing report alone passes
``check_flat_timing.py``, and the FF skew report alone passes
``check_clock_skew.py`` at 100 ps.

SLVT share and summed IR drop
-----------------------------

``scripts/check_vt_share.py`` counts the standard cells of the top's routed DEF
and of the partition's, the partition once for each of its four instances, by
their flavour, leaving out taps, fill and decaps, and holds the SLVT share to
25% of the block (``make vt-share``). ``scripts/check_ir_sum.py`` reads the
static drop of each rail from both levels' sign-off reports
(``build/signoff/NAME/report.json``, the *ir* check) and holds their sum to 2%
per rail, since a partition's drop from its M6 pins adds to the top's drop to
those pins (``make ir-sum``). It fails on a report without an *ir* check, a drop
that it cannot read, a rail that is missing, a level given twice or a single
level.

========================================  =============================================
input                                     result
========================================  =============================================
the routed DEFs, a limit of 0.5%          ``SLVT share 0.63 % is over 0 %`` (the limit
                                          is printed rounded)
a block name that the top does not hold   ``the top has no instance of kamnik_chanel``
the partition's report given twice,       ``kamnik_channel is given twice`` and
limit 0.4%                                ``VDD drops 0.488 % over both levels, over 0.4 %``
the partition's report alone              ``the sum needs the reports of both levels``
a report without an ir check              ``... has no ir check``
========================================  =============================================

On the partition's route 9 and the top's route 13, ``make vt-share`` passes
(579 SLVT cells of 111,943, 0.52%), and so does ``make ir-sum`` on their
sign-off runs: VDD 1.45% and VSS 1.43% over both levels, against 2%. On the
top's route 7 it failed (VDD 2.13%, VSS 4.01%).

What is not judged
------------------

* The SS and FF sessions read the same parasitics, because the platform has a
  single extraction model. Coupling is taken as ground capacitance.
* The issue loop is listed in the functional mode only. Shift-mode paths across
  the boundary count in that mode's worst slack.
* The reset synchronizers' first stages (``u_reset.u_core_sync`` and
  ``u_reset.u_wrck_sync``) are unconstrained endpoints for the layout tool in
  the top alone and flat alike, although their ``set_max_delay`` bound is
  timed as a path.
* Both checks run in ``make signoff`` after the sign-off command
  (``own-checks``), not in CI, which has no routed layout.
