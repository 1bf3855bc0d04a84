Kamnik-DMA specification
========================

Kamnik-DMA is the near-bank DMA engine of an HBM processing-in-memory base
die. It moves rows between four HBM pseudo-channels and the SIMD units of the
base die. Four identical partitions (``kamnik_channel``), one per
pseudo-channel, carry the data and its Reed-Solomon code. A shared top
(``kamnik_dma``) decides which DRAM command goes out in each cycle and
broadcasts it to the four partitions, which issue it in lockstep.

The block is built in ASAP7 for an 800 MHz core clock. This document is the
reference for the RTL, the reference model (``model/``) and the testbench.
The ports, the descriptor and packet formats, the configuration registers
and the log entry are tabulated in ``doc/interface.rst``, with the outcome
wherever two requests meet on one resource. This document gives the
operation and the exact cycle rules behind them.

Conventions
-----------

* Cycles are ``clk`` cycles (1.25 ns). "Cycle t" is the clock period that
  ends with rising edge t+1. A register "loaded in cycle t" shows its new value
  in cycle t+1.
* A valid/ready transfer happens in every cycle in which both are high at the
  rising edge that ends the cycle.
* Bit fields are written ``[msb:lsb]``. All multi-bit values are unsigned.
* "pc" is a pseudo-channel (0 to 3), "bg" a bank group (0 to 3), "bank" a bank
  inside a group (0 to 3). The 4-bit bank address is ``{bg, bank}``.

Levels, sizes and names
-----------------------

=================  ==============  ================================  ====================================
level              module          instances                         memories
=================  ==============  ================================  ====================================
partition          kamnik_channel  u_channel0 to u_channel3 (pc0-3)  4 x fakeram7_64x256 (staging)
top                kamnik_dma      1                                 fakeram_256x64, fakeregfile_32x46
=================  ==============  ================================  ====================================

The partition has one parameter, ``STAGING_BUFFERS`` (2 to 4). The RTL and the
reference model are written for any value in that range. The value built is
recorded in ``runs/``. Bank group g uses staging buffer ``g mod STAGING_BUFFERS``.
Every statement below about "four buffers" assumes the value 4.


Clocks, resets and modes
------------------------

======  ======  =============================  =================================================
clock   port    period                         drives
======  ======  =============================  =================================================
clk     clk     1.25 ns (func), 10 ns (shift)  everything except the IEEE 1500 logic
wrck    wrck    20 ns (func and shift)         the IEEE 1500 wrapper and the error log read port
======  ======  =============================  =================================================

``clk`` and ``wrck`` are asynchronous to each other.

=====  ==========  =========  ===================================================
mode   test_mode   scan_en    clocks
=====  ==========  =========  ===================================================
func   0           0          clk at 800 MHz, wrck at 50 MHz
shift  1           1          clk at 100 MHz, wrck at 50 MHz, chains shift
=====  ==========  =========  ===================================================

Every flip-flop is a scan flip-flop on a chain. ``clk`` flops of each partition
form two chains (partition ports ``scan_in[1:0]`` and ``scan_out[1:0]``), the
top's own ``clk`` flops form two chains, and the ``wrck`` flops form one chain
of their own that shifts on ``wrck``. The top's ``scan_in[10:0]`` and
``scan_out[10:0]`` carry all eleven: bits ``2k+1:2k`` are partition pc k's
chains, bits 9:8 the top's ``clk`` chains and bit 10 the ``wrck`` chain.
The chains are inserted after synthesis, so in the RTL the scan outputs are
tied low. No chain ends on the first stage of a synchronizer.

Clock gates sit behind the wrapper ``clock_gate``, whose test enable is
``test_mode``, so every gated register is clocked in shift mode.

Resets
~~~~~~

There are two resets, both active low and asynchronous at the pins:

* ``rst_n`` for the ``clk`` domain,
* ``wrstn`` for the ``wrck`` domain.

Each is sampled by a two-flop synchronizer made of ordinary scan flops in the
top, so both edges of every internal reset are synchronous. ASAP7 has no scan
flop with an asynchronous clear, and every flop uses a synchronous reset.

The synchronized core reset reaches every ``clk`` register of the block
through the same number of register stages: the synchronizer (2 stages), one
distribution register per branch in the top (one for each partition and one
for the top's own logic) and one input register in each partition (and a
matching stage in the top). Every partition and the top therefore leave reset
on the same edge. We call the output of the last stage ``core reset``. It is
asserted from the fourth rising edge of ``clk`` after ``rst_n`` falls and
released on the fourth rising edge after ``rst_n`` rises. In the same way,
``wrck`` logic sees ``wrck reset`` two ``wrck`` edges after ``wrstn`` changes.
Unlike the asynchronous WRSTN of IEEE 1500, ``wrstn`` acts through a two-flop
synchronizer on ``wrck``: ``wrck`` must run while ``wrstn`` is low, and
capture, shift and update still act on the two ``wrck`` edges after it falls.

Core reset (the output of the last stage) crosses into ``wrck`` through two
``wrck`` flops, and ``wrck`` reset into ``clk`` through two ``clk`` flops,
because the two pointers of the error log must be cleared together:

* the log's write pointer and its overflow flag are cleared while either core
  reset or the synchronized ``wrck`` reset is asserted, and the collector's
  counters and held reports while core reset is;
* the log's read pointer and the LOG_READ data register (WBY and the WIR keep
  their values) are cleared while either ``wrck reset`` or the synchronized
  core reset is asserted.

Minimum reset lengths:

========  ======================================  ==============================
reset     minimum low time                        reason
========  ======================================  ==============================
rst_n     80 ns: 64 ``clk`` cycles at 1.25 ns,    covers 4 ``wrck`` cycles, so
          80 at 1.0 ns (the 1 GHz grade)          the core reset is seen by the
                                                  ``wrck`` side
wrstn     4 ``wrck`` cycles                       covers 64 ``clk`` cycles at
                                                  1.25 ns (80 at 1.0 ns)
========  ======================================  ==============================

A reset shorter than its minimum is not supported.

A core reset does not reset the DRAM dies. After core reset every bank is taken
as possibly open, and the DRAM may still be busy with timings that were
configured before the reset (a refresh of a long tRFC, say), while the timing
registers hold their reset values again. The scheduler therefore waits the
largest recovery that the registers can describe, issues PREA, and waits the
largest tRP before the next ACT (see *Recovery*). After core reset the user
writes the device's timings again before the first descriptor or host request.

While the logic behind a port is in reset, the port accepts no transfer:
``desc_ready``, ``simd_res_ready`` and ``simd_op_valid`` are low, every DRAM
command valid is low and ``host_mode_ack`` is low. For ``rst_n`` low from
cycle n and high from cycle m, this holds from cycle n+4, the first cycle of
core reset, to cycle m+4, and ``desc_ready`` can be high again in m+5. The
registers that drive these outputs are therefore cleared by the reset stage
before core reset as well. ``wsp_so`` is low from the third ``wrck`` edge
after ``wrstn`` falls to the second after it rises.

DRAM timing rules
-----------------

The DRAM timing that the scheduler applies, per bank unless noted:

========  ==================================================================
rule      meaning (all counts are between decision cycles, see *Issue pipeline*)
========  ==================================================================
tRCD      ACT to the first RD or WR of that bank
tRP       PRE (or PREA) to the next ACT of that bank
tRAS      ACT to PRE of that bank
tRC       ACT to the next ACT of that bank
tRRD      ACT to ACT, any banks
tCCD_L    column command to column command in the same bank group
tCCD_S    RD to RD, and WR to WR, any bank groups (each data bus carries a
          four-beat burst)
tWR       end of the write burst (WR + WL + 4) to PRE of that bank
tRTP      RD to PRE of that bank
RL, WL    RD or WR at the pins to its first data beat at the pins
tRFC      refresh time that the host may leave running when it hands the
          DRAM back
========  ==================================================================

A rule "X to Y: n" means that Y may be decided in cycle t only if
t >= (cycle in which X was decided) + n. The length n (for tWR, WL + 4 + tWR)
is taken from the registers in the cycle in which X was decided, so a timing
register written while a rule is still pending changes only the rules that
start after the write. Only the recovery count and the ``host_mode_ack`` delay
use the registers of the current cycle (see *Host mode* and *Recovery*).

These are all the rules that the scheduler applies. RD and WR need no spacing
between them, because read and write data have pins of their own, and a
device's four-activate window is kept by setting tRRD to at least tFAW/4.

Operation
---------

Data flow
~~~~~~~~~

Each partition moves one 256-bit beat per cycle in each direction.

* Read row. The top opens the row (ACT) and sends eight RD commands, one a
  burst of four beats. Each beat arrives at ``dram_rdata``, is registered at
  the pin, decoded in three stages and written into the row's slot of a
  staging buffer. Once all 32 beats are in, the partition sends the row on the
  operand stream (``simd_op``) and then frees the slot.
* Result row. The partition takes 32 beats from the result stream
  (``simd_res``) into the row's slot. Once all 32 are in, the top opens the DRAM
  row and sends eight WR commands. Each beat is read from the buffer, encoded
  and registered at ``dram_wdata``.

A staging buffer (``fakeram7_64x256``) holds two row slots: slot s uses
addresses ``32 x s`` to ``32 x s + 31``, beat i of a row at address
``32 x s + i``. The buffer is single-ported, so it serves one read or one
write per cycle. The DRAM fill (decoded read beats) and the write drain
(beats for ``dram_wdata``) always win the port, because DRAM data cannot wait
once its command is out. The operand drain and the result fill use the port in
the other cycles. The top never books one buffer for a DRAM fill and a write
drain in the same cycle (see *Port booking*).

Operand rows leave, and result rows are taken, in descriptor order of their
own direction. Rows of one bank group go to the DRAM in descriptor order, except
that a complete result row can pass reads that still wait for their slot (see
*Group queue order*). Rows to the same bank and row always keep descriptor
order, so a read that follows a result row to the same row sees the new data.
Rows of different bank groups can go in any order.

Full rate in both directions needs all four buffers busy in every cycle: the
sustained workload reads rows from bank groups 0 and 1 in alternation and
writes results to bank groups 2 and 3 in alternation, alternating banks inside
each group. A read buffer then alternates a 32-cycle fill window and a
32-cycle drain window. A result row waits while the result stream fills the
other write buffer and then the next row of its own buffer, and is drained
while the stream is on the other write buffer again, so each write buffer
holds one filling and one waiting row (see *Write drain start*).

With fewer than four buffers, groups share buffers, and the full rate holds
only while the schedule alternates no more groups than there are buffers.
With two buffers, each direction reaches at most half rate while both run.

The Reed-Solomon code
~~~~~~~~~~~~~~~~~~~~~

Every 256-bit beat is stored in the DRAM as a 288-bit codeword of RS(36,32)
over GF(2^8):

* field polynomial x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02;
* generator g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3);
* symbol j (0 to 35) is bits ``[8j+7:8j]``; data symbols d_0 to d_31 are bits
  255:0, check symbols r_0 to r_3 are symbols 32 to 35;
* c(x) = sum of d_j x^(j+4) + sum of r_k x^k, with r(x) the remainder of the
  data part divided by g(x);
* syndromes S_i = c(alpha^i), i = 0 to 3.

All syndromes zero: the beat is clean. A single symbol error of value e at
exponent p gives S_0 = e and S_(i+1) = S_i alpha^p; the decoder corrects it and
reports the symbol (data symbol j as j, check symbol k as 32 + k). Any other
nonzero syndrome is uncorrectable: the data passes unchanged and is reported.
The code has distance 5, so every error in two symbols is detected as
uncorrectable. ``model/rs_code.py`` implements the same code.

Issue pipeline
~~~~~~~~~~~~~~

The top decides in each cycle at most one row command (ACT, PRE, PREA) and at
most one column command (RD, WR), and at most one job message for each stream
direction. The decisions are loaded into the issue register and broadcast on
the partitions' ``cmd_`` ports. Each partition registers the row and column
commands at its pins and again in its DRAM pin register:

==============================  ============
stage                           cycle
==============================  ============
decision in the top             t
``cmd_`` at the partition pins  t + 1
partition command register      t + 2
DRAM command pins (``dram_``)   t + 3
==============================  ============

A job message has no register of its own at the pins. It is written into its
stream's job queue at the end of the cycle in which it reaches the pins, the
cycle of the command register, and the event logic reads the queue's next
state in that same cycle, so the message is counted in the event flops of
cycle t + 2. Its path from the issue register therefore runs through the
queue's push logic and the drain and fill conditions into those flops (timed
flat as part of the issue loop, ``doc/signoff_checks.rst``).

Because every command takes the same path, command spacing at the pins equals
spacing between decision cycles, and all DRAM timing rules are applied between
decision cycles. The partitions' event flops (``evt_``) drive the top
directly: an event that is high in cycle e is used by the decision of cycle e.

Ingress and descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds up to 256 descriptors in ``descriptor_ram``, ahead of a
prefetch buffer of two registers whose first entry is the *head*. The rules
are exact, because they set when the first commands of a workload appear.

* ``desc_ready`` is a register. It is high in cycle c+1 when, at the end of
  cycle c, at most 253 descriptors are stored in the queue memory (read or not
  yet read), and neither core reset nor the reset stage before it is asserted
  (so it is low from n+4 to m+4, see *Resets*).
* A word accepted in cycle t sits in the ingress register in cycle t+1. A
  packet is applied at the end of cycle t+1. A descriptor in cycle t+1 goes
  straight into the prefetch buffer if the queue memory holds no descriptor
  and no memory read is in flight and the prefetch buffer holds fewer than two
  entries (counting a read in flight); otherwise it is written to the memory at
  the end of cycle t+1.
* In a cycle in which the memory is not written, holds unread descriptors, and
  the prefetch buffer holds fewer than two entries counting a read in flight,
  the oldest unread descriptor is read. Its data enters the prefetch buffer at
  the end of the next cycle.
* A read is "in flight" in cycle c if it was issued in cycle c-1.
* The head is dispatched in any cycle in which the rules below allow it, at
  most one per cycle. With an empty queue, a descriptor accepted in cycle t is
  first dispatched in cycle t+2.

Dispatch
~~~~~~~~

The engine keeps, for each bank group, a *group queue* of up to four row jobs
in descriptor order, and for each direction a *reservation queue* of up to
four jobs waiting for a staging-buffer slot.

In cycle c the head descriptor H (bank group g) is dispatched if the
reservation queue of its direction has fewer than four entries and, unless H is
retired, the group queue of g has fewer than four entries, all counted at the
start of cycle c. H is retired when GROUP_ENABLE bit g is 0 in cycle c. A
retired job enters only the reservation queue, marked *discard*, and a
retired-job report goes to the error collector. Any other job enters both
queues. New entries count from cycle c+1.

Disabling a group therefore takes effect at a row boundary: jobs already in its
group queue run to completion with their PRE, and later descriptors of the
group are retired without stalling the others.

Slot reservation
~~~~~~~~~~~~~~~~

Each buffer has two row slots. The top holds a state for each slot: *free*,
*held for the partitions* (a read row, or any discarded row: freed by the
partitions' ``evt_slot_free``) or *held for a write drain* (a result row:
freed by the top itself).

In each cycle c, the head of each reservation queue (present at the start of
cycle c) is served, read direction first:

* a discarded job needs a slot like any other, in buffer ``g mod
  STAGING_BUFFERS``, and holds it for the partitions;
* with BUFFER_SPLIT bit b set, a read row needs slot 0 of buffer b and a result
  row slot 1; otherwise a job takes the lower free slot of its buffer;
* if it gets a slot, it leaves the reservation queue, its job message goes out
  on ``cmd_op_*`` (read) or ``cmd_res_*`` (result) in cycle c+1, and its group
  queue entry (if any) records the slot from cycle c+1.

A slot counts as free in cycle c if its state is free at the start of cycle
c, or if it is held for the partitions and, for every partition, either its
``evt_slot_free`` bit is high in cycle c or it was high in an earlier cycle
since the slot was reserved. The state then becomes free (or the slot's new
owner's) at the end of cycle c. A slot held for a write drain is free from the
cycle after the decision of its row's eighth WR.

Set BUFFER_SPLIT for every buffer that serves both directions (in-place
operation, or fewer than four buffers): otherwise read rows can hold both slots
while the result stream waits for one, and the SIMD units, which stop taking
operands when they cannot deliver results, hang the block.

BUFFER_SPLIT alone is not enough when reads run far ahead of their results in
one bank group. With R0, R1, R2, W3, W4 and W5 in place in one group (Wn takes
the results of Rn-3), R1 holds the read slot while its results wait for W4, and
W4 waits for the result slot until W3 has decided its eighth WR. W3 stands
behind R2 in the group queue, and R2 waits for the read slot that R1 holds.
The group queue therefore lets W3 pass R2 once its row is complete (below).
Reads can still run too far ahead for the group queue: with five reads ahead,
R0 to R3 fill it, R4 takes R0's place, and W5 cannot be dispatched before R0
has drained, which needs W5's slot. A read to the row that W3 writes cannot
be passed either, since it must see the old data. So in a bank group that
carries both directions, at most four read descriptors may stand ahead of the
result descriptor that takes the first one's results, and the third and
fourth of them must not read the row that this result descriptor writes. The
protocol model (``formal/``) shows the hang with five and none with four.

Group queue order
~~~~~~~~~~~~~~~~~

Jobs leave a group queue in descriptor order, with one exception. Take the
group queue as the decision of cycle c sees it. If its head has no slot, let J
be the oldest job behind it that has a slot. J moves to the head at the end of
cycle c, and the jobs it passes move one place back, when

* BUFFER_SPLIT is set for the group's buffer in cycle c,
* J is a result job, and for every partition ``evt_row_done`` for J's slot was
  high in a cycle from r+1 to c-1, where r is the cycle that decided J's
  reservation (the events of cycle c do not count), and
* no job ahead of J has the same bank and row.

The head of cycle c+1 is then J. The head of cycle c has no slot, so no command
of its group was decided in cycle c. When BUFFER_SPLIT was set before the
buffer's jobs were written, as the rule above asks, J holds the buffer's only
result slot, so ``evt_drain_ready`` of its buffer stays high and J needs
nothing but its own ACT, WR and PRE. Passing then cannot hang the block. The
jobs passed are reads, because each direction takes its slots in descriptor
order.

Command decision
~~~~~~~~~~~~~~~~

The head job of each group queue is the only one of its group that issues
commands. It opens its row with ACT, issues eight column commands in burst
order (column address 0 to 7), and closes the row with PRE, after which it
leaves the queue and the next job becomes head in the next cycle. The job's
bank is ``{g, bank}``.

*ACT candidate* of group g in cycle t: the head job has not opened its row; a
read job has its slot; a result job's row is complete, which means that for
every partition ``evt_row_done`` for its slot is high in cycle t or was high
since the slot was reserved; and, for the bank, tRP since its last PRE or
PREA, tRC since its last ACT, and tRRD since the last ACT of any bank.

*PRE candidate*: the head job has decided all eight column commands, tRAS since
its ACT, tRTP since its last RD (read job) or WL + 4 + tWR since its last WR
(result job).

*Column candidate*: the head job has opened its row and has column commands
left, tRCD since its ACT, tCCD_L since the group's last column command, tCCD_S
since the last column command of the same kind (RD or WR) of any group, and the
port booking of its buffer is free for the command's cycles (below). A result
job's first WR also needs ``evt_drain_ready`` of its buffer high from every
partition in cycle t, and a read job's first RD needs ``evt_fill_ready`` of its
buffer high from every partition in cycle t.

Row and column choices are made separately, each by rotation: of the groups
with a candidate, the first in the order p, p+1, p+2, p+3 (mod 4) wins, where p
is the rotation pointer of that bus; p then becomes the winner plus one. The
two pointers start at 0 after core reset.

Port booking
~~~~~~~~~~~~

The top books, per buffer, the cycles in which the DRAM side uses the port:

==========================  ===================================================
command decided in cycle t  buffer port cycles
==========================  ===================================================
RD                          t + RL + 7 to t + RL + 10 (DRAM fill writes)
WR                          t + WL + 1 to t + WL + 4 (write drain reads)
==========================  ===================================================

A column command whose cycles meet a booked cycle of its buffer is not a
candidate.

Write drain start
~~~~~~~~~~~~~~~~~

A write drain takes the buffer's port for 32 cycles, and the result fill of the
same buffer must not need the port then, or the result stream stalls. Each
partition therefore tells the top, per buffer, when a drain may start
(``evt_drain_ready``), from its result jobs. Let H be the result job that is
receiving beats (the oldest one not yet complete) and H2 the one after it, both
as they stand at the end of cycle c. ``evt_drain_ready[b]`` is high in cycle
c+1 when:

* H is not discarded, uses buffer b and has at most WL + 1 beats left to write
  to the buffer; or
* H does not use buffer b (or does not exist), and H2 does not exist, is
  discarded or does not use buffer b.

In the sustained workload this starts each drain in the cycle after the other
row of its buffer has been filled, so the drain ends as the stream comes back
to the buffer.

Read fill start
~~~~~~~~~~~~~~~

A DRAM fill takes the buffer's port for 32 cycles and wins it over the operand
drain, so a fill that starts while the operand stream still reads the other
row of the same buffer stops the operand stream. In the sustained workload the
fill and drain windows of a read buffer alternate by themselves. After an
operand stall of two cycles or more, however, filled rows wait in their
buffers, and a fill that started as soon as its slot is free would meet the
drain of the other row and keep the block below the full rate until the queue
runs empty. Each partition therefore tells the top, per buffer, when a fill may
start (``evt_fill_ready``), from its operand jobs.

An operand job is *filled* when it is not discarded and all 32 DRAM fill
writes of its row have happened. Take the operand jobs as they stand at the
end of cycle c: a job message at the pins in cycle c is in the list, reads and
fill writes of cycle c are counted, and a job whose 32nd read was in cycle c
has left. ``evt_fill_ready[b]`` is high in cycle c+1 when every filled job of
buffer b

* is the oldest operand job and has at most RL + 7 beats left to read (RL is
  ``cfg_read_latency`` in cycle c), or
* is younger than another job of buffer b that is neither filled nor
  discarded.

The top reads the event in cycle c+1, where a read job's first RD needs it high
from every partition (see *Command decision*). A job with RL + 7 beats left at
the end of cycle c reads its last beat by cycle c + RL + 7 if the operand
stream does not stall, and the first fill write of an RD decided in cycle c+1
is in cycle c + RL + 8. The fill therefore starts as the drain of the other row
ends, and in the sustained workload the event never holds a fill back.

The second case keeps the event from hanging the block. A filled row behind an
unfilled row of its own buffer is read only after that row has been filled, so
it cannot meet that fill, and waiting for it would wait for ever. This happens
only when bank groups share a buffer without BUFFER_SPLIT. In every other case
the filled job that holds the event low is older than the row to be filled.
The jobs ahead of it are filled before it (or are discarded and need no fill),
so it becomes the oldest job and drains while the SIMD side takes operands.
Once that job is down to RL + 7 beats in a partition, the partition's event
stays high until the RD, so all four partitions are high together in the end.

Host mode
~~~~~~~~~

The host takes the DRAM over for refresh with a four-phase handshake on
``host_mode_req`` and ``host_mode_ack``. The request is registered at the pin,
so a request high in cycle h is seen by the decision of cycle h+1.

* In every cycle in which the registered request is high, the top decides no
  ACT, PRE, RD or WR.
* It decides PREA in the first such cycle p in which, for every bank, tRAS
  since its last ACT, tRTP since its last RD and WL + 4 + tWR since its last WR
  have passed. With no bank timing pending, p = h+1 and the PREA is at the DRAM
  pins in cycle h+4, within the five cycles that the specification allows.
* ``host_mode_ack`` rises in cycle p + 3 + tRP, tRP after the PREA was at the
  pins. From then on the host owns the DRAM and the block issues nothing.
  Once high, ``host_mode_ack`` stays high until it falls as below, whatever
  the timing registers are written to in the meantime.
* When the registered request falls (cycle x), ``host_mode_ack`` falls in
  cycle x+1, and the block runs the recovery below before it issues again.

Jobs whose rows were open keep their progress. Each opens its row again with
ACT and continues with its next column command. The streams, reservations and
events go on in host mode. The host must hold ``host_mode_req`` high until it
sees ``host_mode_ack`` high, and low until it sees it low.

A core reset ends host mode: ``host_mode_ack`` is low from the first cycle of
core reset (n+4, see *Resets*). The host
must stop issuing DRAM commands when ``host_mode_ack`` falls, because the
block's recovery PREA follows. It may keep its request high, and the block then
returns to host mode after that PREA, as *Recovery* says.

Recovery
~~~~~~~~

After core reset, and after the host hands the DRAM back, every bank is taken
as possibly open. The top decides nothing for ``recovery`` cycles, with

    recovery = max(tRAS, tRTP, WL + 4 + tWR, tRFC)

from the current registers after host mode, then decides PREA. ACT follows no
earlier than tRP after that PREA. After host mode the count starts in cycle x.

After core reset the count starts in the first cycle out of reset, and the
terms are the largest that their registers hold, whatever the registers say:
recovery is 1023 cycles (tRFC is 10 bits; tRAS, tRTP and WL + 4 + tWR stay
below it), and the tRP that follows the recovery PREA is 255 cycles (8 bits).
With the PREA decided in cycle p, the first ACT is decided no earlier than
cycle p + 255. A host request that rises in that wait is taken when the wait
ends, as in normal operation.

If the registered host request is high when the recovery PREA is decided, the
block goes back to host mode and raises ``host_mode_ack`` tRP after the PREA as
above (255 cycles for the PREA after core reset).

The largest values belong to the recovery of core reset alone. The block does
not track whether the timings have been written since core reset, so a host
period that starts before they are written again ends like any other. Its
recovery and the tRP after the PREA that ends it come from the registers,
which then hold their reset values (104 and 8 cycles), and a request made
after the 255-cycle wait sees ``host_mode_ack`` 8 cycles after its PREA.
Whether these cover the device is the user's concern, because the usage rule
in *Resets* is broken.

Partition pipeline
~~~~~~~~~~~~~~~~~~

T is the cycle in which a command is at the DRAM command pins (T = t + 3).

==============================================  ====================================
event                                           cycle
==============================================  ====================================
RD at the pins, burst beat k (0 to 3)           T
read beat k at ``dram_rdata``                   T + RL + k
read beat k in the rdata pin register           T + RL + 1 + k
decoded beat written to the buffer              T + RL + 4 + k
error report at ``err_``                        T + RL + 5 + k
WR at the pins                                  T
buffer read of write beat k                     T + WL - 2 + k
write beat k at ``dram_wdata``                  T + WL + k
==============================================  ====================================

Beat k of burst (column) a fills address ``32 x slot + 4 x a + k``. Outside
write bursts ``dram_wdata`` holds no defined value, and the DRAM reads it only
in burst cycles. ``dram_rdata`` outside read bursts is ignored.

The partition tracks the open row of each bank from the ACT commands, for its
error reports.

Operand stream
~~~~~~~~~~~~~~

Each partition keeps its operand jobs (from ``cmd_op_*``) in order and an
operand FIFO of four beats whose head drives ``simd_op_data``.
``simd_op_valid`` is high when the FIFO is not empty.

In cycle d, the oldest operand job reads its next beat i (0 to 31) when:

* its row is complete in the buffer (all 32 fill writes happened before
  cycle d), or the job is discarded;
* the buffer's port is not used by the DRAM side in cycle d (a discarded job
  uses no port);
* the FIFO's entries at the start of cycle d plus the read issued in cycle d-1
  are fewer than four.

The beat (a zero beat for a discarded job) enters the FIFO at the end of cycle
d+1. After the 32nd read in cycle d the job ends, and ``evt_slot_free`` for its
slot is high in cycle d+1 only. The next job may read from cycle d+1.

Result stream
~~~~~~~~~~~~~

Each partition keeps its result jobs (from ``cmd_res_*``) in order, a pin
register on ``simd_res`` and a result FIFO of four beats. A beat accepted in
cycle c is in the pin register in cycle c+1 and enters the FIFO at the end of
cycle c+1. ``simd_res_ready`` is a register, high in cycle c+1 when the FIFO
and the pin register will hold at most three beats together in cycle c+1.

In cycle f, if the FIFO is not empty at the start of cycle f, the oldest result
job takes the FIFO's head beat as its beat i:

* not discarded: when the buffer's port is not used by the DRAM side in cycle
  f, the beat is written to address ``32 x slot + i`` at the end of cycle f;
* discarded: the beat is dropped.

After the 32nd beat the job ends. ``evt_row_done`` for its slot (not discarded)
or ``evt_slot_free`` (discarded) is high in cycle f+1 only. Beats wait in the
FIFO while there is no result job.

Error collector and log
~~~~~~~~~~~~~~~~~~~~~~~

The four partitions decode the same beat in the same cycle, so four reports can
arrive together, and one bad lane fills the 32-entry log in 40 ns while the
IEEE 1500 port reads one entry in about a microsecond. The collector therefore
keeps the log for what the host needs.

* Counters: one 13-bit saturating counter of corrected reports per partition and
  bank group, incremented by every corrected report, cleared by ERROR_CLEAR
  bit 0.
* Offers: an uncorrectable report is always offered to the log. A corrected
  report is offered only when its counter is zero at the start of the cycle
  (the first since the counters were cleared). A retired job offers a report
  when it is dispatched.
* Held reports: one register per partition and one for retired jobs. An offered
  report is held if its register is empty, or is being written to the log in
  the same cycle. Otherwise the report is lost and the overflow flag is set.
* Log write: in each cycle in which the log is not full, one held report is
  written, in this order: uncorrectable (pc0 to pc3), retired job, corrected
  (pc0 to pc3). Entry ``count`` is the counter of its partition and bank group
  at the start of the write cycle (zero for a retired job).
* The log is full when 32 written entries have not been read, as the ``clk``
  side sees the read pointer.
* The overflow flag is sticky, cleared by ERROR_CLEAR bit 1.
* Nothing is written while the synchronized ``wrck`` reset is asserted.

The log entry format is in ``doc/interface.rst``.

The write pointer lives in the ``clk`` domain and the read pointer in the
``wrck`` domain. Each crosses as a 6-bit Gray code through a two-flop
synchronizer. An entry is written before the write pointer that covers it
moves, so the reader never sees a pointer ahead of its data.

IEEE 1500 access
~~~~~~~~~~~~~~~~

The wrapper has a 2-bit instruction register (WIR) and two data registers.
Everything happens on the rising edge of ``wrck``.

======  ===========  ==================================================================
code    instruction  data register
======  ===========  ==================================================================
0       BYPASS       WBY, 1 bit; captures 0
1       LOG_READ     48 bits: [47] entry valid, [46] overflow flag, [45:0] the oldest
                     unread log entry (zero when not valid)
2, 3    BYPASS       as 0
======  ===========  ==================================================================

* With ``wsp_select_wir`` high: ``wsp_shift_wr`` shifts the WIR shift register
  (``wsp_si`` enters at the top bit, bit 0 leaves first), ``wsp_update_wr``
  loads the WIR from it, and ``wsp_capture_wr`` loads it with the WIR.
* With ``wsp_select_wir`` low: ``wsp_capture_wr`` loads the instruction's data
  register, ``wsp_shift_wr`` shifts it the same way, ``wsp_update_wr`` does
  nothing.
* A capture of LOG_READ with a valid entry also removes that entry from the log.
* ``wsp_so`` is a flop that loads, at every ``wrck`` rising edge, bit 0 of the
  register that the edge selects, as that edge leaves it, so the first bit of
  a capture is on ``wsp_so`` right after the capture edge.
* ``wrck reset`` loads BYPASS.

The overflow flag crosses to ``wrck`` through a two-flop synchronizer.

Reset behaviour, one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ==========================================================================
reset           effect
==============  ==========================================================================
rst_n alone     Everything on ``clk`` returns to reset: queue, jobs, slots, streams,
                configuration registers, counters, overflow flag, log write pointer.
                Descriptors, rows and beats in flight are lost. The log read pointer is
                cleared too, so the log is empty. The DRAM keeps its state; the block
                runs the recovery and PREA. The IEEE 1500 instruction is kept.
wrstn alone     The IEEE 1500 wrapper returns to BYPASS. Both log pointers are cleared,
                so unread entries are lost; the held reports wait and are written once
                both sides are out of reset. Traffic on ``clk`` goes on.
both            Both of the above.
==============  ==========================================================================

Decisions of the reference model
--------------------------------

The rules above leave some points open. The reference model
(``model/kamnik_model.py``) decides them as follows, and the RTL follows it.

* Column choice: groups whose head job has already decided a column command
  of its row go first, and the rotation picks among them (plain rotation
  settles near two thirds of the full rate in the sustained workload).
* Core reset: registers take their reset values at the end of every cycle of
  core reset (n+4 to m+3 for ``rst_n`` low from cycle n and high from cycle
  m), and the registers behind the port handshakes also at the end of cycle
  n+3. The handshakes are therefore closed from n+4 to m+4, while the other
  pins (command fields, data) still show their last values in n+4.
* A descriptor counts as stored in the queue memory until its read data
  enters the prefetch buffer.
* The bypass and read rules of the queue count the prefetch entries at the
  start of the cycle, before its dispatch.
* The recovery count after host mode is compared in each cycle with
  ``recovery`` from the registers of that cycle; after core reset with 1023.
* A PREA closes every open row, and a head job whose eight column commands
  are decided leaves its group queue with it.
* A job message at the partition pins in cycle c is in the partition's job
  list from cycle c+1.
* A result fill wins the buffer port over an operand drain in the same cycle.
* For ``evt_drain_ready``, a discarded result job uses no buffer.
* A read row's first RD waits for ``evt_fill_ready`` (see *Read fill start*).
  Without it, once ``simd_op_ready`` of one partition is low for two cycles or
  more, fills meet the operand drain of the other row of their buffer and the
  block settles near 0.66 beats per cycle each way until the queue runs empty.
* The legal WL range ends at 30, because with WL = 31 and tCCD of 4 the next
  result row writes beat 0 of a slot one cycle before the drain reads it.
* For timing register writes, no job is in flight when no descriptor, job,
  held slot, command or port cycle is pending and the operand FIFO is empty
  (the result FIFO may hold beats).
* A read beat makes no error report if core reset is asserted in any cycle
  from its RD at the DRAM pins to its report. A write beat leaves an
  undefined word in the DRAM if core reset is asserted in any cycle from its
  WR at the pins to the cycle before the beat is at ``dram_wdata``.
* A retired job offers its report in the cycle in which it is dispatched.
* Operand data. The rules give every value the operand stream carries: the
  decoded beat, the received 256 bits of an uncorrectable beat (errors
  included) and a zero beat for a discarded job. They say nothing of a
  codeword hit in three or more symbols whose syndromes match a single error.
  The model corrects that symbol and delivers the result, as the decoder does
  for any correctable syndrome, and the testbench decodes the same way. No case
  injects more than two symbols into one beat. A beat whose write core reset
  cut holds no defined data, so the model refuses a case that reads it.
* The log's write pointer crosses from a Gray register that follows the
  binary pointer one cycle later. An entry written in cycle w is therefore
  covered at the synchronizer's input from cycle w + 2. The read pointer
  crosses from the register that the capture edge loads. The full flag
  compares the binary write pointer with the read pointer's synchronizer
  output, and LOG_READ bit 46 is the overflow synchronizer's output at the
  capture edge, with no register in between.
* Only core reset clears the corrected-error counters and the held reports.
  The synchronized ``wrck`` reset clears the write pointer and the overflow
  flag and stops log writes, while the held reports wait, as the table of
  one-domain resets says. A report offered while the synchronized ``wrck``
  reset is asserted is held or lost as at any other time, and its loss leaves
  the flag clear.

These rules give exactly one beat per cycle each way in every partition in
the steady window of the sustained workload, and in the backpressure case from
400 cycles after the last stall until 400 cycles before the last operand beat,
both before its reads from bank groups 2 and 3 (cycles 9647 to 12578) and at
its end (cycles 14290 to 16131), all checked by ``python3 model/check_model.py``.

Bank-group exclusion revision
-----------------------------

The revision takes a bank group out of service once one of its read rows has
delivered an uncorrectable beat, and keeps it out until software clears it.
It waits for the DRAM vendor's reliability approval, so it ships as a second
netlist beside the base, made by a scripted ECO on the base's routed top after
netlist freeze. The partitions do not change, because their error reports
already carry the bank group. Everything above holds in the revision, except
that the retire rule of *Dispatch* gains the exclusion bits below.

Exclusion bits
~~~~~~~~~~~~~~

The top holds one exclusion bit per bank group, with reset value 0.

* A bit is set by an uncorrectable report (``err_valid`` and
  ``err_uncorrectable`` high) at the ``err_`` pins of any partition, and the
  report's ``err_bank[3:2]`` names the group. A partition reports only beats
  of the block's own RDs, each of which it writes into the row's slot, so such
  a report means that a staged row held a beat with two or more symbols in
  error. Every two-symbol error is reported as uncorrectable (see *The
  Reed-Solomon code*). A beat with three or more symbols in error can instead
  be miscorrected as a single symbol, and one with five or more can look
  clean. Such a beat sets nothing, and neither does a corrected report.
* The bits take the reports from the pins, not from the collector, so a report
  that the collector loses to a full held register still sets its bit.
* A report at the pins in cycle e sets its bit at the end of cycle e, and the
  bit is 1 from cycle e+1. By the partition pipeline, beat k of an RD decided in
  cycle t is reported in cycle t + RL + 8 + k. For example, with RL = 16, an RD
  decided in cycle 1000 whose beat 2 holds two symbols in error is reported in
  cycle 1026, and its group is excluded from cycle 1027.
* A configuration packet to address 0x08 (EXCLUSION_CLEAR) clears bit g where
  its data bit g is 1 and leaves it where data bit g is 0. Data bits 31:4 are
  ignored. Like any packet accepted in cycle t, it acts at the end of cycle
  t+1, so a bit that it clears is 0 from cycle t+2.
* A set and a clear that act on one bit at the end of the same cycle leave it
  set. A report in cycle t+1 therefore survives a clear accepted in cycle t,
  while a report in cycle t is cleared by it. We chose this for the reason the
  overflow flag has: no uncorrectable report may go without effect.
* Core reset wins over a set. Every bit becomes 0 at the end of each cycle of
  core reset, including the first, in which the partitions' ``err_`` pins can
  still show a report (cycle n+4 for ``rst_n`` low from cycle n, see
  *Decisions of the reference model*).
* Only EXCLUSION_CLEAR and core reset clear a bit. ERROR_CLEAR leaves the bits
  alone, and EXCLUSION_CLEAR leaves the counters and the overflow flag alone.

The next state of bit g is therefore 0 in core reset, otherwise 1 with an
uncorrectable report of group g, otherwise 0 with a clear of bit g, and
otherwise the bit itself.

Dispatch of an excluded group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revision the enable of group g is GROUP_ENABLE bit g and not exclusion
bit g. The head descriptor H of group g is retired when, in its dispatch cycle
c, GROUP_ENABLE bit g is 0 or exclusion bit g is 1. A retired job is handled
as in the base: it enters only the reservation queue, marked discard, takes a
slot of its buffer, goes to the partitions as a discard job (32 zero operand
beats, or 32 result beats taken and dropped) and offers one retired-job report
when it is dispatched. The log entry does not say which register retired the
job. In the example above, a descriptor of the group dispatched in cycle 1026
becomes a row job, and one dispatched in cycle 1027 is retired.

Jobs dispatched before the bit was set stay in their group queue and run to
completion with their PRE, as after a GROUP_ENABLE write. In cycle e+1 there
are at most four of them. Their reads deliver all 32 beats, uncorrectable ones
as received, and their result rows are written. Descriptors still in the
descriptor queue are retired if they are dispatched while the bit is 1. A
retired result row is not written, and its DRAM row keeps the old data. Its
retired-job entry gives the bank, row and direction, and *Software view* below
shows how software finds every retired row and writes it again.

The command decision and its rotation pointers do not change. An excluded
group takes part in the rotation while its group queue holds jobs. Once the
last of them has left with its PRE it has no candidate, and the rotation passes
over it. The group comes back with the first descriptor dispatched while its
exclusion bit is 0 and its GROUP_ENABLE bit is 1.

Deviation from the requirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement says that the group "leaves the all-bank rotation" and that
the change sits "inside the issue loop". The revision deviates from both:

* The bits act at dispatch, not in the decision. The rows already in the
  group's queue when its bit is set, at most four, still run. Each of them
  still decides its ACT, eight RD or WR and PRE in both rotations, its reads
  deliver their 32 beats, and its result rows are written into the suspect
  group. The rest of the reporting row is among them while that row is still
  in the queue. How long they take depends on the SIMD side, because a queued
  read waits for its slot and a queued result row for its 32 beats.
* None of the new gates lies on the issue loop, and the 370 ps that the loop's
  table keeps in reserve (``doc/floorplan.rst``) stay unused.

Masking the group's candidates in the decision, which the reserve was kept
for, would hang the block. Every head job that can decide an ACT already holds
its slot, so its row is in the partitions' stream job lists, which keep
descriptor order. A read row that never gets its RDs stops the operand stream
of every partition, the queue fills, ``desc_ready`` falls and the clear packet
cannot be written. This is the hang of row 6 in ``doc/design_review.rst``.
Taking jobs out of the group queues, and turning their reservations into
discards, would need removal logic in all four group queues, well over 100
gates by our estimate. The group therefore leaves the rotation at a row
boundary, after at most four rows.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Several partitions. The partitions decode the same burst in the same cycle,
  so the reports of one cycle are all of one bank group. Uncorrectable reports
  from any number of partitions in one cycle set that group's bit as one report
  does, and the collector logs them as in the base. Reports of different groups
  in one cycle cannot arrive in use. The bits still take every group named by
  an uncorrectable report of that cycle, which only a unit testbench that
  drives the report inputs can show.
* GROUP_ENABLE. The two registers act independently. A group whose GROUP_ENABLE
  bit is 0 can still be excluded by a report from a job dispatched before the
  disable. Setting its GROUP_ENABLE bit while its exclusion bit is 1 keeps it
  retired, and so does clearing its exclusion while its GROUP_ENABLE bit is 0.
  A retired descriptor offers one retired-job report whichever register
  retired it.
* All four groups excluded. Every descriptor is retired at dispatch. The queue
  keeps moving at the rate at which the streams take discard rows, and
  ``desc_ready`` follows its usual rule, so the port keeps accepting words and
  the clear packet gets in as in normal operation. The DRAM sees the jobs left
  in the group queues, then only host mode and recovery. Each retired
  descriptor offers a report, and once the log is full these are lost and set
  the overflow flag, as in the base. If the SIMD side stops taking discard
  beats, the queue fills and the port waits, as in the base.
* Host mode. Dispatch goes on in host mode, so bits are set and descriptors
  retired as at any other time. Reports of the RDs decided before host mode
  arrive up to RL + 11 cycles after the last of them and set their bits in
  host mode. The host's own reads are not decoded and report nothing. A job of an
  excluded group whose row was open reopens it after host mode, like any
  other.
* Core reset sets every bit to 0, and GROUP_ENABLE returns to 0xF, so every
  group is admitted after it. A report at the pins in the first cycle of core
  reset sets nothing (see *Exclusion bits*).
* IEEE 1500 reset leaves the bits as they are. It empties the log, so it can
  take away the entries that told software about them.

Software view
~~~~~~~~~~~~~

The interface has no register read path, and the revision adds no port.
Software follows the bits from the log:

* An uncorrectable entry (kind 1) of group g says that bit g was set when the
  report arrived.
* A retired-job entry (kind 2) of a group that software keeps enabled in
  GROUP_ENABLE says that bit g was 1 when that descriptor was dispatched.
* An uncorrectable entry read after an EXCLUSION_CLEAR may come from a report
  before the clear, since the log is read at about one entry a microsecond. It
  does not show that the bit is set now.

The log cannot show when bit g was set relative to the queued descriptors, and
the clear packet overtakes every queued descriptor. A clear written while
descriptors of g wait in the queue therefore splits them at a point that
software cannot see. To make both ends of an exclusion known, software
recovers group g as follows, with GROUP_ENABLE bit g kept at 1:

1. On reading an uncorrectable entry of group g, it stops writing descriptors
   of g.
2. It waits until no job is in flight (descriptor queue empty, no row open,
   both streams idle, as for a timing register write). Every descriptor of g
   has then been dispatched and has moved its row.
3. It reads the log until it is empty and reads the overflow flag.
4. If the flag is clear, and neither ERROR_CLEAR bit 1 nor an IEEE 1500 reset
   came since the last recovery, no report was lost. Because bit g stays 1
   from the report until the clear, the retired descriptors of g are the last
   N that software wrote before step 1, where N is the number of retired-job
   entries of g since the last recovery. Every result row computed from a
   retired read is wrong too, because that read delivered 32 zero beats.
5. It writes EXCLUSION_CLEAR with bit g set, then writes the retired
   descriptors again, with the result rows computed from retired reads.

Once the overflow flag is set, the retired-job entries are not a complete
record. Retired-job and uncorrectable entries may be missing, and another
group may have been excluded with no entry at all. The same holds after an
IEEE 1500 reset, which empties the log and leaves the flag clear. When
software reads the flag set, or after an IEEE 1500 reset, it stops writing
descriptors of every group, waits until no job is in flight, reads the log
empty and clears the flag with ERROR_CLEAR bit 1. It then writes
EXCLUSION_CLEAR 0xF and writes again every descriptor written since it last
read the flag clear while no job was in flight, with the result rows computed
from them. A failing row among them reports again when it is read again, as
long as its fault stays.

In that case the log cannot tell which of those descriptors ran and which were
retired, nor which delivered rows held uncorrectable beats. A row used in
place (a result row written back to the row that it was read from) can be
written again only if software has kept its source data, because a result
row that ran has already overwritten it.

Size and timing
~~~~~~~~~~~~~~~

The counts are those of the first ECO run (``runs/top_eco_1.rst``).

=====  ====================================================================
cells  part
=====  ====================================================================
55     fan-in cones of the four bits (set from the reports, decode of 0x08,
       next state), copied from the synthesized netlist of the patched RTL
8      mask, an inverter and an OR2 per group at the group enable's loads
4      exclusion flops
0      buffers for load and hold (no path of the change needed repair)
67     total, 63 of them gates
=====  ====================================================================

That keeps the gates under 100 and the cells well under the limit of 300
cells added or moved. Cells of the base that the ECO moves count against the
same limit (see *Checks of the revision*); the ECO moves none.

The floorplan check holds the 20 um window around the issue register to a
cover of 65% (``doc/floorplan.rst``, *The issue loop*). Route 12 covers 62.4%
of it as routed. The ECO script places each new cell at the mean place of
the pins it connects to, so the decode of the packet sits near the ingress
registers and most other cells beside the scheduler, and the window's cover
becomes 62.6%.

None of these gates lies on the issue loop. The set logic runs from the
partitions' ``err_`` registers to the bits, and the mask from GROUP_ENABLE and
the bits to the dispatch registers. Neither passes an event pin or the
decision, so the loop keeps the slack it has, and the 370 ps of its table's
reserve stay unused. On the ECO layout the worst path through a new cell
leaves +364.0 ps at SS and +21.1 ps of hold at FF, and the loop's worst path
of each partition and side moved by 4.2 ps at most (flat check at SS).

The clock tree stays as it is. The four flops join the clock leaf of
``u_engine.u_scheduler.column_pointer[0]`` and go into its scan chain just
ahead of that register. That top ``clk`` chain becomes 911 flops long and the
other stays at 907 (``doc/integration.rst`` lists 907 for both in the base).
The four added flops add four inversions, so the longer chain still inverts.

Plan of the change
~~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` stay the base's, and no parameter selects the revision.
Its RTL change is the patch ``eco/exclusion_rtl.patch``, which make applies
to a copy of ``rtl/`` and ``tb/`` under ``build/eco/src``.

* The patch adds ``rtl/top/group_exclusion.sv``. Module ``group_exclusion``
  (instance ``u_exclusion`` in ``kamnik_dma``) holds the bits in
  ``u_exclusion.excluded[3:0]``. It takes ``err_valid``,
  ``err_uncorrectable`` and ``err_bank[3:2]`` of the four partitions, and the
  ingress packet (``packet_valid``, ``packet_address``,
  ``packet_data[3:0]``).
* ``kamnik_dma`` passes ``cfg_group_enable & ~group_excluded`` to the job
  engine, where GROUP_ENABLE feeds only the retire select.
  ``config_registers``, ``job_engine``, the scheduler, the queues and the
  partitions do not change.

The ECO runs on the base's routed top (route 13) in ``flow/eco.tcl``, with
its settings in ``flow/kamnik_dma_eco_settings.tcl``. It takes these steps:

1. It copies the fan-in cones of the four registers from the synthesized
   netlist of the patched RTL, as ``scripts/eco_cones.py`` lists them.
2. It adds an inverter and an OR2 per group at the loads of the group enable
   in the dispatch logic.
3. It puts the four registers in as scan flops on the clock leaf of
   ``u_engine.u_scheduler.column_pointer[0]``, and into the scan chain just
   ahead of that register.
4. It places each new cell at the mean place of the cells it connects to.
5. It routes incrementally.

The reference model is to get the bits, the retire rule and the meeting rule
under a revision switch. The generator will write the revision's cases into
``tests/cases_exclusion/``, and the bench will run them on the patched RTL,
with its own view of the bits beside the model's.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

The revision is done when the ECO top passes every check that the base
passes, with these differences:

* The revision's sign-off configuration adds a frozen-design check
  (``[frozen]``) whose start is the base's routed top. It keeps the pins, the
  pin order and the outline, and compares the clock tree's cells, places and
  sinks. The four new flops are listed as exceptions of the clock tree, with
  the reason that they join an existing leaf. Goals hold ``cells_added`` and
  ``cells_moved`` to 300 each, and ``make eco-cells`` holds their sum to 300.
* The equivalence proofs compare the ECO netlist with the patched RTL.
* The scan check compares the traced chains with the ECO's own chain list
  (911 and 907 flops on the top's ``clk`` chains), not with the base's stitch
  report, which gives 907 for both.
* The whole sign-off runs on the ECO top: the deck, drop, routing and
  constraint checks, the proofs, and the revision's bench with its mutants
  and coverage. So do the flat timing and skew checks, the floorplan check,
  the scan shift simulation and the reset bench, which shows that the four
  new flops leave reset known.

Tests of the revision:

==================  ======================================================================
case                checks
==================  ======================================================================
exclude             The sustained workload, with two symbols in error in one beat of pc0
                    in one read row of group 1. Descriptors of the group dispatched up to
                    the report's cycle run and later ones are retired, the jobs in its
                    group queue finish, and after EXCLUSION_CLEAR its rows run again.
exclude_each        Groups 0 to 3 in turn, each excluded in mid-workload and cleared.
exclude_partitions  Two-symbol errors in one beat of one, two and four partitions. Each
                    beat sets its group's bit and logs one entry per report.
exclude_overflow    The sustained workload, with two symbols in error in every beat of all
                    four partitions in one read row of group 1. The log fills, reports
                    are lost and set the overflow flag, and the retired-job reports of
                    the group's later reads are lost too. The descriptors that the design
                    retires are compared with the model's list (``dispatch.hex``).
exclude_meetings    A clear that acts in the report's cycle (the bit stays set), one
                    cycle later (cleared), and for another group in that cycle. All four
                    groups excluded while traffic goes on, with the port taking the
                    clear. A report in host mode. A group excluded while GROUP_ENABLE has
                    it off, then enabled, then cleared. ERROR_CLEAR with a bit set.
                    EXCLUSION_CLEAR with data bits 31:4 set, and writes to 0x09, 0x18
                    and 0x88, which change no bit.
exclude_resets      Core reset with bits set (the groups run again after recovery), and
                    the IEEE 1500 reset alone with bits set (the groups stay retired).
errors, error_log   The base cases with EXCLUSION_CLEAR 0xF added. In ``error_log`` it
                    comes before each later part (before cycles 17166, 32646, 62054 and
                    93310), in ``errors`` after each uncorrectable report, before the
                    group's next descriptor is dispatched. The base parts then run as
                    before, and the packets test the clear.
group_exclusion_tb  Reports of different groups in one cycle, a set and a clear of each
                    bit in one cycle, a report in the first cycle of core reset, and the
                    address decode (0x08 against 0x09, 0x18 and 0x88), driven on the
                    module's inputs.
==================  ======================================================================

The base's cases run on the revision too. We read their stimulus and log
files: ``workload`` and ``host`` (the mode-switch case) inject no error, write
no packet and log no entry, so no bit is set and their command traces must
equal the base's cycle for cycle. So must those of ``backpressure``,
``both_resets``, ``collisions``, ``config_short``, ``core_reset``,
``disable``, ``inplace`` and ``wrck_reset``, in which no read beat has more
than one symbol in error and no packet goes to 0x08. ``errors`` and
``error_log`` log uncorrectable reports (4 and 76 entries), so they run on the
revision in the versions above, and every other base case gives the base's
files exactly on the revision (``tests/cases_exclusion/README.rst``). No base
case writes 0x08, because the base's case files must not change; the base
bench ran once on the base RTL with the stimulus of ``exclude_meetings`` and
the base model's files and passed (``tb/README.rst``), and
``descriptor_queue_tb`` checks that the base's registers ignore 0x08.
