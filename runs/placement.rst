First placement of both levels
==============================

Both levels were taken from synthesis through floorplan, scan swap, grid,
global placement, chain stitching and detailed placement at ``LANES`` = 3, on
the RTL and flow of commit b51cc0c. Timing is at the slow corner with ideal
clocks, 5% derates and 240 ps of setup uncertainty.

========================================  ============  ============
figure                                    trk_part      trk_top
========================================  ============  ============
synthesized cells                         27,656        14,759
flip-flops                                6,970         2,857
placed WNS / TNS (ns)                     +0.29 / 0     +0.11 / 0
WNS on the global-route estimate (ns)     +0.39         -0.21
512x64 read, clock to A_DOUT (ns)         6.75          6.75
worst SRAM read slack (ns)                +0.29         +0.11
global-route overflow                     0             0
placed utilization                        56.8%         n/a
========================================  ============  ============

Cause and fix, in the order they were found:

- The partition's worst path was ``dump_ready`` at -1.20 ns. The top feeds
  every partition port from its own middle-band register, so the partition's
  port budget became 3.0 ns outside and 4.76 ns inside (derived in the
  partition's port constraints).
- The top's dump outputs were at -2.2 ns because their pins sat under the
  partitions. The south pins are now held under the east block, and the west
  pins at the mouth of the middle band.
- The snapshot SRAM read was at -1.04 ns with the read registers far from the
  pins. The channel of each facing SRAM pair went from 40 to 60 um so that the
  registers sit beside the pins: +0.43 ns.
- The first floorplan check failed at 68.3% utilization, because the scan swap
  adds about 16% area to a register-heavy level. Flip-flops are now sized at
  their scan twins in the size derivation.
- The top register read (the AXI address on ``aclk`` into the read data on
  ``clk``) was -2.32 ns from weak drivers on long wires; timing repair was added
  after design repair: +0.37 ns placed, -0.21 ns on the global-route estimate.
  The address is now registered in ``clk`` before the decode (commit e1efbca).

The L outline is 3.426 x 2.858 mm with a notch of 15.0%, 8.33 mm2 against
7.0 mm2. The partition is 1,143.84 x 1,334.34 um. The outline follows from the
partitions' size: the aspect of 1.2 and a notch that reaches down to the
middle band leave the east block and the band 2.2 mm2, against 1.3 mm2 of top
content. Even a top packed without any loss would give 4 x 1.53 + 1.27 =
7.4 mm2, so the miss cannot be closed by the floorplan at three lanes; a
partition at 62% after the clock tree and repair would give about 7.9 mm2.

Open after this run: the scan modes at the top miss at placement (shift
-0.70 ns, where ``scan_en`` reaches the TAP's falling-edge ``tdo`` flop through
a buffer chain; capture -0.77 ns, where the TAP runs on ``clk`` and has half a
period to that flop), and placed hold with ideal clocks (-0.55 ns partition,
-0.31 ns top) is left to the clock-tree stage.
