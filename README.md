# Tracking correlator array

The spreading-code-authenticated tracking correlator array of a dual-band (E1
and L5) automotive GNSS receiver, in IHP SG13G2 at 125 MHz. Four identical
partitions (`trk_part`) each hold three correlator lanes of four time-shared
channels, so the array tracks 48 channels. The top (`trk_top`) captures and
replays sample snapshots, regenerates authenticating chips by AES-128, and
carries the 64-bit dump stream, the AXI4-Lite registers and the TAP with the
memory test.

![48-channel top, routed](runs/trk_top_routed.png)

## Targets and results

Figures are those of the release 2.2 runs on commit bebdbf3 (revision B's
ECO in its [record](runs/revision_b.rst)), with setup at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C).

| | target | 48 channels | 32 channels |
|---|---|---|---|
| clock `clk` | 8.0 ns | 8.0 ns | 8.0 ns |
| partition: worst setup / hold | 0 ns | +0.573 / +0.043 ns | +0.512 / +0.041 ns |
| top, revision A: worst setup / hold | 0 ns | +0.331 / +0.116 ns | +0.699 / +0.091 ns |
| top, revision B: worst setup / hold | 0 ns | +0.331 / +0.116 ns | +0.701 / +0.091 ns |
| cells, synthesized / placed | about 131,000 synthesized | 126,158 / 156,039 | 97,382 / 122,364 |
| flip-flops | 8,700 per partition | 6,906 per partition, 3,087 top | 5,042 per partition, 3,087 top |
| L area | 7.0 mm2 | **8.20 mm2** (open) | 6.95 mm2 |
| bounding box | 8,235,300 um2 | **9,644,302 um2** (open) | 8,176,960 um2 |
| static IR, memory test (estimated) | 1.2% top, 0.4% partition | 0.93%, 0.21% | 0.80%, 0.21% |
| DRC, LVS | clean | clean | clean |
| partition: sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| top, revision A: sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL on the outline goal | SIGNOFF PASS |
| top, revision B: sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL on the outline goal | SIGNOFF PASS |
| top, revision B: cells added / removed / moved, nets rerouted | at most 155 / none set / 0, at most 310 | 55 / 25 / 0, 210 | 55 / 26 / 0, 221 |
| memory test | 40,000 cycles | 11,615 | 11,615 |
| replay pass | 8,192 cycles | 8,192 | 8,192 |
| scan chains | 16, within 2%, at most 3,000 | 3 x 2,302 per partition, 4 x 771-772 top (771-778 in revision B) | 3 x 1,680-1,681 per partition, 4 x 771-772 top (771-776 in revision B) |

In this table, revision B differs from revision A only in the rows marked
revision B and in the six flip-flops that it adds to the top chains. The IR
figures were estimated for revision A. These are release 2.2's figures;
release 3.0 rebuilt every layout with spare cells and adds revision C, and
its figures are in the [release record](runs/release.rst).

## What stays open

The 48-channel outline is open (signoff/pending). Its L is 8.20 mm2 against
7.0 mm2 and its bounding box 9,644,302 um2 against 8,235,300 um2, because four
partitions of 1.463 mm2 at 62% utilization sit in two rows under an aspect of
1.22 and a 15% notch. An L of 7.0 mm2 needs partitions of about 1.16 mm2, as
in the 32-channel configuration. Revisions B and C keep that outline, so their
48-channel tops are open on the same goal.

Known weaknesses:

- The band is sized from one placement's widest cut (498 to 762 nets over placements at `LANES=2`).
- Top power (165 mW and 129 mW) and IR are typical-corner estimates.
- STIL, ICL and PDL were not checked by a commercial test tool, and fault coverage was not measured.
- The capture check uses two random patterns per procedure, without timing.
- At the default seed, 2 of 30 and 1 of 20 mutants survive at the partition and 4 and 1 at the top, at both sizes.
- The TAP instruction's update edge is checked only inside the TAP's unit bench.
- One bench case relies on the round robin draining partitions 0 and 2 last.
- Two monitor mutants change no output and stay survivors.
- The tracking check under a misframed stream runs one stream and seed, with no reset, memory test or scan under it.
- The spare cells were tried on revisions B and C only; the global route of the band moves by tens of tracks between placements with them.

## Building and testing

`.ci/run` calls `make check`, the test command. It lints the RTL, runs the
model tests, unit benches and bench, lays out and checks both levels, and
builds the tops of revisions B and C with their benches, equivalence proofs
and revision C's mask check. Their coverage, mutants and other own checks,
the capture check and the tracking check run in `make signoff` only.

`make signoff` builds both levels, runs the project's checks on the layouts
(the capture and tracking checks among them) and then `signoff` on every
level and revision. `make handoff` writes the GDS, LEF, Liberty, SPEF,
netlist, SDC and scan views under `build/`, and dft/ holds the IEEE 1687 ICL
and PDL. Either target takes `LANES=2` to build the 32-channel configuration
under `build/lanes2`.

Both levels carry spare cells in their base layers (doc/floorplan.rst, Spare
cells). Revision B of the top is built by `make revision-b` as an ECO on
revision A's routed top, and revision C by `make revision-c` as a metal-only
ECO on revision B's, made of spares (patches and register lists in eco/,
rules in flow/revision_b.mk and flow/revision_c.mk, records in
[revision B](runs/revision_b.rst) and [revision C](runs/revision_c.rst)).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS is signed off. The project also needs the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator, KLayout, OpenROAD, Python 3, Tcl and `patch`. The
synthesis, layout, simulation and equivalence tools are given with their
versions in [Tools](tools/README.rst).

## Further reading

The release history is in the [release record](runs/release.rst).
[doc/](doc/) holds the specification and design documents.
[runs/](runs/) holds the run records and pictures.
