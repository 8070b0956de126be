Interface
=========

This page gives what is seen at the ports and registers of ``trk_top`` and of
the partition ``trk_part``. Behaviour behind them is in the specification
(doc/specification.rst).

Top ports
---------

=====================  ===  =====  ===========  ================================================
port                   dir  width  clock        function
=====================  ===  =====  ===========  ================================================
clk                    in   1                   core clock, 125 MHz
rst_n                  in   1      async        core and AXI reset, low active
aclk_phase             out  1      clk          high in each ``clk`` cycle that ends on an ``aclk`` edge
smp_valid              in   1      clk          a sample of both bands, one cycle in four
smp_l1_i, smp_l1_q     in   4      clk          E1 sample, two's complement code ``s`` of level ``2s+1``
smp_l5_i, smp_l5_q     in   4      clk          L5 sample
dump_valid             out  1      clk          stream beat valid
dump_ready             in   1      clk          stream beat taken when both are high
dump_data              out  64     clk          beat
dump_last              out  1      clk          second beat of a record
s_axi_awvalid/awready  i/o  1      aclk         AXI4-Lite write address
s_axi_awaddr           in   16     aclk         byte address
s_axi_awprot           in   3      aclk         ignored
s_axi_wvalid/wready    i/o  1      aclk         write data
s_axi_wdata            in   32     aclk
s_axi_wstrb            in   4      aclk         must be all ones
s_axi_bvalid/bready    o/i  1      aclk         write response
s_axi_bresp            out  2      aclk
s_axi_arvalid/arready  i/o  1      aclk         read address
s_axi_araddr           in   16     aclk
s_axi_arprot           in   3      aclk         ignored
s_axi_rvalid/rready    o/i  1      aclk         read data
s_axi_rdata            out  32     aclk
s_axi_rresp            out  2      aclk
irq                    out  1      aclk         ``IRQ_STATUS & IRQ_ENABLE`` is not zero
tap_tck                in   1                   test clock, 20 MHz
tap_tms, tap_tdi       in   1      tck          sampled on the rising edge
tap_tdo                out  1      tck          changes on the falling edge, 0 outside Shift-IR and Shift-DR
tap_trst_n             in   1      async        TAP reset, low active
scan_mode              in   1      static       1 in scan shift and capture
scan_en                in   1      clk          1 in scan shift
scan_in, scan_out      i/o  16     clk          chains 0 to 3 at the top, 4 to 15 in the partitions
=====================  ===  =====  ===========  ================================================

Samples have no flow control. A sample is taken in every cycle in which
``smp_valid`` is high, and ``smp_valid`` must be high exactly one cycle in four.
Revision B reports a stream that breaks this rule (Specification, Sample
framing monitor).

Dump records
------------

=====  =======  ============================================================
beat   bits     content
=====  =======  ============================================================
0      63:62    kind: 1 tracking dump, 2 snapshot record, 3 replay result
0      61:60    partition
0      59:55    channel in the partition (tracking, snapshot) or tag (replay)
0      54       tracking: overrun bit; snapshot: buffer; replay: band
0      53:0     tracking and replay: ``EI`` (53:36), ``EQ`` (35:18), ``PI`` (17:0);
                snapshot: carrier phase in 27:0, zero above
1      63:54    zero
1      53:0     tracking and replay: ``PQ`` (53:36), ``LI`` (35:18), ``LQ`` (17:0);
                snapshot: code phase in 27:0, chip count in 41:28, zero above
=====  =======  ============================================================

A beat is held, unchanged, while ``dump_valid`` is high and ``dump_ready`` low.
Records of one channel and kind keep their order, and a record's two beats
are never separated. After ``dump_ready`` falls, at most five beats of
partition 0 or 2 and four of partition 1 or 3 still leave their holding
registers, eleven in all (the specification, Dump stream).

AXI4-Lite
---------

The slave runs on ``aclk`` and takes one transfer at a time. When a write
(address and data) and a read are both waiting, the write is served first.
An access to a partition's window waits for the partition's answer, which
reaches the top one ``clk`` cycle later from partitions 0 and 2 than from
partitions 1 and 3 (the specification, Register accesses).
The top ignores bits 1:0 of an address. A partition answers ``SLVERR`` to an
offset whose bits 1:0 are not zero.
Responses are ``OKAY`` (0) and ``SLVERR`` (2). ``SLVERR`` is returned, and the
write ignored, for an address outside the map and for a write whose
``s_axi_wstrb`` is not all ones. A write to a read-only register is ignored and
answered ``OKAY``. Reserved bits read as zero and must be written as zero,
since a later revision may give them a meaning (bit 6 of ``IRQ_ENABLE`` from
revision B on, ``SMP_CFG`` from revision C on).

=================  ======================
address            content
=================  ======================
0x0000 to 0x00FF   top registers
0x1000 to 0x1FFF   partition 0
0x2000 to 0x2FFF   partition 1
0x3000 to 0x3FFF   partition 2
0x4000 to 0x4FFF   partition 3
=================  ======================

Top registers
-------------

============  =====  ====  =======  ===========================================================
register      addr   type  reset    fields
============  =====  ====  =======  ===========================================================
ID            0x000  RO             0x54524B01 (revision A), 0x54524B02 (revision B),
                                    0x54524B03 (revision C)
CAPS          0x004  RO             3:0 ``LANES``; 15:8 channels (16 x ``LANES``); 19:16 partitions (4)
STATUS        0x008  RO             0 capture active; 1 buffer being captured; 2 buffer 0 held;
                                    3 buffer 1 held (2 and 3 from the capture command that takes
                                    the buffer); 4 records pending; 5 pass active; 6 pass
                                    queued; 7 chip command busy; 8 any channel overrun; 9 any
                                    replay result held
IRQ_STATUS    0x00C  W1C   0        0 capture done; 1 pass started (at its first read); 2 pass
                                    done (last sample read); 3 chip command done; 4 command
                                    refused; 5 overrun (a channel's overrun bit is set in a
                                    partition that had none set); 6 sample framing error (from
                                    revision B on, Specification, Sample framing monitor)
IRQ_ENABLE    0x010  RW    0        as ``IRQ_STATUS``
SMP_COUNT     0x014  RO    0        samples taken at the pins since reset, modulo 2^32
SMP_CFG       0x018  RW    0        0 conjugate E1; 1 conjugate L5 (revision C, Specification,
                                    Spectral inversion; SLVERR in revisions A and B)
SNAP_CMD      0x020  WO             0 capture; 8 release buffer 0; 9 release buffer 1
SNAP_THRESH   0x024  RW    2        2:0 requantizer threshold
SNAP_TIME0    0x028  RO    0        number of buffer 0's first sample (samples before it)
SNAP_TIME1    0x02C  RO    0        number of buffer 1's first sample (samples before it)
RPL_CMD       0x040  WO             0 start; 1 buffer; 2 band (0 E1, 1 L5); 3 chip half
RPL_INTERVAL  0x044  RO    0        15:0 cycles between the first reads of the last two passes
                                    (saturates at 0xFFFF); 0 until the second pass after reset
KEY0..KEY3    0x060  WO             key, byte 0 in KEY0 bits 31:24
NONCE0..2     0x070  RW    0        nonce, byte 0 in NONCE0 bits 31:24
CTR           0x07C  RW    0        block counter; advances by one with each block made
CHIP_CMD      0x080  WO             0 start; 2:1 partition; 3 half; 10:4 start word;
                                    17:12 block count (1 to 32, 0 is refused)
CHIP_RADDR    0x084  RW    0        7:0 word; 9:8 partition; a write reads that word
CHIP_RDATA    0x088  RO    0        the word read by the last ``CHIP_RADDR`` write
============  =====  ====  =======  ===========================================================

Write-only registers read as zero, at the top (``SNAP_CMD``, ``RPL_CMD``,
``KEY0`` to ``KEY3``, ``CHIP_CMD``) and in a partition (``CODE_WHI``).

Partition registers
-------------------

Offsets are within the partition's 4 KB window. Channel ``c`` has eight
registers at ``0x20 c``.

==========  ======  ====  =====  =========================================================
register    offset  type  reset  fields
==========  ======  ====  =====  =========================================================
CFG         +0x00   RW    0      0 enable; 1 band (0 E1, 1 L5); 28:16 ``XB_INIT``
CARR_RATE   +0x04   RW    0      27:0 two's complement
CODE_RATE   +0x08   RW    0      27:0
CARR_PHASE  +0x0C   RW    0      27:0
CODE_PHASE  +0x10   RW    0      27:0
CHIP        +0x14   RW    0      E1: 11:0 index ``n``, 16 ``c[n-1]``, 17 ``c[n]``, 18 ``c[n+1]``,
                                 19 ``c[n+2]``; L5: 13:0 count ``n``, 16 ``c[n-1]``
LFSR        +0x18   RW    0      L5 only: 12:0 ``xa``; 28:16 ``xb``. Reads as zero on E1
STATUS      +0x1C   RW    0      0 overrun (sticky, write 1 to clear); 1 dump holding full;
                                 2 snapshot record pending
CAPS        0x800   RO           3:0 ``LANES``; 12:8 channels
DROPS       0x804   RW    0      15:0 records dropped (saturates); any write clears
CODE_ADDR   0x810   RW    0      9:0 word; a write also reads that word into ``CODE_RLO`` and
                                 ``CODE_RHI``
CODE_WLO    0x814   RW    0      bits 31:0 of the next word written
CODE_WHI    0x818   WO           a write stores ``{data, CODE_WLO}`` at ``CODE_ADDR``, then
                                 increments ``CODE_ADDR`` without a read
CODE_RLO    0x81C   RO    0      bits 31:0 of the word read by the last ``CODE_ADDR`` write
CODE_RHI    0x820   RO    0      bits 63:32 of the word read by the last ``CODE_ADDR`` write
RPL_CARR    0x840   RW    0      27:0 start carrier phase
RPL_CODE    0x844   RW    0      27:0 start code phase
RPL_CRATE   0x848   RW    0      27:0 carrier rate
RPL_KRATE   0x84C   RW    0      27:0 code rate
RPL_CHIP    0x850   RW    0      11:0 first prompt chip ``p0``; 20:16 tag
RPL_CTRL    0x854   RW    0      write bit 0 = 1: the start state is loaded. Reads: 0 loaded;
                                 1 result held; 2 pass announced or active
==========  ======  ====  =====  =========================================================

``CHIP`` and ``LFSR`` are read and written in the layout of the band that
``CFG`` holds at that moment, so ``CFG`` is written first when a channel is set
up. Word ``w`` of the code memory holds chips ``64 (w % 64)`` to ``64 (w % 64) + 63``
of channel ``w / 64``. Other offsets in the window answer ``SLVERR``.

Requests that meet
------------------

============================================  =======================================================
case                                          outcome
============================================  =======================================================
write to ``CARR_RATE`` or ``CODE_RATE`` of a  the first sample that uses it is one that the pin register
running channel                               takes between the ``clk`` edge before the ``aclk`` edge of
                                              the AXI handshake and the fifth ``clk`` edge after that
                                              handshake. Which one is free
write to a phase, ``CHIP`` or ``LFSR`` of an  ignored (answered ``OKAY``); these are loaded while the
enabled channel                               channel is disabled
read of a running channel's state             the value before or after the sample in progress; the
                                              order is free
code memory access against lane reads         bus accesses use their own slots; both complete
capture while a capture runs, both buffers    refused: ``REFUSED`` interrupt, nothing else changes
held, or records pending
pass command while a pass runs                queued; a second one is refused
pass command for a buffer not held, or being  refused
captured
release of a buffer that a pass reads         refused
chip command while one runs, or for the half  refused
of an active or queued pass
pass command for the half that a running      taken. The pass reads each chip word as it is when read,
chip command writes                           so it can mix old and new chips. Software issues it after
                                              that command's done (``IRQ_STATUS`` bit 3)
``KEY``, ``NONCE`` or ``CTR`` written while   taken. Each block reads the key and nonce at its start, and
a chip command runs                           a ``CTR`` write overrides the counter's advance, so the
                                              command's later blocks change. Software writes them while
                                              ``STATUS`` bit 7 is clear
chip SRAM: replay read, chip write, bus read  replay read first, then the chip write, then the bus
in one cycle                                  read; the others wait a cycle
start register written around a pass's        the write lands before or after the announcement; the
announcement                                  order is free. A write that arrives after it is held off
                                              for at most 12 cycles, until the copy. Software writes
                                              after ``IRQ_STATUS.PASS_STARTED``
holding register full at the channel's epoch  newer record dropped, overrun bit set, ``DROPS`` counts
AXI write and read waiting together           write first
============================================  =======================================================

TAP
---

The instruction register has 4 bits and captures ``0001``. Unlisted
instructions select ``BYPASS``. As IEEE 1149.1 specifies for update stages, a
new instruction takes effect on the falling edge of ``tck`` in Update-IR, and
``IDCODE`` is loaded on the falling edge in Test-Logic-Reset. An Update-DR of
``MBIST_CTRL`` loads the mode and issues the start on the falling edge in
that state, so a ``tap_trst_n`` asserted later in Update-DR leaves the start
in place.

In the chip the TAP is one link of the daisy chain from the chip's TDI to its
TDO. Every IR scan of the chain counts its 4 instruction bits, and every DR
scan counts one bit for it while it holds ``BYPASS``.

===========  ======  =============  ======
instruction  code    data register  length
===========  ======  =============  ======
IDCODE       0001    IDCODE         32
MBIST_CTRL   1000    MBIST_CTRL     3
MBIST_STAT   1001    MBIST_STAT     18
BYPASS       1111    BYPASS         1
unlisted             BYPASS         1
===========  ======  =============  ======

Bit 0 of each register is shifted out first. A register without an update
stage has no reset value; its capture value is given instead.

==========  =====  ============  =============================  ==========================================
register    bits   field         reset or capture value         meaning
==========  =====  ============  =============================  ==========================================
IR          3:0    instruction   ``0001`` in Test-Logic-Reset,  instruction in effect
                                 captures ``0001``
IDCODE      31:28  version       captures 1
IDCODE      27:12  part          captures 0x7A4C
IDCODE      11:1   manufacturer  captures 0                     set by the chip integrator
IDCODE      0                    captures 1
BYPASS      0                    captures 0
MBIST_CTRL  0      start         not specified                  Update-DR with 1 starts a test
MBIST_CTRL  2:1    mode          not specified                  0 two groups in turn, 1 partition SRAMs
                                                                only, 2 top SRAMs only, 3 all at once
MBIST_STAT  0      done          0 after ``rst_n``              the test has ended; held until the next
                                                                start or ``rst_n``
MBIST_STAT  1      passed        0 after ``rst_n``              done and no fail bit set
MBIST_STAT  17:2   fail          valid only with done           one bit per SRAM, below
==========  =====  ============  =============================  ==========================================

A start clears the fail bits of the previous test, and ``rst_n`` clears done
alone. The TAP takes the status at the third rising edge of ``tck`` after done
rises on ``clk``, or at the fourth, and a Capture-DR at a later edge reads it.
A capture shows either the whole result of the last test or done and passed
at 0, whenever ``rst_n`` falls or a test starts. The capture value of
``MBIST_CTRL`` is not specified, and a scan of it must shift in 0 at bit 0
unless it starts a test.

========  ======  ================================================
fail bit  DR bit  SRAM
========  ======  ================================================
2k        2k+2    code SRAM 0 of partition ``k`` (k = 0 to 3)
2k+1      2k+3    code SRAM 1 of partition ``k``
8         10      snapshot buffer 0, E1
9         11      snapshot buffer 0, L5
10        12      snapshot buffer 1, E1
11        13      snapshot buffer 1, L5
12+k      14+k    chip SRAM of partition ``k``
========  ======  ================================================

Memory test through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ICL of the TAP and the memory test controller (IEEE 1687) and the
memory test's procedure in PDL are kept in ``dft/``. The procedure
``mbist_test`` runs a test of two groups and then one of all 16 SRAMs, each
as the TAP operations below, from Run-Test/Idle. The script
``scripts/pdl_tap.py`` turns it into TAP vectors of the block's own pins, one
``tck`` cycle a line, which the testbench replays. The chip's test flow
retargets the same procedure through the daisy chain.

====  ==============================================================  ==========
step  TAP operation                                                   tck cycles
====  ==============================================================  ==========
1     five cycles with ``tap_tms`` high, then Run-Test/Idle            6
2     DR scan of ``IDCODE``, which reset selects: 0x17A4C001           37
3     IR scan of ``1000`` (``MBIST_CTRL``), which captures ``0001``    10
4     DR scan of start 1 and the mode (0 or 3); the test starts on     8
      the falling edge of ``tck`` in Update-DR
5     IR scan of ``1001`` (``MBIST_STAT``)                             10
6     poll: 64 cycles in Run-Test/Idle and a DR scan, repeated until   87 a poll
      done reads 1, at most 80 times
7     DR scan of ``MBIST_STAT``: done 1, passed 1, no fail bit         23
====  ==============================================================  ==========

Steps 1 and 2 come once, and steps 3 to 7 once for each mode. A poll takes
4.35 us (543 ``clk`` cycles), and 80 polls wait 348 us, longer than the 40,000
``clk`` cycles (320 us) that a test may take. The time to the poll that sees
done is the test's length rounded up by at most one poll. A failing SRAM
clears passed and sets its fail bit, so in step 7 these two bits miscompare.

The testbench runs ``mbist_pdl`` and ``mbist_pdl_fault`` replay these vectors
(Verilator, seed 1, RTL of commit 2aa3b3d). In ``mbist_pdl`` the poll that saw
done came 10,812 ``clk`` cycles after the start of the test of two groups and
5,375 after the start of the test of all 16. In ``mbist_pdl_fault``, with a
stuck read bit in the chip SRAM of partition 2, both results read ``10001``
(fail bit 14) and miscompared in passed and fail bit 14 alone.

Partition ports
---------------

All partition signals are on ``clk`` and registered at the partition's
boundary on both sides, except ``clk``, ``rst_n`` and the scan ports.

=====================  ===  =====  ========================================================
port                   dir  width  function
=====================  ===  =====  ========================================================
clk, rst_n             in   1      clock; synchronized reset from the top
smp_valid, smp_first   in   1      broadcast sample and snapshot mark
smp_l1_i ... smp_l5_q  in   4      broadcast samples
rpl_valid              in   1      replay sample
rpl_first              in   1      announcement of a pass, then its first sample
rpl_last               in   1      last sample of a pass
rpl_band, rpl_half     in   1      band and chip half of the pass, with its announcement
rpl_i, rpl_q           in   2      2-bit replay sample
chip_req               out  1      read of a chip word
chip_addr              out  8      ``{half, word}``
chip_valid             in   1      read data valid, exactly 6 cycles after ``chip_req``
chip_data              in   32     chip word
cfg_req                in   1      one-cycle request
cfg_we                 in   1      write
cfg_addr               in   12     byte offset
cfg_wdata              in   32
cfg_ack                out  1      one-cycle completion, at least one cycle after ``cfg_req``
cfg_err                out  1      with ``cfg_ack``: offset outside the map
cfg_rdata              out  32     with ``cfg_ack``
dump_valid/ready/last  i/o  1      record stream, as at the top; partition field zero
dump_data              out  64
sts_snap_pending       out  1      a snapshot record waits
sts_rpl_ready          out  1      start register loaded and result holding register empty
sts_overrun            out  1      any channel's overrun bit
mbist_start            in   1      one-cycle start of the partition's memory test
mbist_done             out  1      test ended; held until the next start or reset
mbist_fail             out  2      failing SRAM, held with ``mbist_done``
scan_en, scan_mode     in   1
scan_in, scan_out      i/o  3
=====================  ===  =====  ========================================================

The replay stream has no flow control, and ``rpl_first`` is high twice for
every pass. The first time announces the pass exactly 12 cycles before its
first sample and carries the pass's ``rpl_band`` and ``rpl_half``, which are
read only then. On an idle stream ``rpl_valid`` is low in that cycle. During a
pass the cycle also carries one of the running pass's samples, with
``rpl_valid`` high, and the partition tells the two apart by the order of the
pulses. The second time, with ``rpl_valid`` high, marks the pass's first
sample. The partition takes each sample into its input register and
correlates it in the next cycle.
