Integration notes
=================

The block is delivered as a hard macro ``trk_top``, an L-shaped outline with
the four partitions inside, built from a clean checkout by ``make handoff``.
This page gives what the chip needs to place, power, clock, reset and test
it. The figures come from the release runs recorded in runs/release.rst (Release 2.0).

Views
-----

=======================================  ==================================================
file under ``build/trk_top/``            content and source
=======================================  ==================================================
``final/trk_top.gds``                    layout, the partitions and SRAMs merged from their
                                         own GDS
``views/trk_top.lef``                    abstract: the L as outline and obstructions, pins,
                                         the TopMetal2 supply taps
``views/trk_top_CORNER.lib``             timing model at slow, typ and fast, each corner in
                                         a session of its own, from the final database with
                                         that corner's extraction; the clock tree's delay is
                                         in the arcs
``views/trk_top.v``                      netlist, the partitions as instances
``views/trk_top_CORNER.spef``            parasitics at slow, typ and fast: the kit's
                                         extraction rules, capacitance scaled by 1.12 at
                                         slow and 0.88 at fast, the kit's via resistance
``views/trk_top_MODE.sdc``               constraints of func, shift, capture and mbist, flat
``views/trk_top.stil``                   scan chains and test procedures (IEEE 1450)
``views/trk_top_chains.txt``             every cell of the 16 chains in order, with its
                                         clock and edge
``dft/trk_top.icl``                      the TAP and the memory test controller (IEEE 1687)
``dft/trk_top_mbist.pdl``                the memory test as TAP operations (IEEE 1687)
=======================================  ==================================================

The last two are in the repository; the others are built. The partition's
views are built the same way under ``build/trk_part/``, for a chip that
would time or check the partitions flat. Power and static IR figures are
computed at the typical corner, the memory test loads from the SRAMs' mean
read and write power, and the top's with the partitions' recorded power, so
they are estimates.

Outline and pins
----------------

Both configurations are L-shaped, with a notch of 15% taken from the
north-east corner for the RF front end and ADCs. The 32-channel views are
built the same way under ``build/lanes2/``.

=========================  =======================  =======================
figure                     48 channels              32 channels
=========================  =======================  =======================
bounding box (um)          3,433.92 x 2,808.54      3,130.56 x 2,611.98
notch (um)                 1,084.32 x 1,334.34      1,000.32 x 1,224.72
notch inner edges (um)     x = 2,349.60,            x = 2,130.24,
                           y = 1,474.20             y = 1,387.26
L area                     8.20 mm2                 6.95 mm2
=========================  =======================  =======================

The block holds no cell, wire, pin or fill in the notch on any layer, and
its obstructions there start 0.21 um inside the notch, so the chip may use
the notch on every layer up to that line. The LEF's outline and
obstructions cover the L only.

=====================================  ===============  ========================  ========================
ports                                  edge, layer      48 channels (um)          32 channels (um)
=====================================  ===============  ========================  ========================
``smp_valid``, ``smp_l1_i``,           notch, south     x = 2,450 to 2,610,       x = 2,230 to 2,390,
``smp_l1_q`` (E1)                      inner edge,      at 20                     at 20
                                       Metal2
``smp_l5_i``, ``smp_l5_q`` (L5)        notch, west      y = 1,574 to 1,714,       y = 1,487 to 1,627,
                                       inner edge,      at 20                     at 20
                                       Metal3
``s_axi_*``, ``clk``, ``rst_n``,       south, Metal2    x = 2,329 to 2,535        x = 2,027 to 2,232
``irq``, ``aclk_phase``, ``dump_*``    and Metal4 in
                                       turn, about
                                       1.08 apart
``tap_*``, ``scan_*``                  west, Metal3     y = 1,331 to 1,478, the   y = 1,225 to 1,387
                                                        middle band
``VDD``, ``VSS``                       south and west,  five taps a rail, 15 um   the same
                                       TopMetal2        wide
=====================================  ===============  ========================  ========================

The partitions block every layer up to TopMetal1, so the chip routes over
the block only on TopMetal2 and above, and must keep clear of the block's
own TopMetal2 grid (15 um lines at a pitch of 50 um, 10 um apart).

Supply
------

The block's only supply pins are five TopMetal2 taps a rail (``VDD`` and
``VSS``) on the south and west edges. The chip's TopMetal2 power joins them.
The SRAMs' array supply ``VDDARRAY`` is joined to ``VDD`` inside the block.

The specification's static drop limit is 2% a rail at 1.25 times the heavier
of two loads, which is 1.6% at the measured load. The block shares it out as
1.2% for the top's grid and 0.4% for the partitions' grids, measured from
the taps. The table gives the drops of both configurations, each the worse
of the two rails, and what is left of the 2% for the chip's grid up to the
taps once the sum of the two levels is taken 1.25 times. The workload is
sign-off's (a replay pass during full tracking, from the testbench's
activity: 165 mW with 48 channels, 129 mW with 32); the others are the
project's own IR check (scan shift 86 and 68 mW, the memory test groups 169
and 147 mW, and 156 and 133 mW, at the top). All rest on typical-corner
power and are estimates. The memory test of all 16 SRAMs at once is not one
of the specification's loads (1.08% and 0.95% at the top).

=======================================  =====================================  =====================================
load                                     48 channels: top, partition, left      32 channels: top, partition, left
=======================================  =====================================  =====================================
replay pass during tracking (sign-off)   0.704%, 0.042%, 1.07%                  0.496%, 0.035%, 1.34%
scan shift at 25 MHz                     0.448%, 0.027%, 1.41%                  0.323%, 0.023%, 1.57%
memory test, partition group             0.933%, 0.207%, 0.57%                  0.800%, 0.207%, 0.74%
memory test, top group                   0.842%, 0.066%, 0.86%                  0.717%, 0.051%, 1.04%
=======================================  =====================================  =====================================

Clocks and the AXI phase
------------------------

``clk`` (125 MHz) is the only clock that the chip must supply in functional
mode, and ``tap_tck`` (up to 20 MHz, asynchronous to ``clk``) the test clock.
The AXI4-Lite interface runs on ``aclk``, which the block makes from ``clk``
by gating every second edge. The chip's AXI interconnect must run on a clock
with the same edges: ``clk`` divided by two in phase with the block. The
output ``aclk_phase`` is high in each ``clk`` cycle that ends on an ``aclk``
edge, so a bridge on ``clk`` can sample and drive the AXI ports in the right
cycles, or a divider outside can be aligned to it. The AXI port budgets
(7.2 ns in and out) are counted on ``aclk``. The samples have 2.8 ns, and the
dump stream 4.0 ns, of ``clk``. ``aclk_phase`` is valid 4.0 ns after the
``clk`` edge.

Resets
------

=================  ======================================  ============================================
reset              least length                            what it resets
=================  ======================================  ============================================
``rst_n``          8 ``clk`` cycles with ``clk`` running   every flip-flop of the core and AXI logic,
                                                           at both levels, but the memory test's
                                                           fail bits; a memory test stops. It
                                                           leaves the contents of every SRAM as they
                                                           are. A write in the ``clk`` cycle in which
                                                           ``rst_n`` falls may be lost or leave its
                                                           word undefined
``tap_trst_n``     2 ``tck`` cycles with ``tck`` running,  the TAP alone (Test-Logic-Reset,
                   or five ``tck`` cycles with             ``IDCODE``); a running memory
                   ``tap_tms`` high                        test goes on
=================  ======================================  ============================================

Both are asserted asynchronously and released through two-flop
synchronizers. Either can be asserted alone and at any time. With
``scan_mode`` at 1, ``rst_n`` reaches every flip-flop directly, the TAP's
included, and ``tap_tck`` and ``tap_trst_n`` are not used; the test
procedures hold them at 0. A request that waits at the AXI port is
accepted at the sixth rising edge of ``clk`` after ``rst_n`` rises.

Test
----

The port settings of each mode:

==========  ==============  ============  ========  ==========================================
mode        ``scan_mode``   ``scan_en``   ``clk``   other
==========  ==============  ============  ========  ==========================================
functional  0               0             125 MHz   ``tap_tck`` up to 20 MHz
memory      0               0             125 MHz   the test is started and read through the TAP
test
shift       1               1             25 MHz    ``tck`` is ``clk`` inside; ``aclk`` runs at
                                                    ``clk``
capture     1               0             125 MHz   ``aclk`` stays divided; ``rst_n`` high
==========  ==============  ============  ========  ==========================================

The block's TAP is an IEEE 1149.1 TAP with a 4-bit instruction register
that captures ``0001``. The chip TAP reaches it by daisy chain: connect
``tap_tdi`` to the previous TAP's TDO and ``tap_tdo`` to the next TAP's TDI,
with ``tap_tck``, ``tap_tms`` and ``tap_trst_n`` shared. In the chain the
block adds 4 bits to every instruction scan and 1 bit (``BYPASS``) to a data
scan that addresses another TAP. Its instructions and registers are in the
interface description (TAP), described in ``dft/trk_top.icl``, and the
memory test is ``dft/trk_top_mbist.pdl``, which a chip test flow retargets
through its own TAP. The manufacturer field of ``IDCODE`` is zero and must
be set for the chip. The memory test of all 16 SRAMs in two groups took
11,609 ``clk`` cycles in the testbench's ``mbist`` run on the final
netlists.

Scan has 16 chains, three in each partition and four at the top, with ports
``scan_in[15:0]`` and ``scan_out[15:0]``. The chains, their order, and the
shift and capture procedures are in ``trk_top.stil`` and
``trk_top_chains.txt``, and in a table in the scan chains document. A
pattern must hold ``rst_n`` high through capture, and must not rely on SRAM
contents, which are undefined in capture mode.
