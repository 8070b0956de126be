# Tracking correlator array

The spreading-code-authenticated tracking correlator array of a dual-band (E1
and L5) automotive GNSS receiver, in IHP SG13G2 at 125 MHz. Each of four
identical partitions (`trk_part`, hardened once) holds three correlator lanes
of four time-shared channels, the E1 code memory and a replay correlator, so
the array tracks 48 channels. The top (`trk_top`) captures sample snapshots,
regenerates authenticating chips by AES-128 in counter mode, replays a
snapshot through the four replay correlators, and carries the 64-bit dump
stream, the AXI4-Lite registers and the TAP with the memory test. The
specification is in [doc/specification.rst](doc/specification.rst) and the
ports and registers in [doc/interface.rst](doc/interface.rst).

![48-channel top, routed](runs/trk_top_routed.png) ![32-channel top, routed](runs/trk_top_lanes2_routed.png) ![48-channel partition, routed](runs/trk_part_routed.png) ![32-channel partition, routed](runs/trk_part_lanes2_routed.png)

## Release 2.0

Release 2.0 is commit dcaf652. It builds two configurations from the same
RTL and the same top: the 48-channel array (`LANES` = 3, the default) and a
32-channel array (`LANES` = 2, `make LANES=2 ...`) that fits the
specification's 7.0 mm2 L. The partitions' record streams and register read
answers now merge in two stages in the middle band, so that one stream and
one answer run its east half, and the band is sized from the nets counted
across it ([runs/band_trees.rst](runs/band_trees.rst)). From a clean
checkout beside the workspace, `make SIGNOFF_OPTIONS=--release signoff` ran
once for each configuration ([runs/release.rst](runs/release.rst), Release
2.0); the layouts equal the workspace's byte for byte, and the record check
passed at every level.

| | 48 channels | 32 channels |
|---|---|---|
| `LANES`, channels | 3, 48 | 2, 32 |
| cells, synthesized | 126,158 (4 x 27,696 + 15,374) | 97,382 (4 x 20,502 + 15,374) |
| cells, placed (final layout) | 156,039 (4 x 33,750 + 21,039) | 122,364 (4 x 25,345 + 20,984) |
| flip-flops | 6,906 per partition, 3,087 at the top | 5,042 per partition, 3,087 at the top |
| L, bounding box | 8.20 mm2, 9,644,302 um2 (3,433.92 x 2,808.54 um) | 6.95 mm2, 8,176,960 um2 (3,130.56 x 2,611.98 um) |
| aspect, notch | 1.223, 15.0% | 1.199, 15.0% |
| partition | **signed off**: SIGNOFF PASS, 30 checks, release run | **signed off**: SIGNOFF PASS, 30 checks, release run |
| top | **not signed off**: SIGNOFF FAIL in the release run, 31 checks pass, the outline goal fails | **signed off**: SIGNOFF PASS, 32 checks, release run |
| layout | ![48-channel top](runs/trk_top_routed.png) | ![32-channel top](runs/trk_top_lanes2_routed.png) |

- The 32-channel configuration is **signed off** at both levels in the
  release run, with lock, record, levels and the planted merge-tree fault
  passing, within the
  specification's L: 6.95 mm2 and a bounding box of 8,176,960 um2 against
  7.0 mm2 and 8,235,300 um2. Every own check passes on its layouts.
- The 48-channel partition is **signed off**; its layout is byte for byte
  that of release 1.0 (DEF 53faf2a2, GDS 46fdca14). The 48-channel top is
  **not**: every check passes but the outline goal, its L being 8.20 mm2
  and its box 9,644,302 um2, listed in [signoff/pending](signoff/pending)
  for that configuration; a release allows nothing open, so its release run
  fails on it. Every own check passes on its layouts.

Release 1.1 (commit 8b0940b) is rebuilt from its own commit; its layouts
differ from 2.0's at the top, whose band and floorplan changed, and equal
them in the 48-channel partition.

Changes since release 1.1:

- The record stream and the read return are merge trees in the band
  (`rtl/trk_rec_merge.sv`, `rtl/trk_rd_merge.sv`). A record gets its
  partition field and buffer bit as it enters its band register, and every
  stage holding a snapshot record's first beat keeps the capture's records
  pending. Reads of partitions 0 and 2 take one `clk` cycle more than of 1
  and 3 (specification, Dump stream and Register accesses).
- `make cuts` counts the nets across the band and down the east column of a
  placed top, and `flow/size.tcl` sizes both from the counts; the
  48-channel partition keeps its outline, byte for byte.
- The top's floorplan keeps the pocket north of the band's mouth free,
  holds the TAP in the east block, gives the snapshot pairs an 80 um
  channel, alternates the south pins on Metal2 and Metal4 and places the
  south supply stubs clear of the TopMetal1 strap pairs.
- The bench refuses a capture behind records held in the merge stages and
  checks every buffer bit; a tree that tags at its last stage fails it in
  `make check` and in the top's sign-off. New checks in `dr6`, `axi` and
  `conflicts` catch the mutants that survived at `LANES` = 2.
- The sign-off files take the configuration as variables; `make LANES=2
  signoff` judges the 32-channel build by the same locked limits.

## Targets and results

Sign-off figures come from the whole runs recorded in runs/signoff.csv
(made in the workspace with `SIGNOFF_OPTIONS=--record` on commits d14431f
and 11f3617, whose builds equal this release's; excerpts in
[runs/signoff_2_0.rst](runs/signoff_2_0.rst)), and the project's own
checks' figures from the same layouts. Sign-off figures are the sign-off
command's, with its own extraction, at the slow corner (1.08 V, 125 C) for
setup and the fast corner (1.32 V, -40 C) for hold, with 5% derates and
240 ps / 50 ps of uncertainty. Power and IR figures rest on typical-corner
models and are estimates.

| target | limit | 48 channels (`LANES` = 3) | 32 channels (`LANES` = 2) |
|---|---|---|---|
| cells, all levels | about 131,000 | 126,158 synthesized; 156,039 placed | 97,382 synthesized; 122,364 placed |
| LANES (2 to 5) | nearest 131,000 cells | 3, as counted at the first synthesis ([runs/sizing.rst](runs/sizing.rst)) | 2, a configuration within the L |
| flip-flops | 8,700 per partition | 6,906 per partition, 3,087 at the top | 5,042 per partition, 3,087 at the top |
| L area with SRAMs | 7.0 mm2 | 8.20 mm2 (**missed**, listed) | 6.95 mm2 |
| top bounding box (goal) | 8,235,300 um2 | 9,644,302 um2 (**missed**, listed) | 8,176,960 um2 |
| outline aspect, notch | about 1.2, about 15% | 1.223, 15.0% | 1.199, 15.0% |
| partition outline | | 1,131.84 x 1,292.76 um, as released | 980.64 x 1,186.92 um |
| partition utilization | 62% | 61.7% of the core less SRAMs | 61.5% |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release run) | SIGNOFF PASS, 30 checks (release run) |
| partition setup / hold | 0 ns | +0.573 / +0.043 ns | +0.512 / +0.041 ns |
| partition skew, clock slew, port skew | 0.8 ns, 150 ps | 0.134 ns, 62 ps, 0.069 ns | 0.124 ns, 67 ps, 0.086 ns |
| partition coverage, mutants | 90%, 85% / 70% | 99.7% / 99.1%; 93% / 95% | 99.7% / 99.1%; 93% / 95% |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (release run): 31 checks pass, the outline goal fails (listed) | SIGNOFF PASS, 32 checks (release run) |
| top setup / hold | 0 ns | +0.331 / +0.116 ns | +0.699 / +0.091 ns |
| top skew, clock slew, port skew | 0.8 ns, 150 ps | 0.245 ns, 57 ps, 0.146 ns | 0.188 ns, 59 ps, 0.107 ns |
| top coverage, mutants | 90%, 85% / 70% | 99.9% / 99.6%; 87% / 95% | 99.9% / 99.6%; 87% / 95% |
| top power, static IR at the workload | 1.2% | 165 mW, 0.70% (estimates) | 129 mW, 0.50% (estimates) |
| top DRC, LVS, antennas, router | clean | clean | clean |
| replay pass interval | 8,192 cycles | 8,192 | 8,192 |
| memory test, all 16 SRAMs | 40,000 cycles | 11,615 (`mbist`); from the PDL 10,812 in two groups, 5,375 all at once; RTL and both final netlists | the same |
| testbench runs | all pass, at most 12 | 12 of 12 on RTL and on both levels' final netlists | 12 of 12 |
| flat timing across the hierarchy | 0 ns | +0.200 / +0.052 ns, every corner and mode | +0.566 / +0.042 ns |
| skew per domain, both levels flat | 0.8 ns | 0.470 ns slow, 0.196 ns fast | 0.427 ns slow, 0.157 ns fast |
| static IR, scan shift and memory test | 0.4% partition, 1.2% top | top 0.45% shift, 0.93% / 0.84% groups; partition 0.03% / 0.21% (estimates) | top 0.32% shift, 0.80% / 0.72% groups; partition 0.02% / 0.21% |
| hold buffers | under 2% of cell area | 0.35% partition, 1.33% top | 0.56% partition, 0.91% top |
| chains | 16, within 2%, at most 3,000 | 3 x 2,302 per partition, 4 x 771 to 772 at the top, 2 lockups | 3 x 1,680 to 1,681 per partition, the same top |
| scan shift and capture, final netlists | every chain, every unloaded bit | 3 and 16 chains; 13,556 and 59,614 bits equal (256 and 1,792 masked) | 3 and 16 chains; 9,828 and 44,702 bits equal |
| equivalence, four-state | proved | both levels proved equal to their RTL; four-state runs pass | the same |
| TopMetal2 spacing (TM2.bR) | 5 um | 10 um | 10 um |

## Open items and known weaknesses

- The 48-channel L is 8.20 mm2 against 7.0 mm2, and its bounding box
  9,644,302 um2 against the goal of 8,235,300 um2, listed for that
  configuration alone ([signoff/pending](signoff/pending)): its partitions
  of 1.463 mm2 at 62% set the L, and the trees' narrower band saved
  0.23 mm2 of it. In a release nothing may be open, so the 48-channel top's
  release run fails on the goal.
- The band is sized from the widest cut of one placement of each
  configuration; the count moved between 498 and 762 nets with the placement
  at `LANES` = 2 ([runs/band_trees.rst](runs/band_trees.rst)).
- The top's power and IR figures rest on the partitions' recorded power, and
  the memory test loads on the SRAMs' mean read and write power at the
  typical corner: estimates.
- The STIL and ICL/PDL files were checked by the project's own readers and
  by use in simulation (scan shift from the chain file, one capture pulse
  from the STIL's procedure, memory test from the PDL's vectors), not by a
  commercial test tool. The second and third pulses of the STIL's launch
  procedures were not simulated, and outputs are not compared in capture.
- `tap_update_ir` cannot see at the ports which edge updates the
  instruction; the TAP's unit bench checks it inside.
- The bench's case of a capture behind held records relies on the round
  robin draining partitions 0 and 2 last; it fails with its own message if
  that changes. Mutant survivors and coverage holes are listed in
  [doc/verification.rst](doc/verification.rst); the two SRAM fault models are
  near copies of each other.

## Hand-off

`make handoff` builds each level's GDS, LEF, Liberty and SPEF per corner,
netlist, SDC per mode, and the scan chain definitions (STIL and a chain
file), under `build/` for the 48-channel configuration and, with `make
LANES=2 handoff`, under `build/lanes2` for the 32-channel one. The TAP and the
memory test are described in IEEE 1687 ICL and PDL in
[dft/](dft/). [doc/integration.rst](doc/integration.rst) gives what the chip
needs: views, outline and pins, supply and its IR share, clocks, resets and
the test modes.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make check

It lints the RTL, runs the reference model's tests, the unit benches, the
script tests, the bench runs `lanes`, `workload` and `dr6` at every `LANES`
value and the faulty merge tree that `workload` must catch, the sign-off
command's design, bench,
coverage and mutant checks at both levels, both levels' flows to their final
stage, the floorplan and chain checks, early sign-off, equivalence,
four-state simulation, skew, hold buffers and the hand-off views, and ends
with a line `N passed, M failed`.

`make signoff` first runs the project's own checks on the finished layouts
of both levels (floorplan, chains, scan shift through every chain on the
final netlists from the chain file, the STIL's capture on the final
netlists, equivalence, four-state simulation, skew
per domain and mode, hold-buffer area, flat timing across the hierarchy at
every corner, static IR at the scan shift and memory test loads, TopMetal2
spacing), then the whole sign-off of the partition and of the top
(`SIGNOFF_OPTIONS=--record` writes their figures to runs/signoff.csv, and
`SIGNOFF_OPTIONS=--release` applies the release bars). The
memory test on the final netlists is the `mbist` and `tap_pdl` runs of the
sign-off command's gate-level check. `make LANES=2 signoff` does the same
for the 32-channel configuration, under `build/lanes2`, and `make check`
judges the 48-channel one. Build output goes to `build/`, best made a link
to a folder under /var/cache.

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3,
OpenROAD and `patch`, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
steps.

## RTL freeze

The RTL was frozen at commit 2aa3b3d. It changed after the freeze once, for
the merge trees of the band (commit d12926d), which the review of that plan
asked for (doc/design_review.rst, BT-1 to BT-3); the partition's RTL is
unchanged but for the define that selects the 32-channel configuration.
From here an RTL change needs a reason from a report, a review or a failing
test.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, model tests, scan and four-state tests, test inputs (tests/cases) |
| dft/ | ICL of the TAP and its instruments, PDL of the memory test |
| constraints/ | SDC per level and mode |
| flow/ | layout scripts, one a stage, and their settings |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | chain, STIL, TAP-vector and check scripts |
| signoff/ | sign-off configuration per level, locked limits, pending list |
| doc/ | specification, interface, floorplan, scan chains, verification, integration notes, design review |
| runs/ | run table, run records, layout pictures |
