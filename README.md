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

Release 3.2 (commit e4867db) lays out the 32-channel top again with a clock
tree that brings the partitions' clock pins 0.2 ns later, and builds its
revisions B and C again as ECOs on it. The partitions and the 48-channel tops
are release 3.1's, byte for byte. The figures below are the sign-off
command's, from the release runs of that commit ([release record](runs/release.rst)).
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C).

| | target | 48 channels | 32 channels |
|---|---|---|---|
| verdict, partition | SIGNOFF PASS | PASS | PASS |
| verdict, top revision A / B / C | SIGNOFF PASS | FAIL / FAIL / FAIL, on the outline alone (open) | PASS / PASS / PASS |
| clock `clk` | 8.0 ns | 8.0 ns | 8.0 ns |
| partition: worst setup / hold | 0 ns | +0.229 / +0.040 ns | +0.621 / +0.037 ns |
| top, revision A / B / C: worst setup | 0 ns | +0.521 / +0.521 / +0.520 ns | +0.509 / +0.515 / +0.514 ns |
| top, revision A / B / C: worst hold | 0 ns | +0.125 / +0.125 / +0.121 ns | +0.100 / +0.100 / +0.100 ns |
| top: hold cells in cell area | 2.0% | 0.66% | 0.84% |
| spare cells, partition / top | | 252 / 440 | 252 / 440 |
| partition placed utilization, with / without spares | 62% | 59.5% / 59.2% | 59.3% / 58.8% |
| revision B: cells added / removed / moved, nets rerouted | at most 155 / none set / 0, at most 310 | 44 / 26 / 0, 166 | 44 / 26 / 0, 187 |
| revision B: new flops (spares) from their logic | | 40 to 149 um | 29 to 176 um |
| revision C: cells added / removed / moved / resized, nets rerouted | 0 / 0 / 0 / 0, at most 140 | 0 / 0 / 0 / 0, 122 | 0 / 0 / 0 / 0, 125 |
| revision C: spares taken | | 49 | 49 |
| revision C: mask layers that differ | Metal1 and up only | Metal2 to TopMetal1, Via1 to TopVia1 | Metal2 to TopMetal1, Via1 to TopVia1 |
| L area | 7.0 mm2 | **8.20 mm2** (open) | 6.95 mm2 |
| bounding box | 8,235,300 um2 | **9,644,302 um2** (open) | 8,176,960 um2 |
| memory test | 40,000 cycles | 11,615 | 11,615 |
| replay pass | 8,192 cycles | 8,192 | 8,192 |
| scan chains | 16, within 2%, at most 3,000 | 3 x 2,311-2,312 per partition, 4 x 788-789 top | 3 x 1,690 per partition, 4 x 788-789 top |
| static IR, top: scan shift / memory test of the partitions | 1.20% | 0.457% / 0.983% | 0.321% / 0.767% |
| static IR, partition: memory test | 0.40% | 0.207% | 0.207% |
| power, top with partitions | | 168.2 mW | 127.7 mW |

The chains hold the spare flops, the same in every revision. Revision B's
removed cells are logic cells. Static IR was measured by `make
check-ir` on the layout of each revision in the release runs; the table
gives revision A's, and revisions B and C gave the same drops within 0.001
points. IR and power are typical-corner estimates. The hold-cell share is
the project's own check (`make check-hold-buffers-trk_top`).

## What stays open

The 48-channel outline is open (signoff/pending). Its L is 8.20 mm2 against
7.0 mm2 and its bounding box 9,644,302 um2 against 8,235,300 um2, because four
partitions of 1.463 mm2 at 62% utilization sit in two rows under an aspect of
1.22 and a 15% notch. An L of 7.0 mm2 needs partitions of about 1.16 mm2, as
in the 32-channel configuration. Revisions B and C keep that outline, so their
48-channel tops are open on the same goal.

Known weaknesses:

- The band is sized from one placement's widest cut (498 to 762 nets over placements at `LANES=2`).
- Top power (168.2 mW and 127.7 mW) and IR are typical-corner estimates.
- STIL, ICL and PDL were not checked by a commercial test tool, and fault coverage was not measured.
- The capture check uses two random patterns per procedure, without timing.
- Mutants at the default seed (release runs): 2 of 30 and 1 of 20 survive at the partition of both sizes; at the top 3 and 1 in revisions A, B and C at 48 channels, and 3 and 1 (A) or 4 and 1 (B, C) at 32 channels. Each survivor is one of those reasoned through in the verification document (doc/verification.rst, Mutants); none was proved equivalent, and none has a better test.
- The TAP instruction's update edge is checked only inside the TAP's unit bench.
- One bench case relies on the round robin draining partitions 0 and 2 last.
- Two monitor mutants change no output and stay survivors.
- The tracking check under a misframed stream runs one stream and seed, with no reset, memory test or scan under it.
- The spares were used by revisions B and C only; the global route of the band moves by tens of tracks between placements with them.
- Sign-off counts 122 and 125 nets of revision C rerouted against the goal of 140, more than its ECO touches, since the router also moves neighbouring nets and the ECO holds no other wire in place.
- Revision B's ECO buffers a new gate's loads by distance (over 300 um), not by a computed slew.
- The routed-layout steps of the landing check read the flow's own extraction, not sign-off's.
- The top's extra hold margin at its inputs covers only the ports named in the flow's settings.
- The 32-channel top's partition clock lag (0.2 ns, none at 48 channels) was set from these layouts; a later netlist may need it measured again from the routed clock report.
- The top is placed in four draws and the one with the least global-route overflow is kept; a later netlist could leave all four over the flow's limit. That limit allows up to 100 tracks over after repair, on the evidence of one full route that ended with no router markers.

## Building and testing

`.ci/run` calls `make check`, the test command. It lints the RTL, runs the
model tests, unit benches and bench, lays out and checks both levels, and
builds the tops of revisions B and C with their benches, equivalence proofs,
the check of revision B's `[frozen]` exceptions against its ECO's removed
cells, and revision C's mask check. Every routed layout that it builds (the
partition and the top of revisions A, B and C) must show no negative setup or
hold slack in any mode and corner, no cell supply pin off VDD or VSS and no
signal net without wires, as the final stage reports them
(scripts/check_routed.py); a copy of the routed partition with one supply pin
and one net's wires taken away shows that the last two checks fail. The
coverage, mutants and other own checks of revisions B and C, the capture
check and the tracking check run in `make signoff` only.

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
