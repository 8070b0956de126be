Partition signed off again
==========================

The top's sign-off asks for a partition run that passed on the same GDS and
RTL, so the partition's sign-off was run whole again on commit aecd990 and
its figures recorded anew. Since the second record the RTL gained a
simulation-only flag in the replay assertion (commits 68f504a and ba9f968),
the GDS is streamed without dates by the merge that now places every block
from its DEF location and LEF outline (commits 2a90424 and 7270f84), and the
testbench gained memory faults through the SRAMs' own simulation models, a
scan mode run and a longer workload (commits f0ff2b4 and edfcb51). The
partition's netlists and routed DEF are unchanged (hash and content equal).

A first run on ba9f968 passed every check; a second on 7270f84 passed every
check but record, because the longer workload had moved two recorded
figures (bench cycles 55,858 to 62,068, workload power 38.0 to 35.9 mW).
The run below renewed the record.

::

    PASS  lvs          10 of 10 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  drc          3 of 3 items passed, 1004 s
    SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, every mode, slow       +0.573 ns
hold slack, every mode, fast        +0.043 ns
clock skew / latency (slow)         0.134 ns / 1.440 ns
clock slew                          62 ps
static IR at the workload           0.045%
power at the workload               35.9 mW
cells placed / synthesized          33,750 / 27,696
registers                           6,906
utilization (cells and SRAMs over   69.7%
core)
lines / branches covered            99.7% / 99.1%
mutants caught (all / control)      93% / 95%
DRC, LVS, router violations         0, pass, 0
==================================  ==============================
