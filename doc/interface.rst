Kamnik-DMA interface
====================

This is what the host, the DRAM side, the SIMD units and the IEEE 1500 port
see of the block: its ports, the words it accepts, its registers and the log
that it keeps. The cycle rules behind them are in ``doc/specification.rst``,
whose conventions (cycles, transfers, bit fields) hold here too.

Ports
-----

Top (kamnik_dma)
~~~~~~~~~~~~~~~~

Pseudo-channel ports carry the channel as a suffix ``_pck`` (k = 0 to 3), for
example ``dram_rdata_pc0``. Directions are seen from the block.

==========================  =====  =====  ==========  ===============================================
port                        dir    width  clock       description
==========================  =====  =====  ==========  ===============================================
clk                         in     1      -           core clock
rst_n                       in     1      async       core reset, active low
wrck                        in     1      -           IEEE 1500 clock
wrstn                       in     1      async       IEEE 1500 reset, active low
test_mode                   in     1      static      1 in shift mode
scan_en                     in     1      static      1 in shift mode
scan_in                     in     11     clk/wrck    scan chain inputs
scan_out                    out    11     clk/wrck    scan chain outputs
host_mode_req               in     1      clk         host asks for the DRAM
host_mode_ack               out    1      clk         host owns the DRAM
desc_valid                  in     1      clk         descriptor or packet valid
desc_ready                  out    1      clk         block accepts a word
desc_data                   in     64     clk         descriptor or configuration packet
wsp_select_wir              in     1      wrck        IEEE 1500 SelectWIR
wsp_capture_wr              in     1      wrck        IEEE 1500 CaptureWR
wsp_shift_wr                in     1      wrck        IEEE 1500 ShiftWR
wsp_update_wr               in     1      wrck        IEEE 1500 UpdateWR
wsp_si                      in     1      wrck        IEEE 1500 WSI
wsp_so                      out    1      wrck        IEEE 1500 WSO
dram_row_valid_pck          out    1      clk         row command valid
dram_row_cmd_pck            out    2      clk         1 ACT, 2 PRE, 3 PREA
dram_row_bank_pck           out    4      clk         {bg, bank}
dram_row_addr_pck           out    14     clk         row address (ACT)
dram_col_valid_pck          out    1      clk         column command valid
dram_col_write_pck          out    1      clk         0 RD, 1 WR
dram_col_bank_pck           out    4      clk         {bg, bank}
dram_col_addr_pck           out    3      clk         burst index in the row (0 to 7)
dram_wdata_pck              out    288    clk         write data, RS codeword
dram_rdata_pck              in     288    clk         read data, RS codeword
simd_op_valid_pck           out    1      clk         operand beat valid
simd_op_ready_pck           in     1      clk         SIMD takes the operand beat
simd_op_data_pck            out    256    clk         operand beat
simd_res_valid_pck          in     1      clk         result beat valid
simd_res_ready_pck          out    1      clk         block takes the result beat
simd_res_data_pck           in     256    clk         result beat
==========================  =====  =====  ==========  ===============================================

All four pseudo-channels carry the same command in the same cycle.

Partition (kamnik_channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRAM (south) and SIMD (north) ports have the names of the top's ports
without the suffix. The west edge carries the ports to the top:

=====================  =====  =====  ===================================================================
port                   dir    width  description
=====================  =====  =====  ===================================================================
clk                    in     1      core clock
rst_n                  in     1      core reset from the top's distribution register, active low, synchronous
test_mode              in     1      1 in shift mode
scan_en                in     1      1 in shift mode
scan_in                in     2      scan chain inputs
scan_out               out    2      scan chain outputs (tied low in the RTL)
cmd_row_valid          in     1      broadcast row command, from the top's issue register
cmd_row_cmd            in     2      as dram_row_cmd
cmd_row_bank           in     4      as dram_row_bank
cmd_row_addr           in     14     as dram_row_addr
cmd_col_valid          in     1      broadcast column command
cmd_col_write          in     1      0 RD, 1 WR
cmd_col_bank           in     4      {bg, bank}
cmd_col_addr           in     3      burst index
cmd_col_slot           in     1      row slot of the buffer that the burst fills or drains
cmd_op_valid           in     1      operand job: the next read row that the operand stream sends
cmd_op_buffer          in     2      its staging buffer
cmd_op_slot            in     1      its row slot
cmd_op_discard         in     1      send 32 zero beats instead (retired job)
cmd_res_valid          in     1      result job: the next row that the result stream fills
cmd_res_buffer         in     2      its staging buffer
cmd_res_slot           in     1      its row slot
cmd_res_discard        in     1      take 32 beats and drop them (retired job)
cfg_read_latency       in     5      RL
cfg_write_latency      in     5      WL
evt_slot_free          out    8      one-cycle pulse: operand row drained, slot {buffer, slot} free
evt_row_done           out    8      one-cycle pulse: result row {buffer, slot} holds all 32 beats
evt_drain_ready        out    4      level, per buffer: a write drain may start now
evt_fill_ready         out    4      level, per buffer: a read row's DRAM fill may start now
err_valid              out    1      one-cycle pulse: error report
err_uncorrectable      out    1      1 for an uncorrectable beat, 0 for a corrected symbol
err_bank               out    4      {bg, bank} of the beat
err_row                out    14     row of the beat
err_beat               out    5      beat in the row (burst index x 4 + beat in burst)
err_symbol             out    6      corrected symbol (0 to 35); 0 when uncorrectable
=====================  =====  =====  ===================================================================

Index ``{buffer, slot}`` of ``evt_slot_free`` and ``evt_row_done`` is
``2 x buffer + slot``. The buffer of a column command is ``bg mod
STAGING_BUFFERS`` of ``cmd_col_bank``. Every output port of the partition is
driven by a flip-flop. At STAGING_BUFFERS below 4, the bits of
``evt_slot_free``, ``evt_row_done``, ``evt_drain_ready`` and
``evt_fill_ready`` that belong to buffers that are not built are 0.

Descriptors and configuration packets
-------------------------------------

The host writes 64-bit words on the descriptor port. Bit 63 tells the two
kinds apart.

Descriptor (bit 63 = 0). Each descriptor is one row job on all four
pseudo-channels at once: 1 KB (32 beats of 256 bits) per pseudo-channel, 4 KB
for the block.

=======  ==========  ==============================================================
bits     field       meaning
=======  ==========  ==============================================================
63       kind        0
62       direction   0: read row (DRAM to operand stream), 1: result row (result
                     stream to DRAM)
61:20    -           ignored
19:18    bg          bank group
17:16    bank        bank in the group
15:14    -           ignored
13:0     row         row address
=======  ==========  ==============================================================

Configuration packet (bit 63 = 1):

=======  ==========  ==============================================================
bits     field       meaning
=======  ==========  ==============================================================
63       kind        1
62:40    -           ignored
39:32    address     register address
31:0     data        register data
=======  ==========  ==============================================================

A packet accepted in cycle t writes its register at the end of cycle t+1, so
the new value acts from cycle t+2. Packets are applied at the ingress and never
wait behind queued descriptors. A write to an address not listed below is
ignored.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ========================================================  ===========
address  name             fields                                                    reset
=======  ===============  ========================================================  ===========
0x01     TIMING0          [7:0] tRCD, [15:8] tRP, [23:16] tRAS, [31:24] tRC         0x20180808
0x02     TIMING1          [7:0] tRRD, [15:8] tCCD_S, [23:16] tCCD_L, [31:24] tWR    0x08040402
0x03     TIMING2          [7:0] tRTP, [12:8] RL, [20:16] WL                         0x00081004
0x04     TIMING3          [9:0] tRFC                                                0x00000068
0x05     GROUP_ENABLE     [3:0] bank-group enable mask                              0x0000000F
0x06     BUFFER_SPLIT     [3:0] per buffer: one slot for each direction             0x00000000
0x07     ERROR_CLEAR      write 1: [0] clears the corrected-error counters,         -
                          [1] clears the overflow flag
0x08     EXCLUSION_CLEAR  write 1: [3:0] clears the exclusion bit of bank group 0   -
                          to 3, in the exclusion revision only (the base ignores
                          the write)
=======  ===============  ========================================================  ===========

The reset values give tRCD = 8, tRP = 8, tRAS = 24, tRC = 32, tRRD = 2,
tCCD_S = 4, tCCD_L = 4, tWR = 8, tRTP = 4, RL = 16, WL = 8 and tRFC = 104, all
in cycles, which allow the full rate. Register fields that are not listed read
as zero and are not stored.

Legal ranges: tCCD_S and tCCD_L 4 or more, RL from 2 to 31, WL from 2 to 30,
tRFC 1 or more, every other timing field 1 or more. The timing registers may
be written only while no job is in flight (queue empty, no row open, both
streams idle); a write at any other time gives undefined command timing.
GROUP_ENABLE and BUFFER_SPLIT may be written at any time and act as described
below. Two packets to one address take effect in the order accepted, so the
later one wins.

Error log entry
---------------

Each entry of the error log, as LOG_READ returns it in bits 45:0 of its data
register:

=======  =========  ===========================================================
bits     field      meaning
=======  =========  ===========================================================
45:44    kind       0 corrected, 1 uncorrectable, 2 retired job
43:42    pc         pseudo-channel (0 for a retired job)
41:40    bg         bank group
39:38    bank       bank
37:24    row        row
23:19    beat       beat in the row; for a retired job, bit 19 is the direction
18:13    symbol     corrected symbol, 0 otherwise
12:0     count      corrected reports of this pc and bank group
=======  =========  ===========================================================


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is fixed as
below, or the order is free where the table says so. Section names refer to
``doc/specification.rst``.

==========================================  ===================================================================
requests                                    outcome
==========================================  ===================================================================
two packets to one address                  applied in the order accepted; the later value wins
a descriptor and a packet                   the packet acts from two cycles after its acceptance, ahead of
                                            every queued descriptor, including ones accepted before it
GROUP_ENABLE cleared with jobs queued       jobs already dispatched to the group run to their PRE; later
                                            descriptors of the group are retired: 32 zero operand beats or
                                            32 result beats taken and dropped, a retired-job log entry, and
                                            the slot freed (*Dispatch*)
a timing register written while busy        not allowed (*Legal ranges* above); a rule already started
                                            keeps the length it started with
read and result rows on one bank group      DRAM order is descriptor order, except that a complete result
                                            row passes reads of other rows that wait for their slot
                                            (*Group queue order*); a read after a result row to the same
                                            row returns the new data
rows of different bank groups               order free: the rotation decides (*Command decision*)
operand and result rows                     each stream keeps descriptor order of its own direction; the
                                            order between the two directions is free
read and result reservations, one buffer    read first in the same cycle; with BUFFER_SPLIT each direction
                                            owns one slot, otherwise the lower free slot (*Slot
                                            reservation*)
DRAM fill and write drain, one buffer       never in the same cycle: the top books the port
                                            (*Port booking*)
DRAM side and SIMD side, one buffer         the DRAM fill or write drain wins; the operand drain or result
                                            fill waits a cycle and loses nothing
result fill and operand drain, one buffer   the result fill wins
four error reports in one cycle             uncorrectable (pc0 to pc3), then retired job, then corrected
                                            (pc0 to pc3), one log write a cycle; a report that finds its
                                            held register full is lost and sets the overflow flag
ERROR_CLEAR with a report in one cycle      a counter clear wins over the increment; an overflow clear
                                            loses to a loss in the same cycle (the flag stays set)
log write and LOG_READ capture              an entry written in cycle w is covered at the read side's
                                            synchronizer from cycle w + 2 and is visible to the third
                                            ``wrck`` edge after that, about 40 to 62 ns after the write
host request during a burst                 no further ACT, RD or WR; PREA once tRAS, tRTP and write
                                            recovery allow; the interrupted row reopens after host mode
                                            and continues at its next column (*Host mode*)
host request during recovery                the recovery PREA goes out, then host mode (after core reset,
                                            ``host_mode_ack`` 255 cycles after that PREA)
host request before the timing writes       after core reset, against the usage rule (*Resets*): host mode
                                            as usual, and the recovery after it and the tRP after its PREA
                                            come from the registers' reset values (*Recovery*)
a reset of one domain during a transfer     as *Reset behaviour, one domain alone*
revision: EXCLUSION_CLEAR and a report      an uncorrectable report of the group in the cycle in which the
                                            clear acts wins, and the bit stays set; a report one cycle
                                            earlier is cleared (*Bank-group exclusion revision*)
revision: reports of several partitions     uncorrectable reports in one cycle set their group's bit once;
                                            in use they are all of one group, and reports of different
                                            groups would set each group's bit
revision: exclusion with jobs queued        as GROUP_ENABLE cleared: the jobs already in the group queue,
                                            at most four, run to their PRE, and its descriptors dispatched
                                            from the cycle after the report are retired
revision: clear with descriptors queued     the clear acts ahead of the group's queued descriptors, at a
                                            point that software cannot see; software clears a group only
                                            when no job is in flight (*Software view*)
revision: exclusion and GROUP_ENABLE        the group is retired while either register retires it, with
                                            one retired-job report a descriptor
revision: all four groups excluded          every descriptor is retired; ``desc_ready`` keeps its rule, and
                                            the port takes the clear packet
revision: exclusion in host mode            bits are set and descriptors retired as outside host mode
revision: a reset with a bit set            core reset clears every bit; the IEEE 1500 reset leaves them set
revision: core reset and a report           core reset wins, and a report at the pins in the first cycle of
                                            core reset sets nothing
revision: EXCLUSION_CLEAR, ERROR_CLEAR      independent: neither clears what the other clears
==========================================  ===================================================================
