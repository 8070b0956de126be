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

## Release 2.1

Release 2.1 is commit 4714488, and supersedes release 2.0 (commit dcaf652),
on which `make check` fails: the top's unit bench could not build there,
since its file list lacked the two merge stages (mended in d4af6ed,
[runs/release.rst](runs/release.rst)). On commit 4714488 `.ci/run`, the
landing check, passed whole on a clean checkout with an empty HOME: 21 of 21
steps in 1,835 s. The release runs were made on that same commit, from a
clean checkout beside the workspace with an empty build folder, `make
SIGNOFF_OPTIONS=--release signoff` once for each configuration
([runs/release.rst](runs/release.rst), Release 2.1). No RTL, constraint or
layout script changed, and every layout is release 2.0's byte for byte.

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
  passing, within the specification's L: 6.95 mm2 and a bounding box of
  8,176,960 um2 against 7.0 mm2 and 8,235,300 um2.
- The 48-channel partition is **signed off**; its layout is byte for byte
  that of release 1.0 (DEF 53faf2a2, GDS 46fdca14). The 48-channel top is
  **not**: every check passes but the outline goal, its L being 8.20 mm2
  and its box 9,644,302 um2, listed in [signoff/pending](signoff/pending)
  for that configuration; a release allows nothing open, so its release run
  fails on it.
- Every own check passes on both configurations' layouts, the capture check
  among them: every procedure and pulse, no unloaded bit and no strobed
  output wrong, and each of its seven wrong inputs fails it.

Changes since release 2.0:

- The capture check (`make check-capture`, and in `make signoff`) runs every
  capture procedure of the STIL file, every pulse, on both levels' final
  netlists at both sizes: `capture`, `launch_capture` and, at the top,
  `launch_capture_aclk`. Its reference pulses as the specification gives
  each procedure with every SRAM output unknown, masks what it leaves
  unknown, and compares every strobed output as well; after one pulse the
  unknown cells must be among those that the STIL lists, and at the top the `aclk`
  registers must hold at the pulses that `aclk` skips and change at each one
  that `launch_capture_aclk` gives it. Seven wrong inputs must each fail it
  ([doc/scan_chains.rst](doc/scan_chains.rst), Capture simulation). No
  procedure and no netlist was found wrong.
- The three mutant survivors that had not been analysed (`settled` in chip
  SRAM 1's handover, and in the `--seed 2` draw a code memory bus issue
  outside the wait state and a read enable held with chip SRAM 3's writes)
  are worked through in [doc/verification.rst](doc/verification.rst)
  (Survivors worked through): each reaches a port only through an SRAM
  access made during a memory test, whose result the specification leaves
  undefined, so they stay survivors. The specification's Memory test now
  says so precisely.
- Malformed tables in four documents mended.

Release 2.0 brought the merge trees in the band and the 32-channel
configuration; its record and that of earlier releases are in
[runs/release.rst](runs/release.rst).

## Targets and results

Sign-off figures come from the 2.1 release runs on commit 4714488
(excerpts in [runs/signoff_2_1.rst](runs/signoff_2_1.rst)), whose record
check found them equal to the rows of runs/signoff.csv that release 2.0's
identical layouts wrote, and the project's own checks' figures from the same
runs' layouts. Sign-off figures are the sign-off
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
| scan shift, final netlists | every chain | 3 and 16 chains | 3 and 16 chains |
| scan capture, final netlists | every procedure and pulse, every unloaded bit and strobed output | partition 2 procedures, 27,111 bits equal (513 masked), 472 output strobes equal; top 3 procedures, 178,111 bits (6,107 masked), 756 strobes | partition 19,655 bits (513 masked), 472 strobes; top 133,480 bits (6,002 masked), 756 strobes |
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
  by use in simulation (scan shift from the chain file, every capture
  procedure and pulse from the STIL with its outputs compared, memory test
  from the PDL's vectors), not by a commercial test tool. The capture check
  masks what four-state simulation leaves unknown with every SRAM output
  unknown, over two random patterns a procedure, and sees neither timing nor
  what a falling-edge flip-flop captures; no fault coverage was measured.
- Mutant survivors are listed in [doc/verification.rst](doc/verification.rst)
  with the reasoning given for each where it was done: at the default seed 2
  of 30 and 1 of 20 at the partition and 4 and 1 at the top, at each size.
  None was proved equivalent; the three worked through for 2.1 reach a port
  only through a result that the specification leaves undefined.
- `tap_update_ir` cannot see at the ports which edge updates the
  instruction; the TAP's unit bench checks it inside.
- The bench's case of a capture behind held records relies on the round
  robin draining partitions 0 and 2 last; it fails with its own message if
  that changes. Coverage holes are listed in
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
final netlists from the chain file, every capture procedure of the STIL,
every pulse, on the final netlists with the strobed outputs compared,
equivalence, four-state simulation, skew
per domain and mode, hold-buffer area, flat timing across the hierarchy at
every corner, static IR at the scan shift and memory test loads, TopMetal2
spacing), then the whole sign-off of the partition and of the top
(`SIGNOFF_OPTIONS=--record` writes their figures to runs/signoff.csv, and
`SIGNOFF_OPTIONS=--release` applies the release bars). The
memory test on the final netlists is the `mbist` and `tap_pdl` runs of the
sign-off command's gate-level check. `make LANES=2 signoff` does the same
for the 32-channel configuration, under `build/lanes2`, and `make check`
judges the 48-channel one. The capture check is not part of `make check`:
the landing check took 1,835 s without it on commit 4714488, and its top
run takes 7 to 12 minutes; `make check-capture` runs it alone. Build output
goes to `build/`, best made a link to a folder under /var/cache.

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
