Global route of the top
=======================

The top's global-route stage refuses a layout with more than 5 tracks over the
capacity that detailed routing can fill, setup below -0.1 ns or hold below
-0.02 ns. Two attempts have failed that gate so far.

=============================  ===============  ================
figure                         band of 143 um   band of 250 um
=============================  ===============  ================
tracks over adjusted capacity  13,379           923
markers, horizontal/vertical   3,946 / 163      361 / 90
where                          the whole band   the band's mouth into the east column
setup, func slow (ns)          -0.009           -0.829
hold, fast (ns)                +0.044           +0.070
hold cells                     1.01%            1.04%
=============================  ===============  ================

With a band of 143 um, all markers lay in the band between the partition rows:
at x = 1,780 um the horizontal usage was 571 tracks against 390. Every
partition's pins face the band, and their signals run east in it to the east
block on Metal3 and Metal5, about 650 tracks where the layers give some 3.2
tracks a micrometre after the routing reserves. The band now starts at 250 um
in the size derivation, and the L grows accordingly.

With the band at 250 um the congestion moved to the band's mouth into the east
column (x 2,100 to 2,400 um, y 1,100 to 1,550 um), beside the snapshot SRAMs,
where every partition's signals turn into the east block. The setup miss was a
scan path from the lockup latch on the ``aclk`` branch into the TAP's first
instruction flop, which no constraint bounded between ``aclk`` and ``tck``; the
bound of the other TAP crossings now covers it (commit 46b8e69). The partition
routed on the same run: setup +0.64 ns at slow, hold +0.06 ns at fast, no
router marker.

The mouth's congestion is open at this record.

Later attempts
--------------

Keep-outs at the band's mouth (its last 160 um and the column's corner beside
the first snapshot pair), the chip SRAM pairs moved to the south edge and the
south pins spread evenly brought the overflow from 923 to 7 tracks on five
edges (commit 5b60e97). A first detailed route then stopped with 23 markers:
17 shorts between the sample pins and an obstruction that the floorplan tool
draws flush with the notch's inner edges, and six west supply taps over bare
die. Both were fixed at their cause (commit a313740 and the one before it), and
a trial detailed route of that global route had no marker.

The same floorplan on later netlists did not hold: after the snapshot's write
mask change the global route came to 32 tracks over on 21 edges, and after the
clock gates' reset change to 5,394 tracks on 3,447 edges, every edge with free
tracks in both. The register file and the chip generator move between the
band and the east block on small changes of the netlist, so the east block
needs fences for its units before the top can be routed reliably. The scan
swap rebuilds every flip-flop as a new instance, which drops the fences'
group membership, so that stage must learn to keep it first. The top was not
routed at that record.

==============================  =========  ==========  ===========
run                             overflow   setup (ns)  hold (ns)
==============================  =========  ==========  ===========
mouth keep-outs, 5b60e97        7 / 5      +0.458      +0.063
write-mask netlist              32 / 21    +0.234      +0.058
clock-gate netlist, a313740     5,394      +0.266      +0.042
==============================  =========  ==========  ===========

Overflow is tracks over the reserved capacity, then edges.

Fence, band capacity and routing
--------------------------------

Fencing the east block's units (commit 8d9dc9d) first made timing far worse:
setup -11.5 ns at the clock tree and 531,934 tracks over at global route.
Synthesis names some of a unit's gates at the top, and these stayed in the
band, 1.3 mm from the SRAMs they drive::

    u_mbist.g_chip[0].u_march.element[0]/Q       1.540  (3103.7  196.6)
    _3682_/Y                                      6.838  (2149.9 1338.1)
    u_chip_gen.g_sram[0].u_sram.u_macro/A_BIST_WEN 14.498 (3012.5   37.7)

Such gates now join the fence when they meet only fenced units. Even then
the legalizer moved the placer's and the repairs' buffers out of the fence,
up to 1.3 mm into the band, because they are no members of it, so the fence
now ends after global placement, which adds no buffers while it holds. With
that, setup was +0.40 ns at the clock tree and the band's east end
overflowed by 3,088 tracks, every edge with free tracks: about 730 nets cross
it, against some 800 tracks at a Metal3 share of 0.5. The top now holds back
0.25 of Metal3 and 0.5 of Metal2, and the overflow came to 32 to 50 tracks.

The first detailed route had no marker. Sign-off's slack and electrical
checks then found one load 2% over its limit (305.7 fF on a 1.3 mm net from
the band to the dump output), and the own hold-buffer check found 2.05% of
the cell area in hold cells. The repairs of the top now keep 10% of each load
limit in hand. The hold cells were traced to the router's hold repair, which
pads ends that already meet its margin: at global route it added 410 cells
where 70 mend every miss. The top's repair now mends misses alone, with a
second round after the second global route, and a buffer ahead of each
partition's clock pin delays the partitions by about 0.09 ns at the fast
corner, since their outputs reached the top's pipeline registers with little
hold slack.

=============================  ==========  ==========  ==========
figure                         8d9dc9d     020052f     this record
=============================  ==========  ==========  ==========
overflow, tracks / edges       32 / 28     45 / 43     36 / 34
router markers                 0           0           0
setup, slow (ns, router)       +0.357      +0.249      +0.154
hold, fast (ns, router)        +0.041      +0.045      +0.067
hold cells, share of area      2.05%       0.97%       1.43%
SRAM lead, slow (ns)           0.36-0.39   0.37-0.42   0.40-0.43
=============================  ==========  ==========  ==========

The SRAMs' lead on the registers moves by 0 to 0.1 ns between the clock
tree's estimate and the routed wires, from one tree to the next. On that
layout the chip SRAMs led by 0.42 ns at the slow corner, 0.02 ns beyond the
0.3 to 0.4 ns that the floorplan allows, and the top's tree now aims at 0.30
to 0.35 ns. On the final layout (commit 7270f84) the leads are 0.37 ns for
the chip SRAMs and 0.29 and 0.32 ns for the two snapshot pairs, the first
pair 0.01 ns short of the window. Sign-off times the SRAM reads and inputs
with these leads.

Sign-off of the routed top
--------------------------

The first whole sign-off run of the routed top (commit 2e7413f) passed timing,
electrical, power, IR, grid, routing, antenna, equivalence and crossings, and
failed two checks:

- LVS found the two mirrored partitions a partition's height too low in the
  GDS. The GDS merge placed every block by the reader's transform, which
  offsets a mirrored SRAM by its height but not a mirrored partition. The
  merge now places every block again from its DEF location and LEF outline
  (commit 2a90424).
- Gate-level simulation of the routed netlist failed from some random start
  states: the replay assertion in the partition fired at the first clock
  edge. The cell models take an asynchronous reset only on its falling edge,
  and where the top's reset synchronizer started low, the partitions' reset
  pin never fell before that edge. The testbench now pulls ``rst_n`` low at
  2 ns, and the assertion waits for a clock edge in reset (commit 68f504a,
  a simulation-only flag that synthesis does not see; both netlists are
  unchanged).

The project's own IR script found the memory test of the top's eight SRAMs
dropping 1.27% on VDD at the final stage, over the top's 1.2%. The worst
points lay in the east block, about 1 mm north of the south supply taps,
whose current climbs the TopMetal1 straps. Straps of 3.3 um in place of
2.2 um brought it to 1.13% (commit 2a90424). Straps of 4.4 um gave the same
drop at the clock-tree stage and cost Metal2 and Metal4 tracks under their
via stacks at the east column's entrance.

Flat timing across both levels (the own script, with each level's extracted
wires) then missed hold at four AXI outputs in shift mode by 0.012 ns. The
port budgets count from the mean clock arrival at the registers; flat, the
partitions' 27,624 flip-flops set that mean, and the buffer ahead of each
partition's clock pin had moved them 0.08 ns later than the top's own. Hold
repair that pads only misses (commit 020052f) had since cut the padding of
the partitions' outputs to a few cells, so the buffer was taken out.

The whole sign-off run on commit edfcb51 then passed 29 checks, DRC (1,116 s),
LVS, mutants (26 of 30, 19 of 20), coverage and gate-level simulation among
them, and failed slack alone::

    FAIL  slack        84 of 87 items passed, 254 s
            fail setup/func/slow_1p08V_125C: -0.22688 ns (at least 0), scan_in[2]
            to u_chip_gen.u_aes.round_key_q[93]$_DFFE_PP0P_/SCD; 1 of 7410
            endpoints miss, by 0.2269 ns in all

The scan input on the west edge feeds the first flop of its chain in the
AES, 3 mm away, and the functional modes give scan ports 40% of the period.
The router had this path at +0.045 ns: sign-off reads the slow corner with
12% more wire capacitance than the router's nominal extraction. The top's
repair at global route now keeps 0.3 ns in hand (commit 7270f84); on that
layout the router reads +0.118 ns and sign-off's slack check +0.130 ns.

Draws of the placer
-------------------

The TAP's copy of the memory test status (commit aef3008) added 18
flip-flops in the east block and nothing in the band, yet the 48-channel
top's global route, on the same floorplan and flow, came to 236 tracks over
on its first route and 259 after the repairs, against at most 50. The
released netlist, routed again on the same machine, gave 77 and 29. The
band's cut at x = 1,720 um rose from 551 to 607 nets
(``flow/cut_count.tcl`` on both placements), and the crowded edges lay in
the lowest 30 um of the band over part1's pins, where the partitions'
pipeline registers (``mid_chip_data`` and ``mid_cfg_wdata`` of part1 among
them) stood up to 700 um from the pins they drive. Placement with
``-routability_driven`` made the first route worse (587 tracks).

Four draws of the placer on the new netlist, each legalized and routed
globally at once, spread from 92 to 560 tracks. The top's global placement
now makes the draws of ``place_seeds`` and keeps the one with the fewest
(commit 22d81bc):

==================================  ==================  ==================
figure                              48 channels         32 channels
==================================  ==================  ==================
draws 1 / 2 / 3 / 4, tracks over    560 / 144 / 92 /    9 / 5 / 11 / 14
                                    232
draw kept                           3                   2
first route, tracks over            9                   16
after the repairs, tracks / edges   56 / 55             4
router markers at the final stage   0                   0
setup / hold, final stage (ns)      +0.221 / +0.096     +0.430 / +0.102
==================================  ==================  ==================

The repairs at global route add their buffers in the band, and at 48
channels they took the route from 9 tracks to 56 on 55 edges, every one
with free tracks by the router's count. Routed in full on a copy, that
layout had no router marker. The gate now takes more than 50 tracks on the
first route as a floorplan to mend, and lets the repaired route keep up to
100.

On its kept draw the 32-channel route kept one antenna violation on
``smp_l1_q[2]``: its pin on the notch's edge lies 245 um from its buffer,
below the keep-out under the notch, and the wire ran on TopMetal1 (1,921
against 200); the repair found no site for a diode beside that buffer. The
global-route stage now puts a diode beside each gate that a non-clock input
port of the top drives, as it does beside the partitions' pins, 1,102 diodes
in all at 48 channels and 1,094 at 32. The scan view generator had refused
a diode on ``tap_trst_n`` as a load in scan mode, and now passes diodes over
(commit 67dec6e).
