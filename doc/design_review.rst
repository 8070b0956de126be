Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second set of cases was
found later by reading the plan against the requirements. Each fault below has
its failing case, its severity, the fix now in the specification, and the test
or run that covers it, with its result where it has run. Runs are recorded
under runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One snapshot record per channel and two snapshot buffers. Snapshot B,
       captured before A is replayed, overwrites A's records, so A's passes
       start from B's phases and authentic signals fail.
     - high
     - Records leave on the dump stream, tagged by buffer, during the
       capture. Software writes each pass's start state into a
       double-buffered replay start register. A capture is refused while
       both buffers are held or records are pending.
     - Testbench run ``dr1``: two captures before any replay, then both
       replayed and checked against the model.
   * - DR-2
     - Two 512x64 SRAMs side by side make a partition at least 1,569 um wide,
       and a row of two is wider than the whole outline.
     - high
     - Code SRAMs rotated R90 and R270 on the partition's side edges, pins
       inward. The east block is the full-height column east of the rows.
     - The floorplan check script and the layout picture.
   * - DR-3
     - At ``LANES`` = 4 the plan's own estimate gives an L of about
       8.1 mm2 against 7.0 mm2.
     - high
     - The outline is derived from the first synthesis at 62% utilization.
       State widths, channel sharing and SRAM packing are tried first, and a
       remaining miss is listed with its figure.
     - First synthesis area, the floorplan check's L area, README targets.
   * - DR-4
     - The lanes cannot stall and the channels of one satellite reach their
       epochs together, so coinciding records are lost, and a replay result is
       overwritten after 8,192 cycles.
     - high
     - A dump holding register per channel (replacing the plan's 8-record
       queue, see R2-2), with a sticky overrun bit and a drop counter; a
       result holding register for the replay correlator and a start rule
       that waits for it (see R2-3).
     - Testbench runs ``dr4`` (16 coinciding epochs, then ``dump_ready`` low
       for over 1 ms) and ``workload`` (back-to-back passes).
   * - DR-5
     - ``LANES`` chosen by cell count alone picks 5 if a lane synthesizes
       small, and a partition then passes 9,000 flip-flops.
     - medium
     - ``LANES`` comes nearest 131,000 cells among the values that keep a
       partition within 8,700 scan flip-flops.
     - Synthesis flip-flop count per partition and the chain length check.
   * - DR-6
     - The SRAM forbids any access in the cycle before and after
       ``A_BIST_EN`` changes; a memory test started during tracking or a
       reset during a test breaks it, unseen by timing or the SRAM model.
     - medium
     - The SRAM wrappers change ``A_BIST_EN`` only through a handshake that
       holds both enables low a cycle on each side, clear it synchronously,
       and assert the rule.
     - The wrapper assertion in every simulation; testbench run ``dr6``.
   * - DR-7
     - An ``aclk`` gate held open by ``scan_mode`` runs the AXI logic at 8 ns
       in capture, and paths built for 16 ns are timed at 8.
     - medium
     - The gate's test enable is ``scan_en``, so ``aclk`` stays divided in
       capture.
     - Timing in the capture mode at both levels; the clock unit bench (R2-1).
   * - DR-8
     - The SRAM read budget left out the 5% derate (8.17 ns against 8 ns),
       and SRAM input hold at the slow corner exceeds a flip-flop's
       clock-to-output.
     - medium
     - Every SRAM output is registered in its wrapper at the SRAM's pins; the
       tree may clock the SRAMs 0.3 to 0.4 ns early.
     - Placed and routed timing of the SRAM read paths; the hold-buffer area
       script.
   * - DR-9
     - A test of all 16 SRAMs at once draws about 130 mW, a load that neither
       named IR load covers; one at a time takes 71,680 cycles.
     - medium
     - The memory test runs in two groups of eight by default; the IR script
       reports the memory test load.
     - Testbench run ``mbist`` (``mbist_cycles``); the IR script.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The plan gave the ``aclk`` gate two different test enables. Built with
       ``scan_mode``, the gate is open throughout capture and ``aclk`` pulses
       every 8 ns while timing assumes 16 ns, so production capture latches
       wrong values on good dies.
     - high
     - The specification names ``scan_en`` as the only test enable of the
       ``aclk`` gate.
     - Clock unit bench: in capture (``scan_mode`` 1, ``scan_en`` 0) ``aclk``
       rising edges are at least 16 ns apart, and in shift they follow
       ``clk``.
   * - R2-2
     - Twelve records from three coinciding satellites arrive within four
       cycles while at most two leave, so an 8-record queue drops records
       every millisecond even with ``dump_ready`` always high.
     - high
     - One dump holding register per channel; a record is dropped only when
       its channel's previous record has not left within a millisecond.
     - Testbench run ``dr4``.
   * - R2-3
     - With no idle cycle, pass N+1 reads its first sample before pass N's
       results exist, so a rule that waits for them makes back-to-back passes
       impossible, and dropping the rule lets a stalled stream lose a result.
     - high
     - A result holding register per partition. A pass starts when every
       holding register is empty; a finished result waits in the accumulators
       until its holding register is free.
     - Testbench runs ``workload`` (``replay_cycles`` at most 8,192) and a
       pass with ``dump_ready`` toggling.
   * - R2-4
     - The top's flip-flops alone take about 0.7 mm2, so the L is about
       8.9 mm2 at ``LANES`` = 4 and 7.7 mm2 at ``LANES`` = 3, over 7.0 mm2.
     - high
     - None in the sizing rule: ``LANES`` follows the planned cell count, as
       the plan requires, and the area is measured at the first synthesis.
       The miss, if it stands, is listed with its figure and what was tried.
     - First synthesis: ``LANES`` = 3 (125,375 cells). Placement: the L is
       8.33 mm2, listed as a miss; the record of the first placement gives
       the cause.

Later findings
--------------

These were found in the design's own runs and benches after the reviews. The
fixes changed the architecture in small ways; they have not been reviewed by
anyone outside the work.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The replay correlator could fetch a pass's first chip words only once
       the first sample named the chip half, so it processed each sample nine
       cycles after the partition's input register, against the five-cycle
       replay path that the recorded NCO states assume.
     - high
     - The top announces each pass 12 cycles before its first sample; the
       partition takes the start state and prefetches the chips then.
     - Top smoke bench: every sample of 65,536 is accumulated five cycles
       after its SRAM read; passes stay 8,192 cycles apart. Partition bench:
       11 passes equal to the model.
   * - L-2
     - Flat timing of both levels: the core reset's recovery from the top's
       synchronizer into the far partition's lane registers was 0.915 ns
       short.
     - medium
     - Each partition releases the reset once more through its own
       synchronizer, with a scan bypass.
     - Flat timing script; partition sign-off (recovery slack met).
   * - L-3
     - A TAP reset within one ``tck`` cycle after the Update-DR that starts a
       memory test cancelled the start.
     - medium
     - The start toggle and the mode have no reset. They moved on the edge
       that leaves Update-DR, and since the TAP follows IEEE 1149.1 they move
       on the falling edge in Update-DR, so a TAP reset after that edge
       keeps the start.
     - Testbench runs ``resets`` (TAP reset at five points after the update)
       and ``tap_pdl`` (three points after the falling edge); the TAP unit
       bench.
   * - L-4
     - A register behind a closed clock gate that powers up with its reset
       already low saw no reset edge in simulation, so runs from random start
       values kept channels tracking.
     - medium
     - The lane gates and the ``aclk`` gate open while the reset is asserted.
     - Testbench runs from random start values; the sign-off gate-level runs.
   * - L-5
     - The middle band of 143 um overflowed global routing between the
       partition rows by 13,379 tracks.
     - medium
     - The band starts at 250 um in the size derivation.
     - Global route of the top.

Review of a proposed change: records in the code memory
--------------------------------------------------------

To shrink the partition, keeping the dump and snapshot records in the code
memory's 256 free words (``LANES`` = 3) behind a staging buffer was proposed.
Before any RTL, a reviewer who had no part in the design was given the
requirements and the specification's sections on channel processing, dumps,
snapshots and the dump stream, and worked concrete cases through them. The
change was not adopted, so the specification and RTL keep their records in
registers, and the cases need no test of their own. The figures are in the
record of the area attempts (runs/area.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - id
     - failing case
     - severity
     - outcome
   * - RS-1
     - All 12 channels of a partition reach the epoch on a snapshot's marked
       sample, in all four partitions, with ``dump_ready`` high: 534 record
       bits a cycle for four cycles, of which the free words take at most six
       64-bit writes before the last sums are overwritten.
     - high
     - A staging buffer of at least 1,644 bits, against 2,172 record bits of
       today.
   * - RS-2
     - A memory test during tracking (bench run ``dr6``) destroys records held
       in the free words and blocks writes for at least 5,120 cycles, while
       L5 channels go on dumping.
     - high
     - The staging buffer must hold all 2,136 record bits, so the change saves
       nothing under the specification.
   * - RS-3
     - The stream takes a record before it is written to the memory.
     - medium
     - Would need a written flag a record.
   * - RS-4
     - A bus write to words 768 to 1,023 corrupts held records.
     - medium
     - Would need the words reserved in the interface.
   * - RS-5
     - At ``LANES`` = 4 and 5 no words are free.
     - medium
     - Two storage schemes in the RTL, one of them never built.
   * - RS-6
     - A snapshot record rebuilt from a later state is wrong when a rate is
       written after the marked sample (bench run ``conflicts``).
     - high
     - Would need such writes held off, a change of the interface.
   * - RS-7
     - Latches in place of the record registers are on no chain, so a stuck
       write enable cannot be tested.
     - high
     - Against full scan; not allowed.

Review of a resizing proposal
-----------------------------

After release 1.0, setting ``LANES`` by the placed cell count (about
117,700 placed cells at ``LANES`` = 2 against 155,465 at 3) was proposed.
A reviewer who had no part in it was given the requirements, the plan and
the released records, and worked cases through it. The proposal was
withdrawn: ``LANES`` stays 3, and a derivative at ``LANES`` = 2 is offered
only if its estimate fits the outline. The estimate did not fit, so the
derivative was not built (runs/derivative.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - ruling
     - covered by
   * - RZ-1
     - At ``LANES`` = 2 the bench runs ``workload`` and ``dr6`` place
       channels up to 10 and 8 and fail, while ``workload`` alone prints
       ``FIGURE replay_cycles``, gives the power activity and catches one
       of the top's 26 mutants.
     - high
     - Both runs are planned for 4 x ``LANES`` channels within the same
       twelve runs, and coverage and mutants are measured at both sizes.
     - Both runs place their channels by lane and slot; ``tb/run_lanes.sh``
       passes ``lanes``, ``workload`` and ``dr6`` at ``LANES`` = 2 to 5 in
       ``make check``. At ``LANES`` = 3 the sign-off command's function
       groups keep release 1.0's figures. On a copy at ``LANES`` = 2 the
       partition passes them, and the top misses its mutant bar with 25 of
       30 against 26 (Verification, Results), a miss of the
       derivative, which was not built.
   * - RZ-2
     - The rule L = 5.8 P holds only while the east column exceeds the top's
       content. At a partition of 1.15 mm2 the content sets the L at about
       6.85 to 6.9 mm2, and a partition 4% over its estimate reaches
       7.0 mm2.
     - medium
     - The derivative's outline is estimated from the measured partition,
       with the east column holding the top's content.
     - ``make LANES=2 estimate`` on the partition laid out to global route:
       0.522 mm2 of placed cells, 2% over the plan's partition, L 7.13 mm2
       (runs/derivative.rst).
   * - RZ-3
     - The narrower east column leaves too little of the strip where about
       770 band nets turn south (316 um routed), between the SRAM groups,
       and for the 191 south pins (222 um); a column at the routed width
       gives an L of about 7.04 mm2 and a box of 8.28 mm2.
     - high
     - The estimate keeps the routed strip and pin span as floors, or a
       repacked SRAM stack replaces them, before any layout.
     - ``flow/size.tcl`` holds the floors and reports the strip, pin span
       and room between the SRAM groups; the estimate with them is 7.13 mm2
       and 8,390,148 um2, no repacked stack replaced them, and the
       derivative was not built. The floorplan check judges a built outline.
   * - RZ-4
     - Two lanes come near 131,000 placed cells only because a lane is
       about 1.7 times its estimate, so the change gives up 16 channels to
       meet an estimate and the outline, which the plan forbids.
     - high
     - Upheld. ``LANES`` stays 3 as counted at the first synthesis; the
       planned size is corrected to the measured one.
     - ``rtl/trk_part.sv`` keeps ``LANES`` = 3, and ``make signoff`` of
       release 1.1 rebuilt the released layouts byte for byte
       (runs/release.rst).
   * - RZ-5
     - The adoption test, "nearer 131,000 than 155,465", accepts any total
       under 143,232 and names no stage for the count.
     - medium
     - Withdrawn with the proposal. Counts name their stage.
     - The derivative's record counts cells at synthesis, placement and
       global route, each named, with fill cells left out.

Review of the band's merge trees
--------------------------------

Turning the record stream and the register read return into merge trees in
the middle band, and building the 32-channel configuration within the L on
the narrower band, was reviewed as a plan before the work. The review gave
three cases.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BT-1
     - A snapshot record that waits untagged in a merge stage while
       ``dump_ready`` is low for 1 ms lets records-pending clear, a new
       capture take the other buffer, and the stalled record leave with the
       new buffer bit.
     - high
     - The partition field and the buffer bit are set when a record enters
       its partition's band register, and every stage that holds the first
       beat of a snapshot record keeps the capture's records pending
       (Specification, Dump stream).
     - ``workload`` stops the stream with the last two snapshot records in
       the merge stages and checks the refused capture and every record's
       buffer bit, at ``LANES`` = 2 to 5 (``tb/run_lanes.sh``); a tree that
       tags at its last stage fails it (``tests/cases/tag_at_last_stage.patch``,
       in ``tb/run_lanes.sh`` and as a sign-off fault of the top).
   * - BT-2
     - With the last stage at the band's mouth the widest cut carries about
       572 nets, not 470, since the west stream runs beside the east
       partitions' own, which needs about 185 um of band.
     - medium
     - The second stage merges the west stream with ``u_part1`` and
       ``u_part3`` beside the east partitions' pins. The band is sized from
       the widest cut counted on the placed top at 0.32 um a net.
     - ``make cuts`` counted 618 nets across the band of the 32-channel
       top and 541 at ``LANES`` = 3, widest between the east partitions;
       bands of 200 and 180 um. The 32-channel global route had 1 track
       over (runs/band_trees.rst).
   * - BT-3
     - ``flow/size.tcl`` derives the partition's height from the band, so a
       narrower band would move the released partition (1,111.8 x
       1,314.1 um at 160 um).
     - medium
     - The partition of ``LANES`` = 3 keeps its outline (``make sizes``
       pins it), and the L's aspect follows.
     - The partition of ``LANES`` = 3 rebuilt byte for byte (DEF 53faf2a2,
       GDS 46fdca14) on the new flow; its L is 8.20 mm2 at an aspect of
       1.223.

Review of revision B: the sample framing monitor
------------------------------------------------

Revision B adds the sample framing monitor and changes ``ID``. A reviewer
who had no part in it was given only the specification's section on the
monitor, the register rows and the RTL change, and worked through it, cycle
by cycle, reset release with ``smp_valid`` running, the first sample, a
double sample, gaps of one to three missing samples, late and early
samples, an error in the cycle of a write of 1, the ``irq`` path, scan
capture, a memory test while samples run and a reset in mid-frame. The
reviewer also compared revision B with revision A on the same random inputs
(three seeds, about 56,000 cycles each, with two memory tests and a reset)
and found no difference but ``ID`` and bit 6. No case showed wrong function,
and every fault was in the specification, which now has the fixes. The
writer of revision B's bench, who worked from the specification alone,
reported the last row.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1
     - A double sample at 5 with the write of 1 to bit 6 handshaken at 7:
       the error is found in the cycle that ends at 7, yet the write, which
       takes effect at 9, clears the bit, against "an error found in the
       cycle of that write leaves it set".
     - medium
     - Register accesses gives the edge at which a top register write takes
       effect (the second ``clk`` edge after the ``aclk`` edge of its
       handshake) and which bits survive a write of 1.
     - ``framing``: an error at the edge of the write (bit 6 stays set) and
       a write one cycle after the set (cleared), from both ``aclk``
       phases. Fault ``clear_wins`` fails the bench.
   * - RB-2
     - Revision B adds six flip-flops to the top chains, not four: bit 6 of
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` are new too, so revision A's chain
       lengths and patterns do not fit.
     - medium
     - The specification states the six and where the ECO puts them. Each
       revision has its own chain file and STIL.
     - The chain check, scan shift and capture on revision B's layout
       (runs/revision_b.rst).
   * - RB-3
     - A driver written for revision A enables every interrupt
       (0xFFFFFFFF) and clears only bits 5:0. On a misframed stream ``irq``
       rises and stays high.
     - medium
     - Reserved bits must be written as zero (interface, Top registers).
     - Not tested: a rule for software.
   * - RB-4
     - ``smp_valid`` high at 4, 5 and 6 gives two errors, at 5 and 8, and a
       stream of the wrong period one every one or two samples, against "a
       fault of the stream is reported once".
     - low
     - An isolated fault is reported once, and the table has the burst of
       three.
     - ``framing``: back-to-back faults give two errors.
   * - RB-5
     - The delay from bit 6 to ``irq`` is not given (two or three ``clk``
       edges).
     - low
     - Register accesses gives it, for every bit.
     - ``framing`` compares ``irq`` with the model in every cycle.
   * - RB-6
     - The TAP's ``IDCODE`` is the same in both revisions, which the
       specification did not say.
     - low
     - Said.
     - ``tap_pdl`` reads ``IDCODE``.
   * - RB-7
     - The edge at which the first sample after a reset is taken is not
       given.
     - low
     - None: the pin register takes samples once the core reset is
       released (Resets), and the bench takes the third ``clk`` edge after
       ``rst_n`` rises, as ``aclk_phase`` shows.
     - ``framing``: reset released while ``smp_valid`` runs.

Review of revision C: spectral inversion per band
-------------------------------------------------

Revision C adds ``SMP_CFG`` and the conjugation of the Q samples behind the
pin register. A reviewer who had no part in it was given only the
specification and the interface description with the RTL change, and worked
through writes whose effect edge falls one cycle before, in and one cycle
after the cycle of a sample, writes during a capture, during a replay pass
and between them, a reset in mid-capture, accesses to 0x018 on revisions B
and C with full and partial strobes and with ones in the reserved bits,
``ID`` and the interrupts, scan capture and a memory test with ``SMP_CFG``
set, and the arithmetic of all sixteen codes through the requantizer. The
reviewer simulated the top's RTL without the partitions on four phases of the
sample stream and found no wrong function: every fault was in the
specification, which now has the fixes. Revision A's answer at 0x018 was not
in the material and was left unchecked by the reviewer. The writer of
revision C's bench, who worked from the specification alone, reported RC-5
to RC-7.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - The chain lengths of Configurations (771 and 772 at the top) count no
       spare, while the revision sections say that the spares are links of
       the chains in every revision, so revision B's "771 to 778" does not
       fit either.
     - medium
     - Configurations gives each level's chain lengths with the spares, the
       same for every revision.
     - ``check-chains-final`` on each revision's layout.
   * - RC-2
     - Configurations speaks of two revisions and gives no cell or
       flip-flop count for revision C.
     - low
     - Three revisions, with revision C's counts.
     - The sign-off command's ``size`` figures.
   * - RC-3
     - The revision C paragraph does not say that the ECO record names the
       spares that hold ``SMP_CFG``, nor that they must be spares of
       ``clk``'s tree with the core reset.
     - low
     - Said, with the floorplan document's Spare cells section for the
       spares themselves.
     - The floorplan check with each ECO record; ``equiv`` on the layout.
   * - RC-4
     - In scan capture the two bits keep or take their functional next
       state, so a loaded 1 conjugates the Q buses that the band registers
       and the snapshot write capture, where revision B's spares load 0.
       Revision B's patterns do not carry over.
     - low
     - Said in the scan paragraph: each revision's test views come from its
       own netlist and chain file.
     - The capture check on revision C's layout and STIL.
   * - RC-5
     - The framing monitor is named among the consumers of the corrected
       sample, but it watches ``smp_valid`` alone.
     - low
     - Taken out of the list, and said.
     - ``check-tracking``: revision C equals revision A.
   * - RC-6
     - The write edge is taken from "the AXI address and data handshake",
       ambiguous where the two handshakes differ; a write to 0x018 with a
       partial strobe, and one with ones in bits 31:2, are not given.
     - low
     - Register accesses says that the slave takes both at one edge; a
       partial strobe answers ``SLVERR`` at 0x018 as elsewhere; ones in bits
       31:2 leave bits 1:0 alone to take effect.
     - ``inversion``: partial strobes, ones in bits 31:2.
   * - RC-7
     - "Holds the band uncorrected before it and corrected after it" gives
       only a write that sets a bit.
     - low
     - "In one form before it and in the other after it".
     - ``inversion``: writes during the capture in both directions.
   * - RC-8
     - ``trk_smp_in``'s sample outputs mix ``smp_l1_i`` with
       ``sample_l1_q``.
     - low
     - None: the Q pin registers keep their names for the ECO, which pairs
       registers by name, and the port was renamed instead; the other ports
       stay as revision B has them.
     - ``lint``.
