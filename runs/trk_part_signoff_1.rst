First whole sign-off run of the partition
=========================================

The partition was built from a clean checkout of commit 52a02ed, from
synthesis to its GDS (170 s on eight cores), and the sign-off command ran
whole on it. Every check of the layout, timing and decks passed. The checks
that need the top-level testbench (design's bench entry, bench, coverage,
mutants, gatesim, power and ir) could not run, because the testbench was not
in that commit, and the record check has no row yet.

::

    PASS  slack        78 of 78 items passed, 129 s
    PASS  clocks       20 of 20 items passed, 297 s
    PASS  electrical   37 of 37 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  crossings    10 of 10 items passed, 75 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  lvs          10 of 10 items passed, 506 s
    PASS  drc          3 of 3 items passed, 1266 s
    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file tb/trk_tb_pkg.sv
    SIGNOFF FAIL trk_part (not signed off): 21 passed; failed: design, bench,
    coverage, mutants, gatesim, power, ir, record

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, every mode, slow       +0.128 ns
hold slack, every mode, fast        +0.063 ns
clock skew / latency (slow)         0.115 ns / 1.415 ns
clock slew at typical               62 ps
die                                 1,143.84 x 1,334.34 um
cells placed / synthesized          34,006 / 27,712
registers                           6,906
utilization (cells over core less   58.5%
SRAMs)
DRC, LVS, router violations         0, pass, 0
wire length                         2.49 m
==================================  ==============================

The utilization was under the specification's 62%, because the clock tree and
the repairs added 9.3% to the synthesized cells against 15% allowed in the
size derivation. The allowance is now 10% (commit after 52a02ed), which
shrinks the partition's core by 4%.
