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

![routed top level](runs/trk_top_routed.png) ![routed partition](runs/trk_part_routed.png)

Both levels are routed to their GDS and **signed off**: the whole sign-off
command gave SIGNOFF PASS for the partition (28 checks, commit aecd990) and
for the top with the partition placed four times (30 checks, commit ce06cbe):
testbench on RTL and both netlists, coverage, mutants, equivalence,
crossings, timing in every mode at the slow, typical and fast corners, power,
IR, grid, routing, antennas, DRC and LVS. The project's own checks pass on
the same layouts. The one miss is the outline's area: the L is 8.43 mm2
against 7.0 mm2, listed in [signoff/pending](signoff/pending). The RTL is
frozen (see below).

## Targets and results

Figures come from the runs recorded under [runs/](runs/), on the commit named.
Sign-off figures are the sign-off command's, with its own extraction, at the
slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C)
for hold, with 5% derates and 240 ps / 50 ps of uncertainty.

| target | limit | measured | run, commit |
|---|---|---|---|
| cells, all levels | about 131,000 | 125,431 synthesized (4 x 27,696 + 14,647); 155,299 placed (4 x 33,750 + 20,299) | sign-off aecd990, ce06cbe |
| LANES (2 to 5) | nearest 131,000 cells | 3 (48 channels) | [runs/sizing.rst](runs/sizing.rst), caab80b |
| flip-flops | 8,700 per partition | 6,906 per partition, 2,875 at the top | chain check, 7270f84 |
| die, bounding box | | 3,449.28 x 2,876.58 um; partition 1,131.84 x 1,292.76 um | floorplan, 986ee67 |
| L area with SRAMs | 7.0 mm2 | 8.43 mm2 (**missed**, listed) | [runs/top_route.rst](runs/top_route.rst), 986ee67 |
| outline aspect, notch | about 1.2, about 15% | 1.20, 15.0% | floorplan check, 7270f84 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [runs/trk_part_signoff_3.rst](runs/trk_part_signoff_3.rst), aecd990 |
| partition setup / hold, every mode | 0 ns | +0.573 ns / +0.043 ns | partition sign-off, aecd990 |
| partition utilization | 62% | 61.7% of the core less SRAMs (69.7% with them) | partition sign-off, aecd990 |
| partition skew, clock slew | 0.8 ns, 150 ps | 0.134 ns, 62 ps | partition sign-off, aecd990 |
| partition coverage, mutants | 90%, 85% / 70% | 99.7% lines, 99.1% branches; 93% / 95% | partition sign-off, aecd990 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | [runs/trk_top_signoff_1.rst](runs/trk_top_signoff_1.rst), ce06cbe |
| top setup / hold, every mode | 0 ns | +0.130 ns slow / +0.077 ns fast | top sign-off, ce06cbe |
| top DRC, LVS, antennas, router | clean | clean | top sign-off, ce06cbe |
| top static IR at the workload | 1.2% | 0.89% (estimate: partitions by their recorded power) | top sign-off, ce06cbe |
| top power at the workload | | 168 mW, partitions included | top sign-off, ce06cbe |
| top skew, clock slew | 0.8 ns, 150 ps | 0.306 ns, 54 ps | top sign-off, ce06cbe |
| top coverage, mutants | 90%, 85% / 70% | 99.9% lines, 99.6% branches; 87% / 95% | top sign-off, ce06cbe |
| replay pass interval | 8,192 cycles | 8,192 | testbench workload, edfcb51 |
| memory test, all 16 SRAMs | 40,000 cycles | 11,609 (RTL and both netlists) | testbench mbist, edfcb51 |
| testbench runs | all pass | 11 of 11 on RTL and both netlists, 19 s on RTL | sign-off bench and gatesim, edfcb51 |
| setup and hold uncertainty | 240 ps, 50 ps | in every SDC | constraints |
| skew per domain, both levels flat | 0.8 ns | clk 0.351 ns slow, 0.139 ns fast, every mode | skew script, 7270f84 |
| flat timing across the hierarchy | 0 ns | setup +0.118 ns, hold +0.053 ns (router's nominal extraction) | flat timing script, 7270f84 |
| static IR at scan shift and memory test | 0.4% partition, 1.2% top | shift 0.05% / 0.51%; memory test groups 0.20% / 1.13% (estimates) | IR script, 7270f84 |
| hold buffers | under 2% of cell area | 0.35% partition, 0.39% top | hold-buffer script, 7270f84 |
| chains | 16, within 2%, at most 3,000 | 3 x 2,302 per partition and 4 x 718 to 719 at the top, 2 lockups | chain check, 7270f84 |
| scan shift, final netlists | every chain | 3 and 16 chains shifted | shift simulation, 7270f84 |
| TopMetal2 spacing (TM2.bR) | 5 um | 10 um, no violation | TopMetal2 script, 7270f84 |

## Status

Open and known weaknesses:

- The L is 8.43 mm2 against the specification's 7.0 mm2. The four
  partitions alone take 5.85 mm2, and an outline of aspect 1.2 with a 15%
  notch that meets the middle band leaves the top about 2.6 mm2 for
  1.45 mm2 of content ([doc/floorplan.rst](doc/floorplan.rst)).
- Timing sign-off reads the partitions through their Liberty views; the
  project's flat timing script covers both levels' wires at once, with the
  router's nominal extraction, so its slack is an estimate against sign-off's
  12% heavier slow-corner wires.
- The SRAMs lead their registers by 0.29 to 0.37 ns at the slow corner; the
  first snapshot pair is 0.01 ns short of the plan's 0.3 ns. Sign-off times
  the SRAM paths with these leads.
- The memory test's IR figures rest on the SRAMs' typical Liberty and the
  top's on the partitions' recorded power, so they are estimates; a memory
  test of all 16 SRAMs at once would drop 1.39% at the top, over its 1.2%,
  which is why the engines run in two groups of eight.
- The TAP updates on the rising edge that leaves Update-DR, not on the
  falling edge of IEEE 1149.1; the testbench refuses LANES = 2; mutant
  survivors and coverage holes are listed in
  [doc/verification.rst](doc/verification.rst).

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make check

It lints the RTL, runs the reference model's tests and the script tests, the
sign-off command's design, bench, coverage and mutant checks at both levels,
both levels' flows to their final stage, the floorplan and chain checks,
early sign-off, equivalence, four-state simulation, skew, hold buffers and
the hand-off views, and ends with a line `N passed, M failed`.

`make signoff` first runs the project's own checks on the finished layouts
of both levels (floorplan, chains, scan shift through every chain on the
final netlists, equivalence, four-state simulation, skew per domain and mode,
hold-buffer area, flat timing across the hierarchy, static IR at the scan
shift and memory test loads, TopMetal2 spacing), then the whole sign-off of
the partition and of the top. The memory test on the final netlists is the
`mbist` run of the sign-off command's gate-level check. `make handoff` builds
each level's GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
(see [doc/integration.rst](doc/integration.rst)). Build output goes to
`build/`, best made a link to a folder under /var/cache.

The project needs the machine's `signoff` command (the project's sign-off), the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout and OpenROAD, and the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps.

## RTL freeze

The RTL is frozen at commit ba9f968: its last change made the replay
assertion wait for a clock edge in reset, which gate-level simulation asked
for, and left both netlists unchanged. From here an RTL change needs a reason
from a report, a review or a failing test.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, model tests, scan and four-state tests |
| constraints/ | SDC per level and mode |
| flow/ | layout scripts, one a stage, and their settings |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration per level, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout pictures |
