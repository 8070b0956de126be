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

![routed top level](runs/trk_top_routed.png) ![routed partition](runs/trk_part_routed.png) ![partition at LANES = 2, placed](runs/trk_part_lanes2_placed.png)

## Release 1.1

Release 1.1 is commit 8b0940b. From a clean checkout with an empty build
folder, `make SIGNOFF_OPTIONS=--release signoff` built both levels to GDS
and their views, ran the project's own checks, and then ran the sign-off
command with its release bars at each level
([runs/release.rst](runs/release.rst), Release 1.1). The layouts are byte
for byte those of release 1.0.

| | released configuration | derivative |
|---|---|---|
| `LANES`, channels | 3, 48 channels | 2, 32 channels |
| cells, synthesized | 125,422 (4 x 27,696 + 14,638) | partition 20,502; top as released |
| cells, placed (final layout; derivative at global route) | 155,465 (4 x 33,750 + 20,465) | partition 25,792; top not laid out |
| flip-flops | 6,906 per partition, 2,875 at the top | 5,042 per partition, 2,875 at the top |
| L, bounding box | 8.43 mm2, 9,922,130 um2 (3,449.28 x 2,876.58 um) | 7.13 mm2, 8,390,148 um2 (3,170.88 x 2,646.00 um), estimate |
| partition | **signed off**: SIGNOFF PASS, 30 checks, release run | not built |
| top | **not signed off**: SIGNOFF FAIL in the release run, 30 checks pass, the outline goal fails | not built |

- The released configuration's partition is **signed off**. Its top is
  **not**: every check passes but the outline goal, the L being 8.43 mm2
  against the specification's 7.0 mm2 (bounding box 9,922,130 um2 against
  8,235,300 um2), listed in [signoff/pending](signoff/pending). In a
  release nothing may be open, so the top's release run fails on it.
- The 32-channel derivative was estimated and **not built**. Its partition
  was laid out to global route at `LANES` = 2 (0.522 mm2 of placed cells),
  and with the routing room that the released top needed (316 um for the
  band's nets beside the snapshot SRAMs, 222 um for the south pins) its L
  comes to 7.13 mm2 and its box to 8,390,148 um2, over both limits
  ([runs/derivative.rst](runs/derivative.rst)). It was not laid out further
  or signed off.
- The project's own checks all pass on the released layouts, among them a
  new simulation of the STIL's capture procedure on both final netlists.

The outline misses because four partitions of 1.463 mm2 at the
specification's 62%, in two rows under an aspect of 1.2 and a 15% notch,
give an L of about 5.8 times the partition. Three attempts (records in the
code memory, logic area, the top's floorplan) are recorded in
[runs/area.rst](runs/area.rst); none came near 7.0 mm2, which would need
partitions of about 1.19 mm2. The derivative shows that even a third fewer
channels leave the L about 2% over, since the top's east column cannot narrow.

Changes since release 1.0 (commit 1dc6fb4), none of which moves a layout:

- `workload` and `dr6` place their channels by lane and slot, so that they
  pass at `LANES` = 2 to 5; `make check` runs them, with `lanes`, at each
  size.
- The TAP's unit bench checks `aclk` as the specification's Resets section
  asks, and `make unit` runs every unit bench in `make check`.
- `make check-capture` simulates the STIL's capture procedure on both final
  netlists; `make signoff` runs it.
- Every run is pinned to as many cores as it has threads.
- `make LANES=2 estimate` gives the derivative's outline.

## Targets and results

The figures are those of the released configuration. Sign-off figures come
from the whole runs recorded in runs/signoff.csv (partition on commit
29301ef, top on 606e17e, the same layouts as released), and the project's
own checks' figures from the same layouts; the release runs of 1.0 and 1.1
repeat them from a clean checkout. Sign-off figures are the sign-off command's, with its own
extraction, at the slow corner (1.08 V, 125 C) for setup and the fast corner
(1.32 V, -40 C) for hold, with 5% derates and 240 ps / 50 ps of uncertainty.
Power and IR figures rest on typical-corner models and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells, all levels | about 131,000 | 125,422 synthesized (4 x 27,696 + 14,638); 155,465 placed (4 x 33,750 + 20,465) | sign-off 29301ef, 606e17e |
| LANES (2 to 5) | nearest 131,000 cells | 3 (48 channels); `lanes`, `workload` and `dr6` pass at 2, 3, 4 and 5 | [runs/sizing.rst](runs/sizing.rst); `tb/run_lanes.sh` |
| flip-flops | 8,700 per partition | 6,906 per partition, 2,875 at the top | sign-off 29301ef, 606e17e |
| L area with SRAMs | 7.0 mm2 | 8.43 mm2 (**missed**, listed) | [runs/area.rst](runs/area.rst) |
| top bounding box (goal) | 8,235,300 um2 | 9,922,130 um2, 3,449.28 x 2,876.58 um (**missed**, listed) | top sign-off 606e17e |
| partition outline (goal) | 1,463,300 um2 | 1,463,197 um2, 1,131.84 x 1,292.76 um | partition sign-off 29301ef |
| outline aspect, notch | about 1.2, about 15% | 1.20, 15.0% | floorplan check |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the lock check in the release run of 1.1 | partition sign-off 29301ef; release 8b0940b |
| partition setup / hold, every mode | 0 ns | +0.573 ns / +0.043 ns | partition sign-off 29301ef |
| partition utilization | 62% | 61.7% of the core less SRAMs (69.7% with them) | partition sign-off 29301ef |
| partition skew, clock slew, port skew | 0.8 ns, 150 ps | 0.134 ns, 62 ps, 0.069 ns | partition sign-off 29301ef |
| partition coverage, mutants | 90%, 85% / 70% | 99.7% lines, 99.1% branches; 93% / 95% | partition sign-off 29301ef |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, the outline goal fails; in the release run of 1.1, SIGNOFF FAIL with 30 passing | [runs/trk_top_signoff_2.rst](runs/trk_top_signoff_2.rst), 606e17e; release 8b0940b |
| top setup / hold, every mode | 0 ns | +0.141 ns slow / +0.119 ns fast | top sign-off 606e17e |
| top DRC, LVS, antennas, router | clean | clean | top sign-off 606e17e |
| top static IR at the workload | 1.2% | 0.60% (estimate: partitions by their recorded power) | top sign-off 606e17e |
| top power at the workload | | 168 mW, partitions included (estimate) | top sign-off 606e17e |
| top skew, clock slew, port skew | 0.8 ns, 150 ps | 0.228 ns, 60 ps, 0.105 ns | top sign-off 606e17e |
| top coverage, mutants | 90%, 85% / 70% | 99.9% lines, 99.6% branches; 87% / 95% | top sign-off 606e17e |
| replay pass interval | 8,192 cycles | 8,192 | testbench workload |
| memory test, all 16 SRAMs | 40,000 cycles | 11,609 (`mbist`); from the PDL 10,812 in two groups, 5,375 all at once (`tap_pdl`); RTL and both final netlists | sign-off bench and gatesim |
| testbench runs | all pass | 12 of 12 on RTL and on both levels' netlists | sign-off bench and gatesim |
| setup and hold uncertainty | 240 ps, 50 ps | in every SDC | constraints |
| skew per domain, both levels flat | 0.8 ns | clk 0.445 ns slow, 0.200 ns fast, every mode | skew script |
| flat timing across the hierarchy | 0 ns | setup +0.114 ns, hold +0.021 ns; kit's extraction at each corner, every mode | flat timing script |
| static IR, scan shift and memory test | 0.4% partition, 1.2% top | shift 0.03% / 0.45%; memory test groups 0.21% / 0.93% (estimates) | IR script, kit's layer resistance |
| hold buffers | under 2% of cell area | 0.35% partition, 1.07% top | hold-buffer script |
| chains | 16, within 2%, at most 3,000 | 3 x 2,302 per partition, 4 x 718 to 719 at the top, 2 lockups | chain check |
| scan shift, final netlists | every chain | 3 and 16 chains, read from the chain file | shift simulation |
| scan capture, final netlists | every unloaded bit | 13,556 and 59,190 bits equal to one capture from the deposited state (256 and 1,792 SRAM read-data bits masked) | capture simulation |
| TopMetal2 spacing (TM2.bR) | 5 um | 10 um, no violation | TopMetal2 script |

## Open items and known weaknesses

- The L is 8.43 mm2 against 7.0 mm2, and the top's bounding box
  9,922,130 um2 against its goal of 8,235,300 um2, so the top is not signed
  off ([signoff/pending](signoff/pending), [runs/area.rst](runs/area.rst)).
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
- The derivative at `LANES` = 2 was not built. On a copy at that size the
  top's mutant check caught 25 of 30 against its bar of 26; the partition's
  function checks passed.
- Mutant survivors and coverage holes are listed in
  [doc/verification.rst](doc/verification.rst); the two SRAM fault models are
  near copies of each other.

## Hand-off

`make handoff` builds each level's GDS, LEF, Liberty and SPEF per corner,
netlist, SDC per mode, and the scan chain definitions (STIL and a chain
file). The TAP and the memory test are described in IEEE 1687 ICL and PDL in
[dft/](dft/). [doc/integration.rst](doc/integration.rst) gives what the chip
needs: views, outline and pins, supply and its IR share, clocks, resets and
the test modes.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make check

It lints the RTL, runs the reference model's tests, the unit benches, the
script tests, the bench runs `lanes`, `workload` and `dr6` at every `LANES`
value, the sign-off command's design, bench,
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
sign-off command's gate-level check. Build output goes to `build/`, best
made a link to a folder under /var/cache.

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3 and
OpenROAD, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions and
steps.

## RTL freeze

The RTL is frozen at commit 2aa3b3d. Its last change moved the TAP's update
stages to the falling edge of `tck` in Update-IR and Update-DR, as IEEE
1149.1 specifies, since the chip's TAP reaches this one by daisy chain; both
levels were laid out again on it. From here an RTL change needs a reason
from a report, a review or a failing test.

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
