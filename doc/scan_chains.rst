Scan chains
===========

Every flip-flop of both levels is a scan flip-flop on one of the 16 chains of
the specification (section Scan). The synthesized netlists hold plain
flip-flops. The layout flow swaps them for scan flip-flops after the floorplan
and stitches the chains by placement after global placement. The stitch writes
a chain definition for each level, which the test controller reads.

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

The TAP's ``tdo`` flip-flop is clocked on the falling edge of ``tck``. It is
placed between two rising-edge flip-flops of its own branch, behind the one
nearest to it. There it holds the data for half a cycle, as a lockup latch
does, and adds no shift cycle. It is kept away from both ends of a chain,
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
``clk`` at 40 ns. The cells are modules that Yosys writes from the kit's
Liberty, except the clock gate, whose model is in ``tests/scan`` because
Liberty describes it by a state table. The SRAMs are the kit's models. Every
flip-flop starts at a random value. Random bits are shifted into every chain
and each chain's output must repeat them exactly ``S`` cycles later, for 64
bits. The top netlist is simulated with the partition netlist in its four
places, so that run covers all 16 chains. The runner writes the chain lengths
and a file list (``files.f``) into its build folder, and with ``--list-only``
stops there, so that another simulator can run the same bench.

The simulation does not see the order of the flip-flops along a chain, which
the check covers, nor timing. Capture, fault coverage and test patterns are
checked by neither.
