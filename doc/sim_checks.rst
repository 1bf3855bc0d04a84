Scan shift and reset simulations
================================

The sign-off command does not trace scan chains or judge the resets from an
unknown start, so two simulations of our own cover them. Both run in the
four-state simulator named in ``tools/README.rst``, and their make rules are in
``tools/sim_checks.mk``. A check passes only when the simulator exits 0 and the
bench has printed its pass line (``SCAN PASS`` or ``RESET PASS``).

Scan shift
----------

Every flip-flop is an ``SDFH`` scan flop on one of the chains that the
specification lists (*Clocks, resets and modes*): two ``clk`` chains in each
partition, two ``clk`` chains and one ``wrck`` chain of the top's own, and the
partitions' chains passing through the top on ``scan_in[7:0]`` and
``scan_out[7:0]``. ``SDFH`` has only ``QN``, so each flop inverts the bit it
passes on. Buffers and inverters that repair added between the links invert or
not as their cell does.

The check reads the routed netlist of each level that the flat timing rules
use, ``build/flat/LEVEL/12_final.v``, which ``flow/netlist.tcl`` writes from
the layout folder's ``12_final.odb``, leaving out the cells that have supply
pins only. ``scripts/scan_chains.py`` then traces every
chain backwards from its ``scan_out`` port, through ``QN`` and ``SI`` of the
scan flops, lockup latches, buffers and inverters, and at the top through the
partition's own chains, until it meets a ``scan_in`` port. It fails when:

* a chain meets a cell of any other kind, a constant or a net without a driver,
* ``scan_out[k]`` is reached from any port but ``scan_in[k]``,
* a scan flop is on no chain or on two,
* a chain mixes clocks or edges, or shifts on a clock other than ``clk`` or
  ``wrck``,
* a chain ends on the first stage of a synchronizer,
* the number of chains differs from the level's (2 or 11), or a chain's length
  differs from the stitch step's report (``7_global_scan.txt``).

The trace gives each chain its length, its inversion and its clock, which the
script writes as an include for the bench. The bench
(``tests/signoff/scan_shift_channel_tb.sv``, ``scan_shift_dma_tb.sv``) holds
``test_mode`` and ``scan_en`` at 1, every other input at 0, and shifts all
chains at once, the ``clk`` chains at 10 ns and the ``wrck`` chain at 20 ns.
The netlist starts from X with the kit's cell models and no timing. Each chain
(``scan_chain_checker.sv``) gets three phases. The flush and the walking one
take F shifts each, F being the longest chain plus 64, and the stream takes the
longest chain plus 256.

======================  ==================================================================
phase                   judged
======================  ==================================================================
flush, zeros            after F shifts the output is known, and its level is the inversion
walking one             the one comes out exactly once, and the shift it comes out on is
                        the length
pseudo-random stream    from the first bit through on, every bit out equals the bit sent
                        the traced length earlier, inverted by the traced parity
======================  ==================================================================

The measured length and inversion must equal the traced ones, and no output
may be X or Z once the first bit is through. The top runs with the
partition's routed netlist in each of its four slots, so its partition chains
are simulated gate by gate and not from a model. The SRAMs take their models
in ``rtl/macros``, and the clock gates take the kit's model. The kit has RVT
models only, so the rules make run-time copies under ``build/scan`` renamed to
the LVT and SLVT cells.

Four-state reset
----------------

The reset benches (``tests/signoff/reset_check_channel_tb.sv``,
``reset_check_dma_tb.sv``) start from X, run the clocks at their func-mode
periods (``clk`` 1.25 ns, ``wrck`` 20 ns) and, up to the first reset, hold
every input at its idle value: no request, descriptor, command or job, no IEEE 1500 access, no SIMD
handshake, ``test_mode`` and ``scan_en`` at 0, and the partition's latencies at
the top's reset values (16 and 8). The RTL takes the clock gate cell's model
from ``tb/cells``, as the other benches do. After eight cycles both resets fall
together for their minimum lengths of the specification's *Resets* section,
``rst_n`` for 64 ``clk`` cycles and ``wrstn`` for 4 ``wrck`` cycles. The
partition alone gets ``rst_n`` for 64 cycles.

Further resets of ``rst_n`` alone then fall where each judged output is high
in the cycle before core reset, so that a port that still acts in the first
cycle of reset shows as a 1. At the top, the second reset falls with a
descriptor word offered, a host period under way and every operand FIFO
holding a discarded job's zero beats (GROUP_ENABLE at 0, ``simd_op_ready``
low), the third in the cycle in which the first RD of a row is at the DRAM
pins, so that the next RD is due in the first cycle of reset, and the fourth
with a host request whose PREA is due then. In the partition, a second reset
falls with a discarded job's beats in the operand FIFO and a row and a column
command at the pins. A bench fails with "stimulus missed" when an output it
needs high is not. Each run goes on for 512 cycles after its last release.

Two things are judged at every mid-cycle sample:

* No control output is X or Z from the end of each reset (the rise of its pin)
  on.
* While the logic behind a port is in reset, the port takes no transfer. At the
  top, ``desc_ready``, ``host_mode_ack``, every ``dram_*_valid``,
  ``simd_op_valid`` and ``simd_res_ready`` are 0 from the fourth ``clk`` edge
  after ``rst_n`` falls to the fifth after it rises (cycles n+4 to m+4), and
  ``wsp_so`` is 0 from the third ``wrck`` edge after ``wrstn`` falls to the
  second after it rises. In the partition alone the DRAM valids and the two
  stream handshakes are 0 from the first edge after the fall to the second
  after the rise, because the partition registers its reset once and its
  port registers also clear from the pin.

=============================================  =========  ==============================================
outputs                                        judged     reason
=============================================  =========  ==============================================
``desc_ready``, ``host_mode_ack``              yes        handshakes of the descriptor and host ports
``wsp_so``                                     yes        IEEE 1500 serial output, low in ``wrck`` reset
``dram_row_valid``, ``dram_col_valid``         yes        command valids
``dram_row_cmd``, ``_bank``, ``_addr``,        yes        command fields, which have no reset but must
``dram_col_write``, ``_bank``, ``_addr``                  follow known values once the reset is over
``simd_op_valid``, ``simd_res_ready``          yes        stream handshakes
``evt_*``, ``err_*`` (partition)               yes        events and error reports to the top
``dram_wdata``, ``simd_op_data``               no         288- and 256-bit data buses, qualified by
                                                          their valids, with no reset by design
``scan_out``                                   no         in func mode it shows the last flop of a
                                                          chain, which need not have a reset
=============================================  =========  ==============================================

The same benches run on the routed netlists (the scan check's, with the
kit's cell models and no timing). There they also judge the registers:
``scripts/reset_state.py`` lists every flop that synthesis built with a
synchronous reset (its name ends in ``$_SDFF_...``), and each must be known in
the last cycle of reset. At the end of the run these are counted again, and
the flops without a reset are counted at both moments, for information only.
The RTL runs judge the ports alone.

Running the checks
------------------

============================  ================================================================
target                        does
============================  ================================================================
``make scan-shift``           netlists, chain trace and shift simulation of the partition,
                              then of the top
``make reset-check``          the reset benches on both levels' RTL and routed netlists
``make sim-checks``           both
``make sim-checks-faults``    every check on a bad input, which must fail with the report
                              of its fault
============================  ================================================================

``CHANNEL`` and ``TOP_LAYOUT`` name the layout folders. The rules read
``12_final.odb`` (through the netlists under ``build/flat``) and
``7_global_scan.txt`` there as plain files and never start a layout stage. ``SCAN_CHANNEL_NETLIST`` and
``SCAN_TOP_NETLIST`` take another netlist, ``SCAN_RUN`` and ``RESET_RUN``
another output folder, and ``RESET_ARGS`` the benches' plusargs
(``+reset_cycles=N``, ``+wrck_reset_cycles=N``). Results go to ``build/scan``
and ``build/reset``.

Results
-------

Both checks passed with ``make sim-checks`` on the partition's route 9 in
``build/channel`` and the top's route 13 in ``build/top_layout`` (the RTL of
commit 85548d0, inside ``make signoff`` at commit 1532529).

==========  ========================  ======  ========  ========  =================================
level       chains                    clock   length    inverted  buffers and inverters on the chain
==========  ========================  ======  ========  ========  =================================
partition   0                         clk     2,299     yes       1,118 and 50
partition   1                         clk     2,299     yes       1,594 and 12
top         0 to 7 (partitions)       clk     2,299     yes       7 to 13 at the top
top         8                         clk     907       yes       577
top         9                         clk     907       yes       615
top         10                        wrck    84        no        92
==========  ========================  ======  ========  ========  =================================

An earlier run, on the partition of commit 832f234 and on a trial layout of it
(in a scratch folder that was not kept), passed in the same way.

In every run the measured lengths and inversions equalled the traced ones,
every bit out from the first one through compared equal (4,983 bits of each
partition chain, 6,375 to 7,198 of each of the top's own chains), and the
traced lengths equalled the stitch reports. Every scan flop lies on one chain: 4,598 in the partition and 1,898
in the top.

======================================  ======================================================
reset run                               result
======================================  ======================================================
partition RTL                           pass
top RTL                                 pass
partition netlist                       pass, 228 registers with a reset all known
top netlist with four partitions        pass, 2,089 registers with a reset all known in reset
======================================  ======================================================

Two observations from the run on commit 832f234 stand beside the passes. The
runs on routes 12 and 13 were read for the first only, and show the same
count of 11 registers.
In the top netlist, 11 registers with a reset are X again at the end of the
run: the issue register's
``cmd_op_buffer``, ``cmd_op_discard``, ``cmd_res_buffer``, ``cmd_res_discard``,
``cmd_res_slot``, ``issued_read_group`` and ``issued_result_group`` in
``u_engine``. After the release they load the heads of the read and result
queues every cycle, and the queues' storage has no reset. The RTL shows the
same for all but ``cmd_res_slot``. The users we read (the slot trackers and
the group queues in the top, and the partition's job inputs) take them with
``cmd_op_valid`` or ``cmd_res_valid``, which stay 0, and in the run no output
and no other register with a reset went unknown.

Second, the partition's DRAM command fields have no reset of their own and
come from the top's issue register through two stages. In the top netlist they
are X for the first two cycles after the core reset has acted, while the RTL
shows them known. Both are known from the end of reset on.

Bad inputs
----------

``make sim-checks-faults`` runs each check on a bad input and passes only
when each fails with the report of its fault. ``scripts/netlist_faults.py``
writes the faulty copies of the partition netlist, on the middle flops of
chains 0 and 1 and on the first flop with a reset. It was run on
``build/channel`` and on the trial layout above, and every fault was rejected:

=================================  ==============================================================
bad input                          report (``build/channel``)
=================================  ==============================================================
``cut``: a flop's SI on its D net  trace: ``scan_out[0]: net _15623_ is driven by AO32x1...``
``swap``: SI nets of two chains    trace: ``scan_out[1] is reached from scan_in[0]``
exchanged
``enable``: a flop's SE on the     shift: chain 0 never shows the walking one, 7,342 errors. The
idle port ``cmd_row_valid``        trace passes, since it does not read SE.
``+reset_cycles=0``                5,373 unknown control outputs, 36 outputs active in reset
``+reset_cycles=3``                18 unknown control outputs, 5 active in reset
``+wrck_reset_cycles=0``           36 unknown control outputs (``wsp_so``), 2 active in reset
``noreset``: a reset flop's D on   1 of 228 registers with a reset unknown in the last cycle of
its own QN                         reset (``u_command.dram_col_valid``)
=================================  ==============================================================

On the trial layout the cut left 1,037 flops on no chain, because the
flop's D net led back into chain 0 further up, and with the moved SE the
walking one came out after 1,262 shifts (646 errors). The rest read as above.

What is not checked
-------------------

The shift runs without timing, so shift-mode setup and hold stay with the
timing sign-off. Capture, the clock gates' enables in func mode and any test
pattern beyond the flush, the walking one and the stream are not simulated.
No chain has a lockup latch or a falling-edge flop. The trace takes a latch as
a link without a shift, and the script refuses a falling-edge chain. The
register check relies on synthesis' names for registers with a reset. It
fails when a netlist has none of them, and it does not reach the RTL.
