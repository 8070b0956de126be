Revision C: the metal-only ECO
==============================

Revision C adds ``SMP_CFG`` and the conjugation of the Q samples behind the
pin register (specification, Spectral inversion). It is laid out on
revision B's routed top of each configuration by ``flow/metal_eco.tcl``,
from the spare cells that both levels now carry in their base layers
(floorplan document, Spare cells). No cell is added, removed, moved or
resized, fill included; only Metal1 to TopMetal1 and their vias change.

The figures below come from the development runs of the release 3.0 flow,
made in a build of their own before the release runs; the sign-off figures
of the release runs are in the release record (runs/release.rst).

The plan
--------

``scripts/eco_cones.py`` compares the synthesized netlists of revisions B
and C against revision B's routed top. ``eco/revision_c.registers`` names
three registers whose fan-in is copied (``host_rdata`` bits 0 and 1 and
``host_err``) and splices the eight Q pin registers: every reader of a pin
register's output in the layout moves to the output of the new netlist's
gate that reads the register and ``SMP_CFG``, except the register's own
next-state logic and the scan chain, which keep the raw output. A gate that
both the register's own next state and other logic read is copied for the
other logic. The plan is written in the spares' kinds alone: a gate whose
kind no spare has is composed of NAND2, NOR2, INV, XOR2, XNOR2, A21OI and
O21AI. Before it is written, an end check evaluates every register input,
macro input and output port of the layout with the plan applied, under
4,096 random values of the registers, and compares them with the new
netlist. Equivalence with the synthesized revision C proves the result.

=============================  ==================  ==================
plan                           48 channels         32 channels
=============================  ==================  ==================
new registers (spare flops)    2                   2
gates in spare kinds           27                  28
compositions                   A22OI of 3 cells    A22OI of 3 cells
                               (twice), NOR3 of 3  (twice), NOR3 of 3
full net split by a spare      none                ``u_regs.address[2]``
buffer
=============================  ==================  ==================

The stage
---------

The stage takes a copy of revision B's routed top. Each new register takes
the nearest free spare flip-flop of its clock and reset to the logic in
front of its D pin; the gates then take spares one at a time, each the
nearest free spare of its kind to the layout cells and the spares already
taken on its nets. A taken spare leaves its tie; a new register's output is
the spare's chain net, which its new loads join. Gates that nothing reads
any more stay in place, their inputs tied to the nearest spare tie with
room (ten gates: eight of revision B's copied read logic and two of
revision A's). The touched nets lose their wires and are routed again by
incremental global and detailed routing; antennas are mended by the router
and by metal bridges only. The stage fails if any cell of the start differs
in name, master, place or orientation.

=============================  ==================  ==================
ECO                            48 channels         32 channels
=============================  ==================  ==================
spares taken                   29                  30
gates tied off                 10                  10
nets rerouted                  116                 116
cells added / removed / moved  0 / 0 / 0           0 / 0 / 0
=============================  ==================  ==================

Distance of each taken spare from its aim, the mean place of the cells on
its nets (for a flip-flop, of the logic in front of its D pin), in um:

============  =====  ===================  =====  ===================
kind          48 ch  least / mean / most  32 ch  least / mean / most
============  =====  ===================  =====  ===================
scan flop     2      331 / 335 / 339      2      312 / 320 / 328
XOR2          8      36 / 168 / 288       8      47 / 176 / 321
NAND2         5      7 / 123 / 155        5      9 / 56 / 116
NOR2          3      66 / 103 / 128       3      15 / 17 / 20
INV           9      3 / 77 / 343         9      3 / 69 / 328
A21OI         2      183 / 231 / 280      2      80 / 118 / 156
BUF2          0                           1      22
============  =====  ===================  =====  ===================

Timing after the final stage, extracted, worst slack in ns (setup at slow,
hold at fast), revision A / B / C:

==============  ==========================  ==========================
mode, check     48 channels                 32 channels
==============  ==========================  ==========================
func setup      +0.243 / +0.243 / +0.243    +0.649 / +0.651 / +0.655
func hold       +0.100 / +0.100 / +0.100    +0.065 / +0.066 / +0.077
capture setup   +0.243 / +0.243 / +0.243    +0.649 / +0.649 / +0.649
shift setup     +1.940 / +1.940 / +1.945    +1.858 / +1.870 / +1.863
==============  ==========================  ==========================

Rounds that failed
------------------

* The first end check found 10 of 5,407 ends unlike the new netlist: the
  two registers that revision B keeps in spare flops, whose random values
  went by the spare's name (the plan now reads revision B's record for their
  names), and the pin registers' own D pins, since the splice had moved
  their feedback too. Keeping the register's own cone on the raw output
  left 108, and then 64 (the snapshot SRAMs' write data): an inverter of the
  raw Q fed both the register's hold path and the requantizer, so it is now
  copied for the requantizer. The splice had also moved the chain's scan
  data pins, which would have put an exclusive-or on the chains in shift;
  and once that was stopped, a repair buffer of a pin register that fed both
  the band's registers and the next link's scan data pin still carried the
  chain through the exclusive-or, which the chain check found (chain 1 ended
  after 316 of its 783 flops). Scan data pins on such buffers now keep the
  raw output.
* The own equivalence proof of the layout against the synthesized netlist
  paired none of the registers that revisions B and C keep in spare flops
  and ended NOT-EQUIVALENT; the proof now reads the layout's netlist with
  those spares named after their registers, as the ECO records give them.
* With one XOR2 a cluster, the eight exclusive-ors stood up to 814 um from
  the pin registers, and a size-1 XOR2 driving its old loads over that
  distance missed setup by 1.903 ns at the slow corner. The clusters beside
  the sample input now hold four XOR2 and two XNOR2.
* The band's routes bind the top. With ten clusters in the band the
  global route of the 48-channel top overflowed by 133 tracks (the flow
  takes more than 50 as a floorplan to mend), with eight by 27 and 72 tracks
  in two placements, with six by 55 and with five by 30. With the seven of
  the release, two pairs of them at the band's east end, it overflowed by 26
  and 7 tracks in two placements, and the 32-channel top by 5 and 24, so
  placement alone moves it by tens of tracks. A pair right under the E1 pins took the room beside
  their input buffers, where the 32-channel top then found no place for an
  antenna diode (one violation at global route); the pair now stands at the
  band's north edge.
* A gate of the decode read ``u_regs.address[2]``, whose net had its eight
  loads in the 32-channel top, and the plan stopped. A full net now hands
  one load to a spare buffer.
* The decode of the two register bits missed setup by 0.562 ns (48
  channels) and 0.316 ns (32 channels): the new flops had taken spares near
  their loads, the exclusive-ors, 600 um from the decode, and the gates
  between took the nearest spares to places averaged over unplaced
  neighbours, so that the path ran from the decoder to the band and back.
  The flops now take the spare nearest to their D logic, the gates are
  placed one at a time next to spares already taken, and the clusters at the
  register decoder hold three NAND2 and three INV.

Not checked here
----------------

The mask list and the sign-off figures are in the release record. The ECO
was run on one layout of each configuration; its spares were not tried on
other changes.
