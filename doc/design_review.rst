Design review
=============

The plan of Kamnik-DMA was reviewed before any design work, against the
requirements, by working concrete cases through it. Rows 1 to 16 are the faults
found then, rows 17 to 21 a second set of cases whose fixes are in the
specification, and row 22 a later case of the same kind. Rows 23 to 32 come
from the same kind of review of the bank-group exclusion revision's
specification, made before its cases and its sign-off were written. Rows 33 to
41 come from working concrete cases through the 1 GHz grade's plan
(``doc/grade_1ghz.rst``) after its first placement and route. Each row
gives the failing case, its severity, the fix now in the specification (or
why there is none) and the run that checks it, or says that none does.

Runs are named as follows: a top-level testbench run by its case name (for
example ``inplace``), a Murphi run as ``protocol`` or ``issue_pipeline`` with
its configuration (see ``formal/README.rst``), and the timing checks by what
they time. A row names the check that covers its case. The testbench runs,
flat timing, the scan shift simulation and hold at FF keep their results with
their own runs, and the Murphi results are in ``formal/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 35 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A result row is drained as soon as it is complete. Its WR goes through
       three registers, so the drain overlaps the next fill of the same buffer
       by WL + 1 cycles, and the write rate settles near 64/(65 + WL) of full
       (23.7 GB/s at WL = 4).
     - high
     - A result row waits while the result stream fills the other write
       buffer and is drained while the stream is back on that buffer, so each
       write buffer holds one filling and one waiting row. The drain start
       follows ``evt_drain_ready``.
     - ``workload`` (FIGURE write_gbps)
   * - 2
     - ``simd_op_ready`` low for two cycles pushes the end of an operand drain
       into the next DRAM fill of the buffer, and decoded read data cannot
       wait.
     - medium
     - The DRAM fill and the write drain always win the buffer port. A SIMD
       side access that meets them waits and keeps its slot, and a four-beat
       FIFO on each stream absorbs short stalls.
     - ``backpressure``
   * - 3
     - Credits counted per bank group let a read row into a slot that a result
       row is filling, when two groups share a buffer (fewer than four
       buffers) or when a group is used in place.
     - high with fewer than four buffers, medium with four
     - Slots are held per buffer and shared by both directions. Every read and
       every result row reserves a slot before it starts.
     - ``protocol`` (no slot filled twice or reserved while held)
   * - 4
     - A flag computed in cycle t does not see the decision of cycle t. With a
       slot reserved in t, the flag still reads free in t+1 and the slot is
       given out twice.
     - medium
     - Each flag is computed for both outcomes of the decision, the issue
       register selects between them in t+1, and the partition events enter
       as the last terms.
     - ``issue_pipeline`` (late flags equal the slot states and timers in
       every cycle)
   * - 5
     - The four partitions decode the same beat, so four error reports can
       arrive in one cycle. One bad lane fills the 32-entry log in 40 ns while
       the IEEE 1500 port reads about one entry per microsecond, and an
       uncorrectable report is lost.
     - medium
     - One held report per partition, uncorrectable reports written first,
       repeated corrected reports counted per partition and bank group, and a
       sticky overflow flag. The collector sits beside the scheduler.
     - ``errors`` (write order, counters), ``error_log`` (its last part
       fills the log, loses reports to full held registers and to the full
       log, and reads the overflow flag before and after ERROR_CLEAR)
   * - 6
     - In the exclusion revision, a bank group excluded in mid-row leaves its
       row unfilled. Every operand stream stops, the queue fills in 256
       cycles, and the packet that would clear the exclusion waits behind a
       full ingress.
     - high
     - GROUP_ENABLE takes effect at a row boundary, jobs of a disabled group
       are retired with a report, and packets are applied at the ingress
       without waiting behind descriptors.
     - ``disable``; for the exclusion revision see rows 23 and 24
   * - 7
     - ``rst_n`` alone leaves rows open in the DRAM while the top takes every
       bank as idle, so an ACT to an open bank, or a PREA inside tRAS or tWR,
       follows the release.
     - high
     - After core reset, and after host mode, every bank is taken as possibly
       open. The top waits ``recovery`` cycles, issues PREA and no ACT before
       tRP.
     - ``core_reset``
   * - 8
     - Resetting one side of the error log alone moves its Gray pointer by
       several bits in one edge (5 to 0), so the reader sees a wrong count.
       ``wrstn`` alone after a wrap makes old entries look new.
     - high
     - Each reset is synchronized into the other domain and clears both
       pointers, and the collector writes only while both sides are out of
       reset.
     - ``wrck_reset``
   * - 9
     - With fewer than four buffers, slots are overbooked as in row 3, and two
       single-port buffers cannot carry both directions at full rate.
     - high if fewer than four buffers are built
     - Slots per buffer as in row 3. The specification states the reachable
       rate for each buffer count, and four buffers are planned.
     - ``protocol`` shared-buffer run for the overbooking; the rate with fewer
       than four buffers is not yet covered
   * - 10
     - A precomputed host request and a separate broadcast register put the
       PREA at the DRAM pins six cycles after the request, one more than
       allowed.
     - medium
     - The issue register drives the broadcast and the registered request is
       a late term of the decision, so the PREA is at the pins in cycle h+4.
     - ``host`` (bound of five cycles)
   * - 11
     - The partition's port budgets left no room for a difference between the
       top's and the partition's clock arrival. The top path missed by about
       80 ps, and ``evt_`` at 900 ps left the partition 25 ps.
     - medium to high
     - The top's clock tree brings its registers to the partitions' arrival.
       Partition budgets are the top's, less the top wire and 65 ps of
       cross-level skew, and the ``evt_`` budget comes from the loop table.
     - flat timing of the issue loop
   * - 12
     - Clocking the SRAMs early to meet 60 to 65 ps of hold at FF costs 50 to
       70 ps at SS and takes the skew to 150 ps.
     - medium
     - SRAM clocks stay balanced with the flops. Delay cells go on the short
       SRAM inputs only (at most 1,056 per partition, in the cell estimate).
     - hold at FF
   * - 13
     - The loop table took 50 ps of skew against the 100 ps budget, no clock
       OCV, and 300 um of wire where pc0 needs about 340 um.
     - low
     - The table totals 880 ps, which leaves 370 ps for the exclusion
       revision.
     - flat timing of the issue loop
   * - 14
     - The error reports of pc0 and pc2 ended in the west region, across the
       busiest channel from the scheduler that the exclusion revision
       changes.
     - low
     - The error collector and log sit in the centre beside the scheduler, so
       the reports cross the channel in the base design already.
     - not yet covered (the exclusion revision's comparison with the frozen
       design and its cell count, see row 28)
   * - 15
     - The only ASAP7 flop with an asynchronous clear has no scan version, so
       asynchronous reset synchronizers would leave the chains or need a
       hand-built scan mux.
     - low
     - Each reset is sampled by two ordinary scan flops, synchronous on both
       edges, and the minimum reset lengths count their cycles.
     - scan shift simulation
   * - 16
     - The loop table took 60 ps for the event flop's clock to output, where
       SDFHx1 (LVT) gives 86 ps at SS into 5.8 fF.
     - low
     - The table uses 90 ps, for 880 ps in all.
     - flat timing of the issue loop
   * - 17
     - With four buffers, RL = 20 and WL = 8, a RD at the pins in cycle 0
       writes its buffer in cycles 24 to 27, and a WR of the same buffer at
       the pins in cycle 19 reads it in 25 to 28. The single-port SRAM cannot
       serve both.
     - high
     - The top books each buffer's port per cycle (RD from t+RL+7 to t+RL+10,
       WR from t+WL+1 to t+WL+4), and a column command whose cycles are booked
       is not a candidate.
     - ``issue_pipeline`` (no write drain meets a DRAM fill), ``collisions``
       (fills and drains on one buffer at RL = 20, with column commands held
       back by the booking)
   * - 18
     - Retiring a disabled group's job skipped its row in the partitions'
       streams, so later rows were sent with the wrong data, and the slot of a
       retired result row was never drained and stayed held.
     - high
     - Retired jobs go to the partitions as discard jobs. A discarded read
       sends 32 zero beats, a discarded result takes 32 beats and drops them,
       and either frees its slot with ``evt_slot_free``.
     - ``disable``
   * - 19
     - Read rows can hold both slots of a buffer whose result rows wait for
       one. The SIMD units stop taking operands while they cannot deliver
       results, so the block hangs.
     - high
     - BUFFER_SPLIT per buffer, and read and result reservations wait
       independently. With reads three ahead in one bank group a result row
       still waited behind a read without a slot, so a complete result row now
       passes such reads (*Group queue order*). The four-deep group queue
       bounds the lead at four reads, which the specification states as a
       usage rule.
     - ``protocol`` (the hang without BUFFER_SPLIT, no hang at four rows
       ahead, the hang at five), ``issue_pipeline``, ``inplace`` (reads four
       ahead finish, both hangs on the RTL expected and ended by core reset),
       ``job_engine_tb``
   * - 20
     - A read row could reach the DRAM before an earlier result row to the same
       row and return the old data.
     - high
     - Rows of one bank group go to the DRAM in descriptor order.
     - ``protocol`` (a read sees the last result written before it),
       ``inplace`` (a result row, then a read of the same bank and row)
   * - 21
     - A write buffer had no spare slot to cover the delay of the credit
       events, so result rows lost rate.
     - medium
     - The top frees a result slot at the decision of its eighth WR without
       waiting for an event, and the drain start follows ``evt_drain_ready``.
       With WL = 31 the next row then wrote beat 0 one cycle before the drain
       read it, so WL is legal up to 30.
     - ``issue_pipeline`` (no beat overwritten before it is drained, at WL =
       30 and with the counterexample at 31), ``config_short`` (result rows on
       one buffer at WL = 30)
   * - 22
     - A core reset leaves the DRAM as it was but returns the timing
       registers to their reset values. After the host refreshes with
       tRFC = 280 and hands the DRAM back, a core reset a few cycles later
       gave a recovery of 104 cycles from the reset values, so the recovery
       PREA reached the DRAM inside the refresh (198 cycles after it in the
       ``core_reset`` case). Until the timings are written again, the tRP
       after that PREA and the ``host_mode_ack`` delay, when the host asks
       again during the recovery, were the reset value's 8 cycles as well.
     - high
     - After core reset the recovery is 1023 cycles and its PREA is followed
       by a tRP of 255 cycles, the largest values the registers can hold,
       whatever they hold. Nothing is decided in that wait, and a host request
       that rises in it is taken when it ends. With the request high at the
       recovery PREA, ``host_mode_ack`` rises 255 cycles after the PREA. The
       user writes the device's timings again before the first descriptor or
       host request.
     - ``core_reset`` (the DRAM model checks every command against the
       device's tRFC after the host's refresh, across the reset, and a reset
       in host mode with the request held), ``host`` (request in the wait)
   * - 23
     - The exclusion revision masks at dispatch. With RL = 16, an RD decided
       in cycle 1000 reports beat 2 in cycle 1026, and the bit is 1 from 1027.
       Up to four jobs already in the group's queue, the rest of the reporting
       row among them, still decide their ACT, RD or WR and PRE in both
       rotations, and their result rows are written into the group. The
       requirement says the group leaves the all-bank rotation, with the
       change inside the issue loop.
     - high as written
     - None to the behaviour, because masking the candidates hangs as in
       row 6. The specification states both deviations, the bound of four
       queued rows, its dependence on the SIMD side, and that no new gate is
       on the loop (*Deviation from the requirement*).
     - ``exclude`` (queued jobs finish, later descriptors are retired) and
       the revision's flat timing of the issue loop (``runs/top_eco_1.rst``)
   * - 24
     - A read row of group 1 fails in every beat of all four partitions
       during the sustained workload. The log is full about 32 cycles later,
       the reports of pc1 to pc3 are lost and the overflow flag is set.
       Later group-1 descriptors are retired, most of their retired-job
       reports are lost, and results computed from their zero rows are
       written into groups 2 and 3. An EXCLUSION_CLEAR overtakes the queued
       descriptors, so software cannot tell which of them ran. A read retired
       just before the clear and its in-place result row dispatched just
       after it leave a row overwritten from zeros with no trace.
     - high
     - The software view gives a recovery. Software stops writing the
       group's descriptors on its uncorrectable entry, waits until no job is
       in flight, reads the log empty, then clears the bit and writes the
       retired rows again. With the overflow flag clear these are the group's
       last N descriptors, N being its retired-job entries. With the flag set
       every descriptor written since software last read the flag clear with
       no job in flight is written again, and the specification lists what
       the log cannot tell.
     - ``exclude_overflow``: 128 reports in cycles 1794 to 1825, 93 of them
       lost and the overflow flag set, 15 reads of group 1 retired with 14 of
       their reports lost, every dispatch held to the model's
       ``dispatch.hex`` (the revision's bench run in ``tb/README.rst``). No
       case runs the software recovery itself
   * - 25
     - No base case writes 0x08, and none has a core reset after its start.
       On the revision, ``error_log`` excludes all four groups from about
       cycle 2025 to its end, so its later parts only retire descriptors,
       including the part that fills the log and loses reports. ``errors``
       excludes group 1 from about cycle 1674 and group 0 from about 2676,
       and loses half of its uncorrectable entries and its group-1 counter
       checks.
     - medium
     - The revision's versions of both cases write EXCLUSION_CLEAR 0xF before
       each later part of ``error_log`` (before cycles 17166, 32646, 62054 and
       93310) and after each uncorrectable report in ``errors``.
     - ``errors`` and ``error_log`` in ``tests/cases_exclusion``
   * - 26
     - The plan took 10 um2 of the 140 um2 that the loop window keeps free
       with an empty budget. Route 12 already covers 62.4% of the 400 um2
       window as routed, so the ECO would bring it to 64.9% and leave 0.4 um2
       before the floorplan check fails at 65%.
     - medium
     - The headroom is derived from the routed cover (10.4 um2). The ECO
       script places each new cell at the mean place of the cells it connects
       to, so the set gates sit near the error pins and the collector. The
       flops and the mask cells take about 2 um2 if all land in the window.
     - floorplan check on the ECO layout: 62.6% of the window
       (``runs/top_eco_1.rst``)
   * - 27
     - ``scripts/scan_chains.py`` compares the traced chain lengths with the
       base's stitch report (907 on each top ``clk`` chain), so a chain that
       gains the new flops fails the scan check on the ECO layout.
     - medium
     - The revision's scan check compares the trace with the ECO's own chain
       list, 911 flops on the chain that takes the four flops and 907 on the
       other.
     - scan shift simulation of the ECO layout: chain 8 shifts at 911 flops
       (``runs/top_eco_1.rst``)
   * - 28
     - No check counted the cells added or moved against 300, or compared the
       clock tree with the base. The plan named only flat timing, skew, scan
       and floorplan for the ECO layout, while both revisions must sign off at
       every level.
     - medium
     - The revision's sign-off configuration adds a frozen-design check that
       starts from route 12 and compares the clock tree except for the four
       new flops, with goals on ``cells_added`` and ``cells_moved``. The whole
       sign-off, the reset bench and the scan shift simulation on the ECO top
       are its done-criterion.
     - the revision's sign-off run: frozen check 6 of 6, 67 cells added and
       none moved (``runs/top_eco_1.rst``)
   * - 29
     - ``rst_n`` falls in cycle n and core reset holds from n+4, but the
       partitions' ``err_`` flops still show their cycle n+3 report in n+4.
       The plan said no report arrives during core reset and gave set and
       reset in no order, so a bit set in n+4 could survive the reset.
     - low
     - Core reset wins over a set in the same cycle, and the specification
       gives the bit's next state in that order.
     - ``group_exclusion_tb`` (a report in the first cycle of core
       reset)
   * - 30
     - Nothing tested that a report lost to a full held register still sets
       its bit, EXCLUSION_CLEAR with data bits 31:4 set, writes to 0x09, 0x18
       and 0x88, or the base ignoring a write to 0x08 (the base cases write
       only 0x01 to 0x07).
     - low
     - The revision's test plan adds these cases.
     - ``exclude_meetings`` (its first part loses the only report of a
       group, and a copy of the RTL patch in which a lost report sets no bit
       fails there at cycle 1646) and ``group_exclusion_tb`` (the decode); one
       run of the base's bench on ``exclude_meetings``' stimulus and
       ``descriptor_queue_tb`` (the base ignoring 0x08, ``tb/README.rst``)
   * - 31
     - The plan's slacks (366.3, 199.1 and 303.3 ps, and the 418 ps arrival)
       came from path reports outside the flow that no kept run holds. The
       path from GROUP_ENABLE through ``head_dispatch`` to the descriptor
       queue's head clock gate, and the collector's clock gate enables on the
       ``err_`` nets (among them the worst skew pair,
       ``u_collector.g_counters[3]`` to ``u_collector.g_held[3].u_held_gate``),
       were not listed.
     - low
     - The specification now gives the first ECO run's figures instead: the
       ECO stage times every path through a new cell on every scene, and the
       flat check reports the loop's worst path per partition and side. The
       two paths that were not listed are not reported by name.
     - ECO stage and flat timing on the ECO layout: the change's worst path
       +364.0 ps at SS, +21.1 ps hold at FF (``runs/top_eco_1.rst``)
   * - 32
     - The plan said that an uncorrectable report means a symbol pair. It can
       also come from three or more symbols, and such a beat can instead be
       miscorrected and set nothing.
     - low
     - The specification says two or more symbols and notes the
       miscorrection, and the partition's port table says uncorrectable beat.
     - no run, wording only
   * - 33
     - The grade's top would not meet 1.5% on VDD. A static drop is linear in
       the currents, and the base's worst VDD node, the error log SRAM at
       (388.8, 213.7) um with 8.54 mV (1.22%, release 1.0), scales with the
       grade's power by 1.23 to 1.25 (the SRAMs' clock pin energy and the
       cells' internal power scale, leakage and the log's ``wrck`` side do
       not) to 10.5 to 10.6 mV, 1.50% to 1.52%. VSS, at the south-edge port
       buffers under slot 4, lands at about 1.48%.
     - high
     - The grade places the error log SRAM under the M9 pair to the east,
       which carries bumps of both rails, instead of a pair without bumps
       (``error_log_ram_place`` in ``flow/kamnik_dma_1ghz_settings.tcl``).
       The plan quotes the measured drop.
     - sign-off ``ir`` of ``kamnik_dma_1ghz`` and ``make ir-sum`` on the
       grade (``runs/grade_1ghz_2.rst``)
   * - 34
     - The loop table at 1.0 ns no longer describes the path. It keeps 90 ps
       at the partition, 170 ps of wire to the decision and 380 ps of decision
       and select, and finds 120 ps left. On the grade's first placement pc0's
       worst event path spends 110.4 ps to its pin, 200.8 ps in four
       repeaters to the first decision gate and 480.3 ps in 13 cells of
       decision and select, 854.5 ps with setup and uncertainty against the
       table's 740 ps for the same terms, which with the table's 140 ps of
       skew and clock OCV leaves 5.5 ps.
     - high
     - The plan no longer budgets the loop by the table. The loop closes on
       the flat check at 1.0 ns, per partition and side, and the plan gives
       the measured figures. The first grade route keeps 39.9 ps on pc2's
       event side, the worst.
     - flat timing and ``loop-wires`` on the grade (``runs/grade_1ghz_1.rst``,
       ``runs/grade_1ghz_2.rst``)
   * - 35
     - The grade's placed report gave only the event side of the loop, and
       only three of the four event buses: ``evt_fill_ready``, pc3's worst in
       the base, and the command side through each partition's ``cmd_*``
       pins had no row. At 1.0 ns the base's command side would keep 30.2 ps
       for pc0.
     - medium
     - ``flow/top_report_timing.tcl`` lists all four event buses and the
       command side. The flat check already judged both sides and every bus.
     - the placed report's loop table and the flat check on the grade
   * - 36
     - The partition's budget rule counts 60 ps of top wire and 65 ps of skew
       beyond the top's external delay, but the top's port buffer comes on
       top of the wire. The far row's DRAM inputs took 52.6 ps in a BUFx4 and
       68.8 ps of wire (121 ps) on the first placement, and
       ``simd_op_ready_pc3`` 60.2 + 43.4 ps on the first global route, where
       it missed by 42.8 ps. With a BUFx12f it took 22.7 + 32.8 ps and passed
       by 24.5 ps, 29.3 ps of which came from a new partition view and not
       from the buffer.
     - medium
     - The plan states the buffer beside the rule with the measured figures.
       The DRAM inputs keep their margin because the partition takes them
       one register behind the pin. The handshake rests on the strong buffer,
       the partition's view and the partitions' clock arrival, which the
       grade sets level with the top's registers.
     - sign-off setup at SS of ``kamnik_dma_1ghz`` and the flat check
       (``runs/grade_1ghz_2.rst``)
   * - 37
     - The top's port table leaves 280 ps for a host or descriptor input at
       1.0 ns, but the budget counts from the reference register's late
       arrival while the capture register is timed at its early one. On
       ``desc_data[14]`` into ``u_queue.ingress_data[14]`` 62.1 ps go to the
       clock before any cell, about 43 ps of them the 5% derates, and
       136.8 ps of hold delay for FF leave 18.0 ps.
     - medium
     - The plan counts the clock's OCV and spread out of the time left and
       names the host and descriptor inputs as the top's thinnest port
       paths, which the run records list by class at SS and FF.
     - final timing by port class at SS and FF (``runs/grade_1ghz_1.rst``,
       ``runs/grade_1ghz_2.rst``) and sign-off's slack check
   * - 38
     - The plan said nothing of hold at FF, where the grade's margins are a
       few picoseconds. The first grade partition held ``dram_rdata[34]`` into
       ``u_read.rdata_word[34]`` by 3.1 ps in the flow's stage report and by
       0.0 ps in the final timing stage.
     - medium
     - The grade's partition pads the ends that miss 8 ps on the routes
       (``route_hold_margin``, 3 ps in the base); the top keeps the base's
       16 ps. The run records take hold from the final timing stage.
     - final timing at FF of both grade levels (partition +5.1 ps on the
       next route) and sign-off's hold at FF
   * - 39
     - The plan's SRAM estimate (295 + 30 ps at SS against 218 + 22 ps
       typical, 85 ps more, on a read path with 64 ps) concluded that about
       10 ps would be left. The subtraction gives -21 ps, and -37 ps at the
       upper ratio of 1.42. The 64 ps was a placed figure with ideal clocks.
       No figure was given for the descriptor SRAM's read path.
     - medium
     - The plan gives the arithmetic, the routed read path and the top's
       SRAM paths, and states that the estimate misses by up to 17 ps on the
       staging SRAM's read. Sign-off times the kit's typical view, so this
       stays a listed risk (README, *Known weaknesses*).
     - none; the kit has no SS view of its SRAMs
   * - 40
     - The grade's design files run only the workload at 1.0 ns; the other
       eleven runs stay at 1.25 ns because ``tb/model_checker.sv`` holds the
       LOG_READ values for 1.25 ns. The specification's minimum ``rst_n``
       length was 64 ``clk`` cycles, given as covering 4 ``wrck`` cycles,
       which at 1.0 ns is 64 ns and 3.2 ``wrck`` cycles, and no run checked
       the core reset's crossing into ``wrck`` at that length.
     - medium
     - The specification gives the minimum as 80 ns, 80 cycles at 1.0 ns.
       The reset benches take the clock period as a plusarg, and the grade's
       reset check runs at 1.0 ns with 80 cycles. The testbench is the
       released one, so its cases with LOG_READs keep 1.25 ns, as the grade's
       design files say.
     - the grade's reset check (RTL and netlists) at 1.0 ns; the testbench's
       ``wrck_reset``, ``both_resets``, ``core_reset`` and ``error_log`` runs
       at 1.25 ns only
   * - 41
     - The plan's measured figures came from probe sessions and stage
       reports that no run record held, and three statements did not match
       the files: the error pins' share (260 ps against the base's 310 ps),
       the scan path's figures, and a drop scaled by "switching" power where
       most of the scaled power is internal.
     - low
     - The plan names the run of each figure and the three statements are
       corrected.
     - no run, wording only
