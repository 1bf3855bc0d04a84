Route 12: the flow's hold at FF against sign-off's
==================================================

The top's stage report of route 12 read hold at FF as +16.0 ps, sign-off
+4.8 ps and the flat check +2.5 ps, all on the descriptor inputs
(``desc_data[18]`` into ``u_queue.ingress_data[18]``). Route 11 showed the same
gap of about 13 ps. The layout is route 12's (commit 9defb1f), and nothing in
it changed for this record.

Cause
-----

We timed the one path in the flow's own session (``flow/top_open_scenes.tcl``
on ``12_final.odb``), once on the router's extraction and once on sign-off's
SPEF, and compared both with sign-off's report line by line.

==========================================  ==========  ===========  ========
func FF, ``desc_data[18]`` hold (ps)        flow        flow with    sign-off
                                                        sign-off's
                                                        SPEF
==========================================  ==========  ===========  ========
reference register of the port budget       held_valid  held_valid   read\_
                                            [0]         [0]          pointer
                                                                     [2]
launch: reference register's clock arrival  287.1       301.6        293.3
data from the port to the D pin             62.1        60.4         60.4
capture clock at ``ingress_data[18]``       317.1       335.7        335.6
slack                                       19.0        13.1         4.8
==========================================  ==========  ===========  ========

Two things differ, and neither is a margin:

* **Extraction.** The router's own extraction for timing reads the
  clock trunk lighter than the full extraction that sign-off makes (the first
  three stages from the ``clk`` port 11.7 ps earlier on the capture side).
  With sign-off's SPEF in the flow's session the capture and data sides equal
  sign-off's to 0.1 ps, and 5.9 ps of the gap is gone. Setting the cut
  resistances as sign-off does changed nothing: the database already holds the
  platform's values.
* **The port budget's reference register.** The SDC counts the descriptor
  port's budget from the register nearest the mean clock arrival
  (``at_mean_arrival``). The flow's sessions load both corners, and with
  several corners that helper picks the register nearest the mean at every
  corner, ``u_collector.held_valid[0]``. Sign-off times one corner a session
  and picks the register nearest the FF mean, ``u_queue.read_pointer[2]``,
  whose arrival lies 8.3 ps earlier at FF. An earlier launch is an earlier
  data arrival, so hold reads 8.3 ps worse.

The flat check counts the budget from the mean over the partitions' registers
too, which lies earlier still, and reads 2.5 ps.

Fix
---

Each level now gets a final timing stage (``flow/final_timing.mk``): its DEF
is extracted in full (``flow/extract.tcl``, the same extractor, rules and cut
resistances as sign-off), and each mode and corner is timed in a session of
its own (``flow/final_timing.tcl``), so that the SDC picks each corner's own
reference register. ``make channel-final`` and ``make top-final`` write
``12_final_timing.txt`` with one line a mode and corner, and the constraints as
applied beside it. The layout stages are unchanged, so the layouts are too:
the clean-clone rebuild of commit 214c246 gave the same DEF and GDS at both
levels.

On route 12 and partition route 8 (commit 60b718f, reports of ``make
top-final-timing channel-final-timing``, 51 s on 8 jobs):

==============================  =============  =============  =============  =============
figure (ps)                     top, stage     top, sign-off  partition,     partition,
                                                              stage          sign-off
==============================  =============  =============  =============  =============
func SS setup / hold            85.5 / 30.7    85.5 / 30.7    120.3 / 11.2   120.3 / 11.2
func FF setup / hold            250.7 / 4.8    250.7 / 4.8    162.1 / 3.6    162.1 / 3.6
shift SS setup / hold           990.4 / 38.1   990.4 / 30.7   8864.6 / 11.3  8893.2 / 11.2
shift FF setup / hold           1113.4 / 9.1   1113.4 / 4.8   8908.0 / 4.2   9055.9 / 3.6
==============================  =============  =============  =============  =============

Every figure of the functional mode equals sign-off's. The old stage report
(``12_final.txt``, both corners in one session on the router's extraction)
still reads +16.0 ps and stays as the stage's own view.

What is left
------------

In shift mode the stage picks another reference register than sign-off: the
mean of the clock arrivals over the registers is 309.8 ps at FF in our shift
session against 313.5 ps in the functional one, and sign-off's shift run picks
the functional mode's register (``read_pointer[2]``), where ours picks
``u_engine.u_timers.g_bank[9].kept_count[5]``. Our shift hold therefore reads up
to 7.4 ps better than sign-off's. Why sign-off's shift session finds the
functional mean was not found. Shift hold is judged by sign-off, and the flow's
shift figures are not used to decide a repair.

The route stage's own repair still times both corners in one session on the
router's extraction, so it works from the optimistic figure. Route 12 keeps a
16 ps hold margin there, which this gap (14 ps on the worst path) had used up.
The exclusion revision's ECO decides its repair from the final timing stage.
