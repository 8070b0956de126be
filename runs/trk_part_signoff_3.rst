Partition signed off again
==========================

The partition's sign-off was run whole again on commit ba9f968, since the
top's sign-off asks for a partition run on the same GDS and RTL. Since the
second record the RTL gained a simulation-only flag in the replay
assertion (commit 68f504a and ba9f968), and the GDS was streamed again by the
merge that now places every block from its DEF location and LEF outline
(commit 2a90424). The partition's netlists and its routed DEF are unchanged
(hash and content equal), and so are its figures.

::

    PASS  mutants      2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1384 s
    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, every mode, slow       +0.573 ns
hold slack, every mode, fast        +0.043 ns
clock skew / latency (slow)         0.134 ns / 1.440 ns
clock slew                          62 ps
static IR at the workload           0.045%
power at the workload               38.0 mW
cells placed / synthesized          33,750 / 27,696
registers                           6,906
utilization (cells and SRAMs over   69.7%
core)
lines / branches covered            98.7% / 98.5%
mutants caught (all / control)      90% / 90%
DRC, LVS, router violations         0, pass, 0
==================================  ==============================

The run used the testbench of commit ba9f968. The later testbench (commit
f0ff2b4) reaches 99.73% of the partition's lines and 99.08% of its branches
in the coverage check alone; the whole run was not repeated with it.
