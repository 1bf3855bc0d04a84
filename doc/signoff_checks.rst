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

``scripts/check_clock_skew.py`` holds two figures of each corner and mode to the
specification's limit of 100 ps (``doc/floorplan.rst``, *Clocking*). The first
is the spread of the arrivals over all sinks. The second is the worst launch
and capture pair as ``report_clock_skew`` gives it, for setup and for hold,
which counts the clock uncertainty and CRPR in. The check also fails on a clock
pin that no clock reaches, on a missing corner or mode, and on a report that it
cannot read. ``SKEW_LIMIT_PS`` can tighten the limit, and the script refuses a
larger one.

Run it with::

    make flat-skew

Results on the current layouts
------------------------------

These figures come from ``make CHANNEL=build/channel_gap
FLAT_PARTITION_VIEW=build/channel/views/kamnik_channel_ss.lib flat-timing
flat-skew`` on the partition in ``build/channel_gap`` and the top in
``build/top_layout``. Both checks fail.

=======  ======  =================  ================  ====================
corner   mode    setup slack (ps)   hold slack (ps)   failing endpoints
=======  ======  =================  ================  ====================
SS       func    +44.1              +11.2             0
SS       shift   +1,085.0           +11.2             0
FF       func    +239.2             -6.5              266 (hold)
FF       shift   +1,165.4           -6.5              266 (hold)
=======  ======  =================  ================  ====================

The worst setup path at SS is a partition's last scan register to the top's
``scan_out[3]``, which the functional mode holds to the host port's budget.

All but two of the FF hold misses lie at or across the partition boundary:

==========================================================  ==========  ==========
paths                                                       endpoints   worst (ps)
==========================================================  ==========  ==========
``simd_res_*_pc0`` and ``_pc1`` to the partitions' result   69          -6.5
pin registers (``u_result.pin_data``, ``pin_full``)
``dram_rdata_pc3`` to ``u_channel3/u_read.rdata_word``      193         -2.3
``u_channel1/u_read.err_beat[0]``, ``err_symbol[0]`` to     2           -0.4
``u_collector.g_held[1]``
``desc_data[7]``, ``[9]`` to ``u_queue.ingress_data``       2           -0.7
==========================================================  ==========  ==========

The first two groups are the top's input ports that reach a partition pin with
no buffer of the top's own, on the partitions next to that edge. Alone, the
levels' finish reports show +3.8 ps (partition) and +3.1 ps (top) of hold at
FF. Flat, the port's early budget counts from a reference register whose early
arrival carries the OCV of the whole tree, against the late clock of the
partition's pin register. The collector paths are register to register across
the boundary, and the collector's registers are clocked 22 ps (FF) to 32 ps
(SS) after the partition's launching registers. The ``desc_data`` paths stay in
the top. Flat, the port budgets count from the mean of all registers, which at
FF is 15 ps earlier than the mean of the top's registers alone.

The issue loop closes in one cycle at both corners. The worst path of each side:

======  =======  ===============================================================================  ==========  ==============
corner  side     path                                                                             slack (ps)  data path (ps)
======  =======  ===============================================================================  ==========  ==============
SS      command  ``u_engine.cmd_res_buffer[1]`` to ``u_channel0/u_events.evt_drain_ready[2]``     +255.6      860.2
SS      event    ``u_channel2/u_events.evt_row_done[7]`` to ``u_engine.cmd_row_addr[12]``         +223.1      955.2
FF      command  hold, ``u_engine.cmd_op_buffer[1]`` to ``u_channel3/u_operand.u_jobs``           +113.4      141.8
FF      event    hold, ``u_channel1/u_events.evt_slot_free[7]`` to ``u_engine.u_slots.seen[29]``  +41.4       91.3
======  =======  ===============================================================================  ==========  ==============

The event side leaves 223 ps of the cycle, against the 370 ps that the loop's
table in ``doc/floorplan.rst`` keeps in reserve. The command side's worst paths
are the stream job messages (``cmd_op_*``, ``cmd_res_*``), which the partition
uses before any register of its own.

Clock arrivals (midway between early and late, functional mode; shift mode
reads the same):

=========================  ==============  ==============
sinks                      SS (ps)         FF (ps)
=========================  ==============  ==============
all, spread                324.9 to 447.5  199.4 to 273.1
                           (122.6)         (73.8)
registers                  388.2 to 447.5  235.7 to 273.1
SRAM clock pins            398.5 to 441.9  240.2 to 268.1
clock gate inputs          324.9 to 425.9  199.4 to 261.0
top's registers, mean      432.2           261.8
partitions' registers,     400.3           245.3
mean
worst setup pair           131.3 (91.3)    92.0 (51.9)
worst hold pair            -104.8 (-94.8)  -67.4 (-57.4)
=========================  ==============  ==============

The pairs are as ``report_clock_skew`` gives them, with the figure without the
clock uncertainty (40 ps setup, 10 ps hold) in parentheses. At SS the check
fails on all three figures. The spread comes from the clock gate inputs in the
partitions' read decoders (``u_read.u_decoder.u_stage1_gate``), which sit
upstream of their registers, against the top's error collector registers,
the latest sinks. Registers and SRAM pins alone spread over 59.3 ps. The worst
setup pair runs from ``u_engine.cmd_res_valid`` to a clock gate in
``u_channel2/u_result``, and the worst hold pair from ``u_channel2/u_read`` to
``u_collector``. FF passes.

The partition rebuilt in ``build/channel`` gives the same picture under the
same top (``make FLAT=build/flat/channel_rebuilt flat-timing flat-skew``):
setup +26.2 ps and hold +7.1 ps at SS, hold -5.1 ps at FF on 482 endpoints (479
of them ``dram_rdata_pc2`` and ``_pc3`` into ``u_read``), an issue loop with
+232.0 ps of setup slack at SS and +37.3 ps of hold slack at FF, and clk
arrivals spread over 125.6 ps at SS.

Seen to fail
------------

Each check was run on bad inputs of its own, in ``build/flat/demo_spef`` and
``build/flat/demo_report``:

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
FF skew report, limit 60 ps                                fails on the spread (73.8) and both pairs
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

What is not judged
------------------

* The SS and FF sessions read the same parasitics, because the platform has a
  single extraction model. Coupling is taken as ground capacitance.
* The issue loop is listed in the functional mode only. Shift-mode paths across
  the boundary count in that mode's worst slack.
* The top alone was judged with the partition view in
  ``build/channel/views``, not one written from ``build/channel_gap``, which
  has no views. Only which boundary paths are constrained depends on it.
* The reset synchronizers' first stages (``u_reset.u_core_sync`` and
  ``u_reset.u_wrck_sync``) are unconstrained endpoints for the layout tool in
  the top alone and flat alike, although their ``set_max_delay`` bound is
  timed as a path.
* Neither check is part of ``make signoff`` yet.
