Partition signed off
====================

The partition was rebuilt from commit a313740 (synthesis to GDS) and the
sign-off command ran whole on it with the top-level testbench in place. Every
check passed, and the main figures were recorded in runs/signoff.csv. The run
was made on commit 044fca5, whose partition sources equal those of a313740.

::

    PASS  bench        13 of 13 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  gatesim      20 of 20 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 357 s
    PASS  slack        78 of 78 items passed, 84 s
    PASS  power        3 of 3 items passed, 277 s
    PASS  ir           2 of 2 items passed, 323 s
    PASS  lvs          10 of 10 items passed, 396 s
    PASS  drc          3 of 3 items passed, 857 s
    SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, rebuilt, levels,
    goals, faults, record

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, every mode, slow       +0.573 ns
hold slack, every mode, fast        +0.043 ns
clock skew / latency (slow)         0.134 ns / 1.440 ns
clock slew at typical               62 ps
static IR at the workload           0.045% (limit 0.4%)
power at the workload               38.0 mW
die                                 1,131.84 x 1,292.76 um
cells placed / synthesized          33,750 / 27,696
registers                           6,906
utilization (cells over core less   61.7%
SRAMs)
lines / branches covered            98.6% / 98.5%
mutants caught (all / control)      90% / 90%
DRC, LVS, router violations         0, pass, 0
==================================  ==============================

Against the first whole run (52a02ed), the partition is 4% smaller (the size
allowance for the clock tree and repair fell from 15% to 10%), its utilization
rose from 58.5% to 61.7%, and setup slack at the slow corner rose from
+0.128 ns to +0.573 ns with the clock tree in a stage of its own.
