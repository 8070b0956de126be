Top signed off
==============

The routed top of commit 7270f84 (layout unchanged since, and rebuilt
identically by a clean checkout) was signed off whole on commit ce06cbe,
with the partition's run of aecd990 on the same GDS and RTL, and its figures
recorded in runs/signoff.csv.

::

    PASS  slack        87 of 87 items passed, 88 s
    PASS  gatesim      22 of 22 items passed, 145 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  lvs          12 of 12 items passed, 565 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  drc          3 of 3 items passed, 995 s
    SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, slow corner            +0.130 ns (func, capture, mbist),
                                    +2.774 ns (shift)
hold slack, fast corner             +0.077 ns (every mode)
clock skew / latency (slow)         0.306 ns / 2.751 ns
clock slew                          54 ps
port skew                           0.168 ns
static IR at the workload           0.889% (limit 1.2%)
power at the workload               168 mW (partitions by their
                                    recorded power)
die (bounding box)                  3,449.28 x 2,876.58 um, an L
                                    of 8.43 mm2
cells placed / synthesized          20,299 / 14,647
registers                           2,875
lines / branches covered            99.9% / 99.6%
mutants caught (all / control)      87% / 95%
DRC, LVS, router violations         0, pass, 0
==================================  ==============================

Two whole runs came before it. The first, on edfcb51, failed only slack (a
scan input across the die, -0.227 ns at the slow corner), see
runs/top_route.rst. Earlier runs of parts of the check found the LVS fault
of the mirrored partitions, the reset fault of gate-level simulation and the
testbench's bind into the SRAM models, which the design check refuses; each
is described there and in the commits named.

Timing is read from the partition's Liberty views, as the sign-off command
does for a hardened block; the project's flat timing script, which reads
both levels' extracted wires at once, passed every mode at both corners on
the same layout (setup +0.045 ns, hold +0.034 ns, with the router's nominal
extraction). The IR and power figures of the top rest on the partitions'
recorded power and are estimates.

The project's own checks passed on the same layouts (``make own-checks``):
floorplan; chains (3 x 2,302 per partition, 4 x 718 to 719 at the top, two
lockups); scan shift through all 3 and 16 chains of the final netlists;
equivalence of both levels' routed netlists with the RTL; four-state
simulation (715 and 597 checks, none unknown); skew over both levels flat
(0.351 ns slow, 0.139 ns fast); hold cells (0.35% and 0.39% of the cell
area); flat timing (setup +0.118 ns, hold +0.053 ns); static IR (shift
0.05% and 0.51%, memory test groups 0.20% and 1.13%, estimates); TopMetal2
spacing (10 um, no violation). The shift simulation was seen to fail once on
a bad input, a chain length one short in the partition's length file
(``scan shift: chain 1 failed``).
