Scan chains
===========

Every flip-flop of both levels is a scan flip-flop on one of the 16 chains of
the specification (section Scan). The synthesized netlists hold plain
flip-flops. The layout flow swaps them for scan flip-flops after the floorplan
and stitches the chains by placement after global placement. The stitch writes
a chain definition for each level. The test flow reads the chains of the chip
from files that are generated from these definitions and the final netlists
(see Test flow files).

Insertion
---------

Both steps are scripts of the layout tool. They take the flow's variables
``BUILD``, ``LEVEL`` (``trk_part`` or ``trk_top``), ``SDC`` and ``THREADS``,
and read and write the stage folders under ``BUILD/LEVEL``.

=========================  =================  ==================  =====================================
script                     runs after         reads               writes
=========================  =================  ==================  =====================================
``flow/scan_swap.tcl``     the floorplan      ``floorplan``       ``scan_swap``: database, DEF
``flow/scan_stitch.tcl``   global placement   ``global_place``    ``scan_stitch``: database, DEF,
                                                                  ``LEVEL.chains``, ``LEVEL.v``
=========================  =================  ==================  =====================================

The swap rebuilds each flip-flop as its scan twin under the same name, with
the same connections, and connects ``SCE`` to ``scan_en``. ``SCD`` stays open
until the stitch. The swap runs before the power grid, so that the grid's
supply connections reach the new cells. It stops when a flip-flop has no twin.

===================  ====================
flip-flop            scan flip-flop
===================  ====================
``sg13g2_dfrbp_1``   ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``   ``sg13g2_sdfrbp_2``
``sg13g2_dfrbpq_1``  ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``  ``sg13g2_sdfrbpq_2``
===================  ====================

The stitch connects ``SCD`` along each chain and ``SCE`` of every scan
flip-flop to ``scan_en``. The RTL ties each scan output low. The stitch
connects the port to the chain's last flip-flop instead, and removes the tie
and buffer that drove it once they have no other load. It stops when a rule of
the next two sections cannot be kept, and when the chains come out longer or
less balanced than the specification allows.

Chain order
-----------

The clock pin of each flip-flop is traced back through buffers, inverters and
clock gates to the root of its branch: a clock port, a clock multiplexer or,
at the top, a clock gate. The top has three branches in shift: ``clk``, the
``aclk`` gate and the ``tck`` multiplexer. The partition has ``clk`` alone.
Its lane clock gates are open in shift and the clock tree balances them with
``clk``.

The flip-flops of each branch are ordered in columns, down the first column and
up the next. The number of columns follows from the count of flip-flops and
the shape of the area that they cover, so that the wire along the columns and
the zigzag inside them are about equal. The branches follow one another, the
largest first, and this sequence is cut into chains of equal length (three in
the partition, four at the top). A chain therefore changes branch only where
two branches meet in the sequence.

The two stages of a synchronizer (``trk_sync``) stay together, the first
stage ahead of the second, and a cut never falls behind a first stage. No
chain ends on a first stage and no lockup latch follows one.

The TAP's ``tdo`` flip-flop and its update stages (the instruction, and the
memory test's mode and start toggle) are clocked on the falling edge of
``tck``. Each is placed between two rising-edge flip-flops of its own
branch, behind the one nearest to it. There it holds the data for half a
cycle, as a lockup latch does, and adds no shift cycle. None is kept next to another, and each is kept away from both ends of a chain,
where it would leave the tester half a cycle for ``scan_in`` or ``scan_out``.

Lockup latches
--------------

Where two flip-flops that follow each other on a chain are on different
branches, a lockup latch ``sg13g2_dllrq_1`` is placed between them. Its
``GATE_N`` is on the clock net of the flip-flop ahead of it, so the latch is
open while that clock is low, and the next flip-flop takes the data half a
cycle after it was launched. Skew between the branches up to half the shift
period cannot break hold. ``RESET_B`` is tied high by an ``sg13g2_tiehi`` of
its own.

=====================  =================================================
instance               use
=====================  =================================================
``scan_lockup_C_N``    lockup latch ``N`` of chain ``C``, counted from 0
``scan_tie_C_N``       tie cell on its ``RESET_B``
=====================  =================================================

Chain definition
----------------

The stitch writes ``BUILD/LEVEL/scan_stitch/LEVEL.chains``, a text file of one
record a line, with words parted by spaces.

==================================================================  ==========================================
line                                                                content
==================================================================  ==========================================
``level NAME``                                                      the level, on the first line
``chain C scan_in[C] scan_out[C] length L lockups K shift S``       start of chain ``C`` and its ports
``flop NAME BRANCH EDGE``                                           a scan flip-flop, its branch, and ``rise``
                                                                    or ``fall``
``lockup NAME BRANCH``                                              a lockup latch, open while the clock of
                                                                    ``BRANCH`` is low
``end``                                                             end of the chain
==================================================================  ==========================================

Elements are listed from ``scan_in`` to ``scan_out``. ``L`` counts the
flip-flops, ``K`` the lockup latches and ``S`` the shift cycles, which are the
rising-edge flip-flops. A bit applied to ``scan_in`` ahead of rising edge
``t`` of ``clk`` is at ``scan_out`` from rising edge ``t + S`` on, until the
next rising edge. Names are the instance names of the netlist without
escapes. A branch is named by its root: a port name or the instance name of
the gate or multiplexer.

The partition's file serves all four instances. Chain ``j`` of instance
``u_partk`` is chain ``4 + 3k + j`` of the chip, on ``scan_in[4+3k+j]`` and
``scan_out[4+3k+j]``.

Test flow files
---------------

``scripts/scan_views.py`` writes the test flow's view of a level from its final
netlist and the stitch's chain definition. ``make handoff`` builds it for both
levels, and ``make scan-views`` builds it alone (rules in
``flow/scan_views.mk``).

================================  ======================================================
file                              content
================================  ======================================================
``views/trk_top.stil``            IEEE 1450 STIL: signals, groups, timing, the 16 chains
                                  with the partition in its four places, procedures and
                                  ``test_setup``
``views/trk_top_chains.txt``      the same chains, one line a cell
``views/trk_part.stil``           the partition alone, with its three chains
``views/trk_part_chains.txt``     the partition's chains, one line a cell
================================  ======================================================

Before it writes, the generator traces every chain of the final netlists with
the rules of the chain check (see Checks) and compares it with the stitch's
definition, element by element. It also traces each branch root back to
``clk``: the ``aclk`` gate takes ``clk`` on its clock pin, and the ``tck``
multiplexer takes it on the input that ``scan_mode`` selects. At the top it
finds that ``tap_tck`` and ``tap_trst_n`` reach only multiplexer inputs that
``scan_mode`` deselects. The files are written only when all of this holds. ``scripts/check_stil.py`` then checks the
structure of the STIL file (see Checks).

Chains of the chip
~~~~~~~~~~~~~~~~~~

The figures come from ``make scan-views`` on the final netlists of both
levels of the 48-channel configuration as released (release record, Release
3.1). Partition ``u_partk`` holds chains ``4 + 3k``
to ``6 + 3k`` (``k`` = 0 to 3), and all four are alike. The last column counts
the read data registers of the SRAMs (see Patterns).

=====  ===========  ============  ========  =====  =====  ===============  =======  ====
chain  scan in      scan out      instance  flops  shift  flops by branch  lockups  SRAM
=====  ===========  ============  ========  =====  =====  ===============  =======  ====
0      scan_in[0]   scan_out[0]   top       788    788    clk 788          0        0
1      scan_in[1]   scan_out[1]   top       789    789    clk 789          0        0
2      scan_in[2]   scan_out[2]   top       789    789    clk 789          0        112
3      scan_in[3]   scan_out[3]   top       789    781    clk 624,         2        272
                                                          aclk 95,
                                                          tck 70
4      scan_in[4]   scan_out[4]   u_part0   2,311  2,311  clk 2,311        0        64
5      scan_in[5]   scan_out[5]   u_part0   2,311  2,311  clk 2,311        0        0
6      scan_in[6]   scan_out[6]   u_part0   2,312  2,312  clk 2,312        0        64
7      scan_in[7]   scan_out[7]   u_part1   2,311  2,311  clk 2,311        0        64
8      scan_in[8]   scan_out[8]   u_part1   2,311  2,311  clk 2,311        0        0
9      scan_in[9]   scan_out[9]   u_part1   2,312  2,312  clk 2,312        0        64
10     scan_in[10]  scan_out[10]  u_part2   2,311  2,311  clk 2,311        0        64
11     scan_in[11]  scan_out[11]  u_part2   2,311  2,311  clk 2,311        0        0
12     scan_in[12]  scan_out[12]  u_part2   2,312  2,312  clk 2,312        0        64
13     scan_in[13]  scan_out[13]  u_part3   2,311  2,311  clk 2,311        0        64
14     scan_in[14]  scan_out[14]  u_part3   2,311  2,311  clk 2,311        0        0
15     scan_in[15]  scan_out[15]  u_part3   2,312  2,312  clk 2,312        0        64
=====  ===========  ============  ========  =====  =====  ===============  =======  ====

That is 30,891 flip-flops, 2 lockup latches and 896 SRAM read registers. In
chain 3 the ``clk`` flip-flops come first, then the lockup
``scan_lockup_3_0``, the ``aclk`` branch, the lockup ``scan_lockup_3_1`` and
the ``tck`` branch, which holds the TAP's eight falling-edge flip-flops at
positions 725 to 767 (``tdo``, the instruction, the memory test's mode and
start toggle), each between two rising-edge ones, so that chain 3 shifts in
781 cycles. The toggle flip-flop ``u_clk_rst.aclk_phase`` is position 122 of
chain 2.

Chain file
~~~~~~~~~~

The chain file is plain text with words parted by spaces. Lines that begin
with ``#`` are comments, and the first says which generator wrote the file
from which inputs.

===================================================================  ===========================================
line                                                                 content
===================================================================  ===========================================
``level NAME``                                                       the level
``chain C scan_in[P] scan_out[Q] length L lockups K shift S``        start of chain ``C``, as in the stitch's
                                                                     definition, with the ports of the chip
``C N PATH CLOCK EDGE KIND CAPTURE``                                 element ``N`` of chain ``C``
===================================================================  ===========================================

Elements are counted from 0 at ``scan_in``, lockup latches included. ``PATH``
is the instance name without escapes. At the top a partition's cell is named
``u_partk/NAME``, with a slash because the flat names of the netlists already
contain dots. ``CLOCK`` is ``clk``, ``aclk`` or ``tck``, ``KIND`` is ``flop``
or ``lockup``, and ``EDGE`` is ``rise`` or ``fall`` for a flip-flop and
``low`` for a lockup latch, which is open while its clock is low. ``CAPTURE``
is ``sram`` for an SRAM read register and ``-`` for every other cell.

STIL file
~~~~~~~~~

The STIL file holds the test protocol and no patterns, which the pattern
generator adds. Its header repeats the rules of Patterns below.

==================  ==============================================================
block               content
==================  ==============================================================
Signals             every port of the level, one signal a bit
SignalGroups        ``si``, ``so``, ``pi`` (data inputs), ``po`` (data outputs),
                    ``test_inputs`` (``rst_n``, ``scan_mode``, ``scan_en``, and at
                    the top ``tap_tck`` and ``tap_trst_n``), ``all_inputs``,
                    ``all_outputs``
Timing              waveform tables ``shift`` and ``capture``
ScanStructures      one ``ScanChain`` a chain, with ``ScanIn``, ``ScanOut``,
                    ``ScanMasterClock "clk"``, ``ScanLength`` and ``ScanCells``
Procedures          ``load_unload``, ``capture``, ``launch_capture`` and, at the
                    top, ``launch_capture_aclk``
MacroDefs           ``test_setup``
==================  ==============================================================

``ScanLength`` counts the shift cycles and ``ScanCells`` lists the rising-edge
flip-flops from ``ScanIn`` to ``ScanOut``. Lockup latches and falling-edge
flip-flops are no shift stages, so they are not among the cells. The
annotations of each chain name them and where they stand, the runs of cells on
each clock with their edge, and the SRAM read registers by their index in
``ScanCells``. In scan mode every branch runs from ``clk``, so ``clk`` is the
scan clock of every chain.

Tester timing
~~~~~~~~~~~~~

Every vector begins with ``clk`` high, so ``clk`` rests high and a pulse is
the low half period followed by the rising edge.

=====================  ===========  =============
event                  shift        capture
=====================  ===========  =============
period                 40 ns        8 ns
inputs change          0 ns         0 ns
``clk`` falls          15 ns        3 ns
outputs strobed        30 ns        6 ns
``clk`` rises          35 ns        7 ns
=====================  ===========  =============

The shift vector is the cycle of the shift simulation (see Checks), seen from
its input edge. Inputs change 5 ns after a rising edge and ``scan_out`` is
strobed 5 ns before the next one, inside the tester budget of 40% of the
period that the shift constraints give each top port, and inside the 20 ns
that they give each partition port. In capture the inputs change 1 ns after
the rising edge of the vector before, inside the smallest input budget of the
capture constraints (1.6 ns for ``tap_tms`` and ``tap_tdi``). The capture
procedures measure outputs only in a vector without a pulse.

Procedures
~~~~~~~~~~

``test_setup`` sets ``scan_mode`` and holds ``rst_n`` low for one shift
vector with ``clk`` at rest, then releases it. ``load_unload`` raises
``scan_en`` for one vector and then shifts, one vector a cycle, with ``si``
applied, ``so`` strobed and ``clk`` pulsed. A load takes the longest chain's
``ScanLength`` in cycles (2,302 at both levels). Each capture procedure lowers
``scan_en``, forces ``pi`` in one vector, measures the outputs in the next and
then pulses ``clk`` at 125 MHz.

=======================  ======  ==============================================================
procedure                pulses  use
=======================  ======  ==============================================================
``capture``              1       every register captures once, an ``aclk`` register only where
                                 ``aclk_phase`` is loaded 1
``launch_capture``       2       launch and capture 8 ns apart on ``clk`` and between ``clk``
                                 and ``aclk``
``launch_capture_aclk``  3       ``aclk`` pulses with the first and third pulse where
                                 ``aclk_phase`` is loaded 1, so ``aclk`` paths are launched and
                                 captured 16 ns apart (top only)
=======================  ======  ==============================================================

In capture ``aclk`` stays divided, because its gate takes ``scan_en`` and not
``scan_mode`` on its test enable (specification, section Clocks), and the
``tck`` multiplexer hands the TAP to ``clk``.

Patterns
~~~~~~~~

A pattern must keep these rules:

- ``scan_mode`` is 1 from ``test_setup`` on. At the top ``tap_tck`` and
  ``tap_trst_n`` are held at 0, because ``clk`` replaces ``tck`` and ``rst_n``
  replaces ``tap_trst_n`` in scan mode.
- ``rst_n`` stays high through every ``load_unload`` and capture. Its one
  pulse is in ``test_setup``, at shift timing, since the capture constraints
  time no reset edge.
- ``scan_en`` is 1 through ``load_unload`` and 0 through capture. It is not
  timed at speed.
- SRAM contents are undefined in capture. The SRAM wrappers register the read
  data, and these registers (``rdata``) are the only flip-flops whose ``D``
  takes an SRAM output through logic, as the generator's trace of the netlists
  finds. They capture unknown values, so a pattern masks them at unload and
  does not rely on them. After a second pulse the cells that they feed are
  unknown too, which the pattern generator finds when it treats the SRAMs as
  black boxes with unknown outputs.
- A falling-edge flip-flop (``u_tap.tdo`` in the current netlists) captures on
  the falling edge of the capture pulse. The falling edge of the first unload
  cycle overwrites that value before it is shifted, so no scan output shows
  it. After a load it holds the value of the flip-flop that follows it.

Checks
------

``scripts/check_chains.py`` reads the DEF of both levels at a stage of the
flow (``--stage``, ``scan_stitch`` by default, or ``--part-stage`` and
``--top-stage`` apart) and both chain definitions,
and traces every chain in the layout from its ``scan_in`` port, through
buffers and inverter pairs. It fails when any of these does not hold:

- the chains and ports of each level are as the specification gives them, 16
  over both levels, and the top holds the partition four times as
  ``u_part0`` to ``u_part3`` with its chains wired to their ports;
- each chain in the layout is the chain of the definition, element by
  element, with its length and shift cycles;
- every flip-flop is a scan flip-flop on exactly one chain, and every latch
  is a lockup latch on a chain;
- every scan flip-flop and clock gate has ``SCE`` on ``scan_en``;
- lengths keep the limits of the specification at each level;
- lockup latches stand exactly where a chain changes branch, open on the low
  phase of the branch ahead, with ``RESET_B`` tied high;
- a falling-edge flip-flop sits between two rising-edge ones of its branch;
- no chain ends on a synchronizer's first stage, and no lockup follows one.

A missing or unreadable file, an unparsed line and a net whose driver cannot
be told also fail. ``tests/scan/test_check_chains.py`` runs the check on
small layouts, one clean and the others with one fault each, and expects the
fault to be reported.

``tests/scan/run_shift.py --level trk_part`` (or ``trk_top``) simulates the
stitched netlist in Verilator with ``scan_mode`` and ``scan_en`` high and
``clk`` at 40 ns. ``make check-shift`` runs the same bench on the final
netlists in the simulator (``scripts/shift_files.py`` writes its file list).
The cells are modules that Yosys writes from the kit's Liberty, except the
clock gate, whose model is in ``tests/scan`` because Liberty describes it by a
state table. The SRAMs are the kit's models. Every flip-flop starts at a
random value.

The bench takes the chains from the level's test flow chain file (see Chain
file), never from the stitch's definition, so that the file is checked by its
use. Random bits are applied to the ``scan_in`` port of each chain and must
come out of its ``scan_out`` port exactly ``S`` cycles later, for 64 bits.
Once every chain is full, the output of every cell is compared at each strobe
for the last 64 cycles. A flip-flop behind ``k`` shift stages must hold the bit
applied ``k`` cycles earlier, and a lockup latch and the falling-edge
flip-flop the bit of the stage ahead of them. A wrong port, shift count or
order of cells therefore fails the run, and so does a file that the bench
cannot read or whose counts disagree with its cells. The top netlist is
simulated with the partition netlist in its four places, so that run covers
all 16 chains. The runner writes the bench's view of the chains
(``scan_chains.svh``) and a file list (``files.f``) into its build folder, and
with ``--list-only`` stops there, so that another simulator can run the same
bench.

``scripts/check_stil.py`` reads a STIL file on its own, without the
generator's code. It fails on a syntax fault, on a name that is neither a
signal nor a group, on an event that does not suit the direction of its
signal or lies past the period, on a vector whose characters do not match its
signals or have no waveform in the table in force, on a chain whose
``ScanLength`` differs from its count of ``ScanCells`` or whose ports are of
the wrong direction, on a cell on two chains, and on a missing
``load_unload`` or ``test_setup``. It covers the part of IEEE 1450 that the
generator writes, and no STIL reader of a test tool has read the files.

Neither the simulations nor the checks see timing. Fault coverage and test
patterns are checked by none of them.

Capture simulation
------------------

``make check-capture`` runs every capture procedure of each level's STIL
file, every pulse of it, on the final netlists that the shift simulation
uses, and checks that each leaves in the chains what the netlist computes
from the loaded state and that every output it strobes has the value that
the netlist gives there. ``make signoff`` runs it among the own checks, at
each size on its own build (``make LANES=2 check-capture`` for the
32-channel one). It is not part of ``make check``, the landing check, which
took 1,835 s without it on the release commit of 2.1 (runs/release.rst), so
that the top's run of 7 to 12 minutes would take it past 30 minutes.

``scripts/capture_files.py`` first writes the bench's view of the level into
``build/capture/LEVEL/stil``, from the chain file and STIL file that ``make
handoff`` builds. Every port of the netlist is connected to the bench, and
the generator fails where a port and the STIL's signals differ in name or
direction. Each ``ScanChain`` must match its chain in the chain file by ports,
``ScanLength``, the order of ``ScanCells`` and the places that its
annotations give the lockup latches and falling-edge flip-flops. The STIL
must hold exactly the capture procedures that the table of Procedures gives
the level (``capture`` and ``launch_capture`` in the partition, and
``launch_capture_aclk`` as well at the top). ``test_setup``, ``load_unload``
and each capture procedure are then written out as tasks of the bench, with
one assignment or strobe for each event of the waveform table in force, so
that periods, edges, pulses and pin settings are those of the file. A
statement, event or data character that the generator cannot run makes it
fail, and so does an output strobe inside ``Shift`` other than ``so``.

The bench (``tests/scan/scan_capture_tb.sv``) draws a random bit for every
rising-edge flip-flop of the chains and random data for the inputs, for two
patterns a procedure. For each pattern it first makes a reference state from
the specification rather than from the STIL file, so that a wrong procedure
shows as a difference. It sets the inputs as the table below gives, holds
every SRAM output unknown (``force`` on each macro's ``A_DOUT``), as the
pattern generator treats the SRAMs (Patterns), deposits the bits into every
flip-flop of the chains, and reads every output where the procedures strobe
them, after the inputs and before the first pulse. It then pulses ``clk`` at
125 MHz (4 ns low, then the rising edge) as many times as the table of
Procedures gives the pattern's procedure, and reads every flip-flop after
each pulse. A falling-edge flip-flop is given the bit of the flip-flop after
it, which it holds after a load.

===========================  ===============================================
input                        reference value
===========================  ===============================================
``rst_n``, ``scan_mode``     1
``scan_en``                  0
``tap_tck``, ``tap_trst_n``  0 (top only)
``scan_in``                  0
every other input but clk    the pattern's data, which each capture
                             procedure also applies to ``pi``
SRAM outputs                 unknown
===========================  ===============================================

The bench then sets all inputs unknown and runs the STIL procedures in order:
``test_setup``, then for each pattern ``load_unload`` and its procedure, and a
last ``load_unload`` that unloads the last pattern; the procedures take their
patterns in the order of the table. The SRAMs run as the kit's models in this
run. Every unloaded bit of a rising-edge flip-flop is compared with the
reference's bit after the last pulse. A cell that is unknown in the
reference (the SRAM read registers, and after a second pulse what they feed)
is masked, pattern by pattern, and counted per procedure. After one pulse the
unknown cells must be among those that the STIL's annotations list as taking
SRAM read data, so the list that the STIL gives the pattern generator is
checked too. Every output strobed in a capture procedure is compared with the
reference's value at the same point. At the top ``u_clk_rst.aclk_phase`` is
loaded 1 in the first pattern of each procedure and 0 in the second. The
bench counts the rising edges at the clock pins of the first and last flop of
each clock, and per pulse the ``aclk`` registers that changed. At a pulse
where ``aclk_phase`` was 0 before the edge (pulse 2 from a load of 1, pulses
1 and 3 from a load of 0) no ``aclk`` clock pin may rise and no ``aclk``
register may change, and at every other pulse each probed ``aclk`` clock pin
must rise once. Until revision B the second rule asked, in
``launch_capture_aclk``, for a changed ``aclk`` register at each such pulse.
Whether a register changes depends on the loaded values, and the 32-channel
revision B top, whose longer chain takes other random values, changed none
at pulse 2 of the pattern that loads 0, so the rule now looks at the clock
itself. The
run fails on a wrong bit, a wrong
output, an output with no expected value, an unknown cell after one pulse
that the STIL does not list, a chain with no bit compared, a procedure that
changes no bit, a procedure that strobes no output, and on either ``aclk``
rule.

The figures are from ``make check-capture`` and ``make LANES=2
check-capture`` at commit 2e6a0b5, on final netlists whose layouts are
release 2.0's byte for byte, with seed 1 on four threads; runs/release.rst
(Release 2.1) gives the release runs' figures. Output strobes are counted
once a pattern: 118 partition and 126 top outputs, two patterns a
procedure.

========  =====  =======================  ======  =============  ======  ========  =======
level     size   procedure                pulses  bits compared  masked  changed   outputs
========  =====  =======================  ======  =============  ======  ========  =======
trk_part  48     ``capture``              1       13,556         256     506       236
trk_part  48     ``launch_capture``       2       13,555         257     950       236
trk_top   48     ``capture``              1       59,614         1,792   3,962     252
trk_top   48     ``launch_capture``       2       59,319         2,087   4,790     252
trk_top   48     ``launch_capture_aclk``  3       59,178         2,228   6,333     252
trk_part  32     ``capture``              1       9,828          256     399       236
trk_part  32     ``launch_capture``       2       9,827          257     956       236
trk_top   32     ``capture``              1       44,702         1,792   3,552     252
trk_top   32     ``launch_capture``       2       44,441         2,053   4,472     252
trk_top   32     ``launch_capture_aclk``  3       44,337         2,157   5,431     252
========  =====  =======================  ======  =============  ======  ========  =======

No bit and no output was wrong, and no output lacked an expected value. The
runs took 8 and 6 s for the partition and 725 and 410 s for the top at 48 and
32 channels. ``aclk`` registers changed, of the 95, per pulse:

============================  ==========  ==========  ==========
procedure, ``aclk_phase``     pulse 1     pulse 2     pulse 3
loaded                        (48, 32)    (48, 32)    (48, 32)
============================  ==========  ==========  ==========
``capture``, 1                0, 2
``capture``, 0                0, 0
``launch_capture``, 1         2, 2        0, 0
``launch_capture``, 0         0, 0        3, 1
``launch_capture_aclk``, 1    4, 3        0, 0        2, 2
``launch_capture_aclk``, 0    0, 0        3, 3        0, 0
============================  ==========  ==========  ==========

``make check-capture`` also runs wrong inputs, each on the one procedure that
it concerns, which ``capture_files.py --wrong NAME`` writes into
``build/capture/LEVEL/NAME``. Each must fail with the line that its rule in
``tools/capture.mk`` names; a copy that fails to build or run, or fails
otherwise, does not count.

===============================  ========  ===========================================  ==========================
wrong input                      level     change                                       failure
===============================  ========  ===========================================  ==========================
``late_scan_en``                 trk_part  ``capture``: ``scan_en`` 1 in the            6,623 of 13,556 bits
                                           conditions, falling in a vector after the
                                           pulse
``reset_in_capture``             trk_part  ``capture``: ``rst_n`` 0 in the conditions,  6,564 bits, 115 outputs
                                           rising in the vector that strobes outputs
``launch_second_pulse_dropped``  trk_part  ``launch_capture``: its second pulse's       480 of 13,555 bits
                                           vector left out
``launch_late_scan_en``          trk_part  ``launch_capture``: ``scan_en`` held 1       6,609 of 13,555 bits
                                           through the launch pulse and lowered in the
                                           second pulse's vector
``wrong_expected_output``        trk_part  the bench's expected value of one output     1 of 236 outputs
                                           inverted
``sram_note_short``              trk_part  the first SRAM read register left out of     2 unlisted unknown cells
                                           the STIL's list of chain 0
``aclk_phase_inverted``          trk_top   the bench takes ``aclk_phase`` as loaded     2 holding pulses with
                                           with the other value                         changes, 3 ``aclk``
                                                                                        pulses without
===============================  ========  ===========================================  ==========================

The guards of the run were each seen to fail once, by hand, in copies of the
bench outside the repository run on the partition's files (commit
dc38ac9): with one expected output made unknown the run failed on
``output cfg_ack has no expected value``; with a reference of no pulse it
failed on ``procedure capture changed no bit`` and ``procedure
launch_capture changed no bit`` (and on the bits that the pulses did
change); with every reference bit of chain 0 made unknown it failed on chain
0 with no bit compared (and on the unknown cells that the STIL does not
list). These runs are not part of ``make check-capture``.

The check compares each netlist with itself, so it tests the procedures, the
chain view, the STIL's list of SRAM read registers and the masks, and not the
logic. It does not cover these:

- the value that a falling-edge flip-flop captures, which no unload shows,
  and the lockup latches, which are not deposited and feed only scan inputs
- timing, since the netlists run without delays, so the 125 MHz pulses are
  judged only by the sign-off command's capture-mode timing
- the masks of a real pattern set: the bench masks what four-state
  simulation leaves unknown with every SRAM output unknown, which is the
  pattern generator's model (Patterns) but is pessimistic where logic would
  decide an unknown input; with two random patterns a procedure, the count
  of masked cells is that of these patterns only
- faults: no pattern generator or fault simulator has read the files
