Integration notes
=================

The block is delivered as a hard macro ``trk_top`` with its GDS, LEF, Liberty
per corner, netlist, SPEF and SDC per mode, built by ``make handoff``. This page
gives what the chip needs to place, power, clock and test it.

=======================================  ==========================================
file under ``build/trk_top/``            content
=======================================  ==========================================
``final/trk_top.gds``                    layout, with the partitions and SRAMs merged
``views/trk_top.lef``                    abstract; the L as outline and obstructions
``views/trk_top_CORNER.lib``             timing model, each corner from a session of
                                         its own (slow, typ, fast), with the clock
                                         tree in the arcs
``views/trk_top.v``                      netlist, the partitions as instances
``views/trk_top.spef``                   parasitics, typical corner, nominal
                                         extraction
``views/trk_top_MODE.sdc``              constraints of each mode (func, shift,
                                         capture, mbist), flat
=======================================  ==========================================

The partition's views are built the same way under ``build/trk_part/``.

Outline
-------

The outline is an L: a rectangle with about 15% removed at its north-east
corner for the RF front end and ADCs. The notch holds no cell, wire, pin or
fill of the block on any layer, and the LEF states the L (its ``OVERLAP``
layer and obstructions cover the L only). The sample inputs sit on the notch's
two inner edges, close to the ADCs. AXI4-Lite, the dump stream, ``clk``,
``rst_n``, ``irq`` and ``aclk_phase`` sit on the south edge, toward the SoC bus.
The TAP and scan ports sit on the west edge.

Supply
------

The block's only supply pins are five TopMetal2 taps per rail (``VDD`` and
``VSS``) along the south and west edges. The chip's TopMetal2 power connects to
them. The static drop limit of 2% per rail at 1.25 times the heavier load is
1.6% at the measured load, shared between the levels: 1.2% for the top's grid
and 0.4% for the partitions. The drop of the chip's grid up to the taps comes on
top of it. The SRAMs' array supply ``VDDARRAY`` is joined to ``VDD`` in
the block.

Clocks and the AXI phase
------------------------

``clk`` is the only clock that the chip must supply in functional mode, and
``tap_tck`` the test clock. The AXI4-Lite interface runs on ``aclk``, which the
block makes from ``clk`` by gating every second edge. The chip's AXI
interconnect must run on a clock with the same edges: ``clk`` divided by two in
phase with the block. The output ``aclk_phase`` is high in each ``clk`` cycle
that ends on an ``aclk`` edge, so a bridge on ``clk`` can sample and drive the
AXI ports in the right cycles, or a divider outside can be aligned to it. The
AXI port budgets (7.2 ns in and out) are counted on ``aclk``.

Resets
------

``rst_n`` must be low for at least 8 ``clk`` cycles with ``clk`` running.
``tap_trst_n`` must be low for at least 2 ``tck`` cycles with ``tck``
running, or the TAP is reset by five ``tck`` cycles with ``tap_tms`` high.
Either reset can be asserted alone.

Test
----

The block's TAP is an IEEE 1149.1 TAP with a 4-bit instruction register. The
chip TAP reaches it by daisy chain: connect ``tap_tdi`` to the previous TAP's
TDO and ``tap_tdo`` to the next TAP's TDI, with ``tap_tck``, ``tap_tms`` and
``tap_trst_n`` shared. Its instructions and data registers are in the
interface description. The manufacturer field of ``IDCODE`` is zero and must be
set for the chip.

Scan has 16 chains with ports ``scan_in[15:0]`` and ``scan_out[15:0]``,
``scan_en`` and ``scan_mode``. Shift runs at up to 25 MHz on ``clk`` with
``scan_mode`` and ``scan_en`` high; capture runs at 125 MHz with ``scan_mode``
high and ``scan_en`` low. The chain definitions (chain, length, ports and the
ordered cells) are written by the scan stitching step for each level.
