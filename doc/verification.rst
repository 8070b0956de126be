Verification
============

The top-level testbench ``trk_tb`` drives one ``trk_top`` (instance ``dut``)
through its ports and checks every record of the dump stream against
the reference model of the tracking correlator array (package
``trk_model_pkg``). It is plain SystemVerilog with classes and queues, runs
in Verilator 5.046 (``--binary --timing``) and in the team's event
simulator, and has no DPI, no file output and no parameter override. Each
run is chosen by ``+test=NAME`` and ``+seed=N``, reads the clock period from
``+period_ns=N`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and an
``$error``.

Stimulus
--------

``clk`` runs at the period given, and ``tap_tck`` at 50 ns with a 7.3 ns
offset, so that no edge of one clock meets an edge of the other. One sample of
both bands is driven in every fourth ``clk`` cycle, with random codes, or with
a constant code where saturation is wanted. The sample pins carry random
values in the other three cycles, since a sample is taken only with
``smp_valid``. ``scan_en`` and ``scan_in`` stay at 0, and so does
``scan_mode`` except in the ``scan`` run, which holds it at 1 from the start.

Every sample driven is kept with its number. ``rst_n`` is always released in
the cycle after a sample, so the next sample is the first that ``SMP_COUNT``
counts and has ``SMP_COUNT`` value 0. The bench numbers a sample by the count
of samples taken before it, which is how it reads ``SNAP_TIME``.

The AXI4-Lite master drives and samples at the falling edge of ``clk`` and
decides each handshake at the ``aclk`` edge that ``aclk_phase`` announces.
One process carries out every transfer from a queue, with optional random
valid and ready delays. A transfer in flight when ``rst_n`` falls is
abandoned. The TAP master changes ``tap_tms`` and ``tap_tdi`` on the falling
edge of ``tap_tck`` and samples ``tap_tdo`` on the rising edge. In the ``scan``
run it does the same on ``clk``, which then clocks the TAP.

``dump_ready`` is held high, held low, or drawn at random each cycle.

Memory faults
-------------

Each SRAM is simulated by a model of its own (``tb/sram_512x64_model.sv``,
``tb/sram_256x32_model.sv``): the kit's behavioural core, with one read data
bit that the bench can hold stuck through a variable of its package
(``sram_fault``). Bit 37 of ``A_DOUT`` is held at 0 in every 512x64 macro, or
bit 20 at 1 in every 256x32 macro. Sign-off names these files as the
macros' models, so the same fault reaches the macros in the RTL and in the
netlists without the bench naming anything inside ``dut``. The fault is held
only while a memory test runs, because functional reads would see it too. A
fault in one SRAM alone would need an instance path, so each fault covers all
SRAMs of one size.

Array size
----------

Every run reads ``CAPS`` right after its first reset and takes ``LANES`` from
bits 3:0. The channel loops, the channel models, the record tables, the
channel addresses and every expectation that depends on the size then use
4 x ``LANES`` channels a partition. ``CAPS`` must show 4 partitions and
16 x ``LANES`` channels with its reserved bits zero, and ``LANES`` must be 2
to 5. Any other value ends the run with ``BENCH FAIL``. Channels 16 and up
have no code memory, so the bench gives them no code and plans them on L5
only. ``workload`` and ``dr6`` place their channels by lane and slot
(Runs), so that their plans keep their purpose at every size. Both track E1
on an even and an odd channel, whose codes the design keeps in different
code SRAMs (Open points).

The ``lanes`` run is a short directed test for any size: tracking with an
epoch in each lane, a snapshot record from every channel, and a replay pass.
``tb/run_lanes.sh`` builds the bench at ``LANES`` = 2, 3, 4 and 5 (from
copies of the partition's RTL with the parameter's default changed, since
the top places the partitions without an override) and makes ``lanes``,
``workload`` and ``dr6`` at each, with seed 1 or the seed given. It also
builds a copy of the RTL with ``tests/cases/tag_at_last_stage.patch`` applied,
a merge tree that tags the buffer bit at its last stage and lets only the
band registers keep a capture's records pending, and passes only if
``workload`` fails on it with an error of its held-records case as the first
error. It prints a line a run and fails when a build or a run fails.
``+lanes=N`` fails the run if ``CAPS`` gives another size.

Since the size comes from the design, the ``axi`` run checks it against the
map: partition ``CAPS`` must give the same size, and the offset of the first
channel past the last one (0x180 at ``LANES`` = 3) must answer ``SLVERR``.

Checks
------

Tracking and snapshot records
   Each channel has a history in the model, stepped sample by sample. The
   specification does not say in which sample a register write reaches a
   channel, so a write that changes how a running or starting channel evolves
   (enable, disable, rates) is given a window, from three samples before the
   write starts to four samples after its response. Every placement in the
   window is kept as a separate history until the channel's next record
   matches only one. Writes that cannot change the evolution (set-up of a
   disabled channel, ignored state writes, the overrun clear) are applied at
   once. The room left at both ends of the windows is printed at the end of
   each run.

Holding registers
   A tracking record may leave its holding register at its epoch or after
   any later epoch of its channel that found the register full. The bench
   keeps a history for each departure point that the record's overrun bit
   allows, and drops the histories that would have produced a record that
   never arrived. ``DROPS`` is then checked against the range of the
   remaining histories.

Snapshot mark
   The first sample of a capture is found from the first snapshot record of a
   moving channel. ``SNAP_TIME`` must name the same sample. When no record can
   arrive (the stream is stopped), the mark is taken from ``SNAP_TIME`` and
   must lie within the capture command.

Replay results
   At each pass command the bench computes, for each partition, the result
   of the staged start state over the requantized samples of the buffer (from
   its mark and the threshold at the capture) and over the chip half, whose
   words it predicts from ``KEY``, ``NONCE`` and ``CTR`` for each chip
   command. Results must arrive in order for each partition.

Stream and bus rules
   A beat must not change or be withdrawn while ``dump_ready`` is low, the
   first beat of a record has ``dump_last`` low and the second high, and
   reserved record bits are zero. AXI responses must not change before they
   are taken, and no response may arrive without a transfer.

Reset
   While ``rst_n`` is low, and for the two cycles of the reset synchronizer
   after its release, the AXI ready and valid outputs, ``dump_valid`` and
   ``irq`` must be low. They are sampled a quarter period after the falling
   edge of ``clk``, because ``rst_n`` acts without a clock. In scan mode the
   synchronizer is bypassed and only the time in reset is checked.

Reset release
   ``aclk_phase`` is a flip-flop of the core, so after every release of
   ``rst_n`` it must be low after the first and second rising edges of
   ``clk`` and high after the third. In scan mode it must be high after the
   first. In the same way the TAP must stay in Test-Logic-Reset over the
   first two rising edges of ``tap_tck`` after ``tap_trst_n`` is released.

Memory test status
   A test run with a memory fault must end with done set, passed clear and
   exactly the fail bits of the SRAMs of that size which the mode tests.

Code window
   An enabled E1 channel with a code rate of 0 stays on its chip index, and
   once the refresh has run its ``CHIP`` register must hold its own chips
   ``c[n-1]`` to ``c[n+2]``, also where ``c[n+2]`` was written wrong.

End of a run
   At the end the bench counts what each channel's model still owes (at
   most one tracking and one snapshot record) and what each partition owes
   in replay results, and waits for exactly those. The wait is
   8 x 4 x (2 x channels + 1) + 64 cycles (864 at ``LANES`` = 3): everything
   the design can hold at once, at a quarter of the stream's rate, and the
   trip from a holding register to the port, which took 12 to 20 cycles in
   the runs. It is waited out in full so that a late extra record shows, and
   runs on to two passes after the last pass command while a replay result is
   owed. A missing record, an extra one, or one out of order for its channel
   and kind fails the run.

Runs
----

Each run lists what it drives and checks. The sections named are those of
the specification, or of the interface description where marked.

==========  ==============================================================  ========================================
run         content                                                         sections
==========  ==============================================================  ========================================
workload    every channel tracking from near an epoch, E1 on channel 0 and  Channel processing, Snapshots, Chip
            on slot 1 of the last lane with code memory (5 at               regeneration, Replay passes, Dump
            ``LANES`` = 2, 9 at 3, 13 at 4 and 5), so that both code SRAMs  stream, interface Dump records and
            are read, and the rest on L5, the E1 channels loaded and        Requests that meet
            started while a capture runs, code memory reads against lane
            reads, chip commands for both halves of every partition, two
            passes of one buffer back to back while chips are made and
            read and a second capture runs, and ``FIGURE replay_cycles``
            from ``RPL_INTERVAL``. Slots 2 and 3 of lane 0 and slot 2 of
            every other lane (2, 3, 6 and 10 at ``LANES`` = 3) start in
            the second pass, and a third pass follows it back to back. The
            stream stops from 800 samples into the second pass until after
            the third ends, so that the second pass's results wait beside
            tracking records of every lane, those of lane 0 having reached
            the stream first, and the third pass ends with the holding
            registers still full. The run fails unless every partition
            then holds its result, has passed a late record of lane 0 to
            the stream and holds one of every other lane. The third pass
            starts with ``p0`` a multiple of 32 and a chip advance at its
            first sample, so that the chip words move on at once. A
            record leaves its holding register as its first beat enters
            the partition's output register, so at most three records of
            partition 0 or 2, two of 1 or 3 and seven in all may have left
            into the stopped stream (Dump stream). At the end every
            channel is disabled, both buffers released and a capture made,
            and the stream stops once all but the last two snapshot
            records have arrived, whose first beats then wait in the merge
            stages (partitions 0 and 2 drain last). A capture command must
            be refused (``REFUSED``, records pending, ``SNAP_TIME1``
            unchanged, no capture), every record must then arrive once
            with buffer 0 and its own partition field, and a capture after
            them must be taken into buffer 1 with all its records tagged
            so.
            The run fails if no record was in flight at the command
mbist       IDCODE after reset, instruction capture ``0001``, BYPASS for    Memory test, interface TAP
            an unlisted instruction and for ``1111``, ``MBIST_STAT``
            before a test, a mode 0 test and its length, ``tap_tdo`` low
            outside the shift states, and ``FIGURE mbist_cycles``, then
            scans through Pause-IR and Pause-DR, an IR scan with no shift
            (which selects the captured IDCODE), IDCODE again after five
            clocks with ``tap_tms`` high from BYPASS, a mode 3 test with
            the 512x64 fault (fail bits 0 to 11) and a mode 2 test with
            the 256x32 fault (fail bits 12 to 15)
resets      ``tap_trst_n`` alone in Shift-DR while channels track, both     Resets, Memory test, interface TAP
            resets together, register reset values, ``rst_n`` in each
            cycle of a partition write and of a partition read followed by
            an access at the release, ``tap_trst_n`` at five points after
            the Update-DR that starts a test (modes 3, 2 and 1),
            ``tap_tms`` low on the two ``tck`` edges after the release of
            ``tap_trst_n``, which the synchronizer keeps in
            Test-Logic-Reset, then ``rst_n`` while the records of a
            capture fill a stopped
            stream, with ``STATUS`` before it and the reset values after
            it, and tracking in every lane and a capture from the release
dr1         two captures before either is replayed (the second with         Snapshots, Replay passes, Chip
            another threshold), a pass of each buffer and band from the     regeneration, Resets, interface Requests
            buffer's own snapshot records, the stream stopped across both   that meet and Top registers
            pass ends, refused captures (running, records pending, both
            held), refused passes (buffer not held, being captured, second
            queued), refused releases (active and queued pass), refused
            chip commands (running, no blocks, half of the active and of
            the queued pass), a pass queued before its start state is
            loaded, capture into the lowest free buffer, then ``rst_n``
            alone for exactly 8 cycles while a capture, a pass, a chip
            command, bus reads and a randomly stalling stream run, with a
            write in the cycle the reset ends
dr4         the epochs of every channel of one partition in one sample      Dump holding registers, interface Dump
            (the enable lags measured on partition 2, whose accesses take   records and Partition registers
            as long as those of partition 0) with the stream running and
            no record lost, then the stream
            stopped for 126,000 cycles behind the records of a capture,
            with channel ``STATUS``, ``DROPS``, the overrun bit of each
            record, ``STATUS`` bit 8, the overrun interrupt and its
            clearing
dr6         a memory test started through the TAP while every channel       Memory test, Resets, Channel processing
            tracks and the stream stalls at random, with L5 records
            checked through it (the last lane and the channel before it,
            channels 4 x ``LANES`` - 5 and up, have their first epoch in
            the test, but for the two that saturate, and E1 runs before it
            on channel 0 and on channel 4 x ``LANES`` - 7, one in each
            code SRAM), constant samples that drive two L5 channels to
            both limits of their accumulators, and slots 2 and 3 of lane 1
            of partitions 0 and 1 to the upper and the lower limit, with
            codes whose early, prompt and late sums all reach it and a
            check that exactly those three sums do, ``rst_n`` in a second
            test, then code memory, chip memory and tracking again (E1 on
            channel 4 x ``LANES`` - 5 and L5 on the next), and the code
            window of every channel with code memory in four rounds at one
            chip index, where ``c[n+2]`` of round ``k`` is bit ``k`` of
            the channel number, so that a refresh that reaches another
            channel shows in some round
axi         reset value, write mask and read-back of every register of the  interface AXI4-Lite, Top registers and
            map (reset values of every channel, masks of every channel      Partition registers
            of partition 0 and of one channel in each other partition),
            read-only and write-only behaviour, ``CAPS`` against the map,
            code memory access with address wrap, ``SLVERR`` for 39
            unmapped addresses (the first past the last channel among
            them) and for partial strobes, the ``irq`` output, a write and
            a read presented together, 200 transfers back to back with
            random delays, and on every channel set as disabled L5 a
            ``CHIP`` write that must leave ``LFSR`` unchanged and an
            ``LFSR`` write that must leave ``CHIP`` unchanged
conflicts   reads of a running channel, ignored state writes to running     interface Requests that meet
            channels, eight more ``LFSR`` writes to channel 1 of each
            partition in both ``aclk`` cycles of a sample with ``LFSR``
            read back after them, ``LFSR`` writes to every running channel
            of lane 0 (E1 in slots 0 and 2, L5 in 1 and 3) at eight even
            offsets of the 16-cycle refresh, each read back through
            ``CHIP`` or ``LFSR``, rate changes of running channels placed
            by the snapshot records, code memory reads against lane reads,
            a capture refused while one runs
scan        ``scan_mode`` at 1 with ``scan_en`` at 0: ``aclk_phase`` after  Resets, Clocks, Scan, interface TAP
            each release of ``rst_n``, ``ID``, IDCODE and BYPASS with the
            TAP on ``clk``, tracking in every lane, ``rst_n`` in the
            middle of it with BYPASS selected, the reset values and
            IDCODE after it, and tracking again
tap_pdl     the memory test as the TAP vectors retargeted from the PDL      Memory test, interface TAP and Memory
            (``tests/cases/mbist_pdl.vec``, checked against the PDL by      test through the TAP
            ``tb/run_bench.sh``): IDCODE, two groups, then all 16 at once,
            each polled until done and its result compared bit for bit;
            the same with a stuck bit in the chip SRAM of partition 2,
            whose result must name fail bit 14 alone; ``tap_trst_n`` at
            three points after the falling edge of ``tck`` in the
            Update-DR that starts a test, each of which must find the
            test started; an instruction update, in effect at the next
            capture, and IDCODE after a reset late in Update-IR. Its parts
            also run alone as ``mbist_pdl``, ``mbist_pdl_fault``,
            ``tap_update_dr`` and ``tap_update_ir``
lanes       at the size that the build gives (``+lanes=N`` checks it):      Channel processing, Snapshots, Replay
            tracking with an epoch in every lane, a snapshot record from    passes, Sizing
            every channel and a replay pass. ``tb/run_lanes.sh`` makes it
            at ``LANES`` = 2 to 5, outside the sign-off command's runs,
            together with ``workload`` and ``dr6``
==========  ==============================================================  ========================================

Running
-------

``tb/run_bench.sh [seed] [run ...]`` builds the bench with Verilator into
``build/bench/verilator`` and runs each run with ``+period_ns=8``, printing
one line a run and a closing ``N passed, M failed`` line. The file list
``tb/trk_tb.f`` names the model and the bench. The kit's SRAM and cell models
come from the simulation file list of the SRAM wrappers. With
``RANDOM_START=N`` set, the script builds the bench so that every variable of
the design starts from random values drawn with seed N, as in the gate-level
runs. The event simulator takes the same file lists in one list: the kit
models, the RTL in the order of the design description and ``tb/trk_tb.f``.

Results
-------

The runs below were made with the command lines of ``tb/run_bench.sh``
(Verilator 5.046, ``+period_ns=8``) and with the event simulator (4 threads,
the same file lists), on the RTL built with ``LANES`` = 3, in which ``CAPS``
reads ``0x00043003`` and partition ``CAPS`` ``0x0C03``. Every run passed with
no error in each of these: Verilator with seeds 1 and 2, Verilator from a
random start state (``RANDOM_START=1`` and ``RANDOM_START=7``, seed 1), and
the event simulator with seeds 1 and 2. The times are wall-clock seconds on a
shared machine that was busy throughout. The random start and simulator runs
shared their four cores with a mutant run of the sign-off command, and
repeats of one run on the same build differed by up to 40%.

==========  ========  =========  ============  ==========  ==========
run         cycles    Verilator  random start  simulator   simulator
            (seed 1)  seed 1     seed 1        seed 1      seed 2
==========  ========  =========  ============  ==========  ==========
workload    62,068    6.0        7.0           14.1        10.2
mbist       23,825    2.4        1.7           2.5         2.5
resets      31,414    3.7        3.2           3.0         3.4
dr1         92,360    8.1        9.6           8.8         15.2
dr4         135,892   11.1       22.8          8.0         10.2
dr6         50,688    4.7        9.3           8.2         8.5
axi         23,012    3.0        2.6           2.4         2.6
conflicts   5,330     0.7        0.6           1.0         1.4
scan        4,468     0.4        0.4           0.8         0.8
all         429,057   40.2       57.3          48.9        54.9
==========  ========  =========  ============  ==========  ==========

``FIGURE replay_cycles`` was 8,192 and ``FIGURE mbist_cycles`` 11,609 in
every run that prints them. In ``dr4`` the epochs of all 12 channels of
partition 0 fell in one sample with no drop, and partition 0 dropped 2
records in the stall. In ``workload`` all four results of the second pass
and 11 of the 16 records of the late channels were still waiting when the
stream had been stopped for 40 cycles after that pass.

The sign-off command's bench check passed with the eleven entries of the
design description, and its simulations took 19.3 s together
(``rtl_simulation_s``, in the mutant run below), against the 40 s that the
description allows. The same runs take longer in a build made with
``tb/run_bench.sh`` (40.2 s above for the nine runs with seed 1). Part of
that comes from the ``scan`` run: once a run drives ``scan_mode``, Verilator
no longer treats it as a constant, and in repeated runs of ``workload`` and
``dr6`` on builds with and without the ``scan`` run the former took about 10
to 20% longer.

The sign-off command's gate-level check passed all eleven runs, the memory
faults and the ``scan`` run among them, on the synthesized and the routed
netlists of the top (commit edfcb51).

Before the bench took its size from ``CAPS``, it took 16 channels a
partition. On the same RTL
(Verilator, seed 1) it failed as below. Every error came from that size: the
accesses and records of channels 12 to 15, which the specification (Sizing)
does not build, and the ``CAPS`` values of four lanes.

==========  =============  ============
run         errors before  errors after
==========  =============  ============
workload    160            0
mbist       0              0
resets      4              0
dr1         3              0
dr4         105            0
dr6         128            0
axi         336            0
conflicts   16             0
==========  =============  ============

The design faults that earlier runs found no longer show at the ports. The
memory test started by an Update-DR now runs through a ``tap_trst_n`` pulse
4 ns and 12 ns after the rising edge that leaves Update-DR (``resets``), and,
since the TAP updates on the falling edge, through pulses after that edge
(``tap_pdl``).
``CHIP`` reads 0 after reset in the event simulator (``axi``). The runs from
a random start state pass, so every channel register is reset by an 8-cycle
``rst_n``. In ``resets`` the pulses 34 ns and 46 ns into Update-DR stopped
the start in every run while the TAP updated on the rising edge that leaves
Update-DR; since it updates on the falling edge in Update-DR, 25 ns in, these
tests run.

The bench was also built against a copy of the RTL with the partition's
``LANES`` parameter set to 4 (outside the repository). There ``CAPS`` read
``0x00044004``, and all eight runs passed with seed 1 in Verilator, in
40.4 s together. At four lanes the runs therefore need about 40 s.

With the plans of ``workload`` and ``dr6`` taken from ``LANES``,
``tb/run_lanes.sh`` (seed 1) passed its twelve runs with no error. The table
gives the cycles of each run and the late records of ``workload`` still in
their holding registers after the second pass. It took about 2 minutes on six
cores, 111 s of builds and 33 s of runs.

=====  ======  ========  ======  ============
LANES  lanes   workload  dr6     late records
=====  ======  ========  ======  ============
2      47,280  60,836    43,996  7 of 12
3      51,984  62,532    52,016  11 of 16
4      52,764  64,384    60,042  15 of 20
5      53,536  66,204    63,122  19 of 24
=====  ======  ========  ======  ============

At every size all four results of the second pass were held, lane 0 of
partition 0 had passed both of its late records to the stream and that of
each other partition one, and every other lane still held its own. At
``LANES`` = 3 both runs make the same bus transfers with the same random
numbers as before, so their records and cycles did not change, and
``workload`` has 16 more checks, those of the stopped stream. The first
table's 62,068 and 50,688 cycles for these runs came from an earlier bench.
In ``dr6`` at ``LANES`` = 2 and 5, read from a copy of the bench that printed
the arrival of every record, the first records of 18 of the 20 late channels
arrived during the memory test. Those of the two saturating channels followed
it, since the chip before their epoch lasts 3,400 samples.

The sign-off command's function groups (lock, design description, bench,
coverage and mutants) passed at both levels on this bench at ``LANES`` = 3,
with the figures of release 1.0:

=========  =======  ========  ============  ================  ============
level      lines    branches  mutants, all  mutants, control  bench cycles
=========  =======  ========  ============  ================  ============
partition  99.73%   99.08%    28 of 30      19 of 20          62,532
top        99.875%  99.566%   26 of 30      19 of 20          62,532
=========  =======  ========  ============  ================  ============

``FIGURE replay_cycles`` was 8,192. Both levels drew the same mutants as in
the release runs, none changed its verdict, and the mutant that only
``workload`` catches at the top, the result taken with lane records in
partition 3, was caught.

Before the merge trees, the same groups were run on a copy of the project
with the partition's ``LANES`` default at 2 (bench cycles 60,836). The partition passed with
99.73% of lines, 99.08% of branches and 28 of 30 and 19 of 20 mutants. The
top passed coverage with 99.875% and 99.566% but failed its mutant check
with 25 of 30 against the bar of 26 (19 of 20 in the control draw). Three of
its five survivors are those of ``quiet_count``, ``mid_dump_full`` and
``wipe_i`` in the table below. The other two were open then (Merge trees in
the band, below): bit 1 of a constant
of the accumulator limit in lane 1 of partition 0, the release run's fourth
survivor at ``LANES`` = 3 as well, and the ``LFSR`` write condition of lane 0
of partition 1 held true, which the ``LFSR`` writes of ``conflicts`` to
channel 1 did not reveal.

The sizing checks were seen to fail on bad input. With bit 8 of the ``CAPS``
value flipped in a copy of the bench, ``mbist`` ended at once with
``CAPS reads 00043103, which gives no size of 3 to 5 lanes and 4
partitions``. With the value forced to three lanes against the four-lane
copy, ``axi`` failed 18 times, on top ``CAPS``, on partition ``CAPS`` and on
offset 0x180 of every partition, which answered ``OKAY``.

The sign-off command's checks of the lock, the design description and the
bench passed with the ten bench entries ``+test=NAME +seed=1`` for the eight
runs and ``+test=axi +seed=2`` and ``+test=conflicts +seed=2``, given in a
copy of the design description. The bench check took 36 s with the build,
and its simulations 19.6 s.

Each comparison of the bench was seen to fail once on a bad expectation, by
runs against copies of the model with one error each: an early tap on the
prompt replica (tracking records), a code phase one step off (snapshot
records), a replay start one chip late (replay results), a counter that does
not advance (chip words) and a drop without its overrun bit (channel
``STATUS`` and the overrun bit of a record). A code load made too short was
caught by the check that every code word visited was written. These runs
were made with the bench at 16 channels a partition and have not been
repeated since.

Merge trees in the band
~~~~~~~~~~~~~~~~~~~~~~~

On the RTL with the merge trees (commit d12926d), ``tb/run_bench.sh``
(seed 1) passed its twelve runs, and the sign-off entries of seed 2 and
``tap_pdl`` passed as well:

==========  ========  ==========  ========
run         cycles    run         cycles
==========  ========  ==========  ========
workload    107,258   axi         32,136
mbist       24,295    conflicts   13,174
resets      42,444    scan        5,169
dr1         93,261    mbist_pdl   18,151
dr4         137,382   tap_pdl     53,132
dr6         54,470    (seed 2)    axi 32,002, conflicts 13,302
==========  ========  ==========  ========

``tb/run_lanes.sh`` passed 13 of 13. ``workload`` took 104,662, 107,258,
110,010 and 112,730 cycles at ``LANES`` = 2 to 5, with 7 of 12, 11 of 16,
14 of 20 and 19 of 24 late records still waiting, two snapshot records in
flight at the refused capture at every size, and ``FIGURE replay_cycles``
8,192. On the tree that tags at its last stage the same run failed first
with ``held records: STATUS with records in flight (0008) reads 00000004,
expected 00000014``, then on the capture that was not refused and on 49
records that carried buffer 1, not 0 (``BENCH FAIL: 249 errors``). Every new
check was seen to fail once on a bad input: that tree, a stream stopped after
all records had arrived (none in flight), tightened bounds of the stopped
stream, and copies of the RTL with the ``LFSR`` write condition forced true
in one slot, a ``CHIP`` write that loads ``xa``, and the upper accumulator
limit changed to 0x1FFFD and 0x3FFFF.

The sign-off command's function groups (``--only bench,coverage,mutants``)
passed on a copy at each size, each on its own build:

==================  ========  ========  ============  ================  ==========
level, ``LANES``    lines     branches  mutants, all  mutants, control  simulation
==================  ========  ========  ============  ================  ==========
top, 2              99.877%   99.573%   26 of 30      19 of 20          14.7 s
top, 3              99.877%   99.573%   26 of 30      19 of 20          24.5 s
partition, 2        99.730%   99.080%   28 of 30      19 of 20          16.7 s
partition, 3        99.730%   99.080%   28 of 30      19 of 20          25.7 s
==================  ========  ========  ============  ================  ==========

At ``LANES`` = 2 the top's draw had caught 24 of 30 before ``dr6``, ``axi``
and ``conflicts`` gained the checks above; the accumulator-limit mutant is
now caught by ``dr6`` and the ``LFSR`` write condition by ``axi``. Its
survivors are bit 4 of ``quiet_count``, ``code_chan[3]`` of a lane-1 match
in partition 3 stuck at 0, ``wipe_i`` and ``mid_dump_full`` never reset, and
in the control draw ``settled`` of a chip SRAM wrapper. At ``LANES`` = 3 the
draw holds neither of those two; its survivors are ``u_rec_west.locked``
stuck at 0 where it forms ``first`` (which changes only second beats, whose
kind bits are zero), ``quiet_count``, ``code_chan[3]``, ``wipe_i`` and
``settled``. The partition's survivors are ``u_code_mem.frame`` never
reset, lane 1's ``rec_flag`` stuck at 0 in the record header and, in the
control draw, the inverted ``STATUS``-write match of lane 1.

The new held-records case depends on the round robin making partitions 0 and
2 the last to drain; were that to change, it fails with its own message
rather than passing. A capture is refused for 64 cycles after the last
record has passed the second stage, which the specification now states.

Mutants
-------

The sign-off command's mutant check (``--only bench,mutants``, default draw)
gave the figures below, in its last run on the ten earlier entries and in a
run on the eleven entries of this bench.

=======  ========  ========  =====
draw     before    after     bar
=======  ========  ========  =====
all      22 of 30  26 of 30  26
control  19 of 20  19 of 20  14
=======  ========  ========  =====

The four mutants newly caught are a lane take that also took the replay
result in partition 3 (``workload``), a March engine that never compared in
partition 0 and a lost fail bit of partition 3 in the TAP (``mbist``), and an
inverted reset bypass in scan mode (``scan``). The four survivors of the
first draw change no port under inputs that the specification allows, as far
as the reasoning below goes, and the one of the control draw changes a port
only in a value that the specification leaves undefined (Survivors worked
through). None was proved equivalent by the sign-off command.

==============================================  ===========================================================
survivor                                        reason
==============================================  ===========================================================
``quiet_count`` of the snapshot logic, bit 4    the count is read only while ``records_pending`` is set, and
inverted where ``records_pending`` clears       the capture mark that sets it also clears the count
``mid_dump_full`` of the middle band without    the flag keeps its clock in reset, and the record arbiter,
its reset                                       whose output register is then empty, takes the waiting beat
                                                at the first ``clk`` edge of the reset, which lasts 8 cycles
                                                with ``clk`` running
lane 1 code select of partition 3, bit 3 of     lane 1 then also answers channels 12 to 15, which have no
the code channel stuck at 0                     code fetch at ``LANES`` = 3
``wipe_i`` of a lane without its reset          the register is loaded from the sample in every cycle and read
                                                only with ``slot_valid``, which is reset and rises only after
                                                a sample has passed it
control: ``settled`` stuck at 0 in the          worked through below (Survivors worked through): the
handover of chip SRAM 1                         change reaches a port only as the result of an access made
                                                during a memory test, which the specification leaves
                                                undefined
==============================================  ===========================================================

The near relatives of these that do reach the ports are caught. In copies of
the RTL outside the repository, a middle-band flag held through the whole
reset failed ``resets`` with a record of kind 0, and a lane 0 that also took
the code bits of lane 2 failed ``dr6`` in 16 code window reads.

Another draw of the same check (``--seed 2``) caught 26 of 30 and 19 of 20
with this bench, where the bench without the Test-Logic-Reset, TAP reset
release and first-sample checks had caught 25 and 17. Its survivors are a
code memory bus issue outside the wait state and a read enable held with the
writes of one chip SRAM, both worked through below, bit 26 of the sample counter
(2^26 samples), a lane 2 code refresh taken without its valid, which differs
only during a memory test, and a March step in the final read element, which
writes ones to every second word there in place of reading it, in an SRAM
whose contents the test loses anyway.

Survivors worked through
~~~~~~~~~~~~~~~~~~~~~~~~

Three survivors had been left without an analysis: ``settled`` of chip
SRAM 1 in the control draw, and in the ``--seed 2`` draw mutants 8 and 11.
The ``--seed 2`` draw was run again on the present RTL and bench
(``--only lock,design,bench,mutants --seed 2`` at ``LANES`` = 3): it passed
its bars, and its survivors were these two, bit 26 of the sample counter, the
lane 2 code refresh and the March step named above. Each case was worked
through from the RTL (``rtl/trk_sram_256x32.sv``, ``rtl/trk_code_mem.sv``,
``rtl/trk_chip_gen.sv``, ``rtl/trk_march.sv``, ``rtl/trk_mbist.sv``), the
kit's SRAM model and the specification (Memory test), by hand; no simulation
or proof was run on the mutants beyond the sign-off command's own. Each
reaches a port only through the result of an SRAM access made during a memory
test, which the specification (Memory test) leaves undefined: every
functional access made between the start of a test and its ``done`` has an
undefined result, and every word is undefined after a test until it is
written after the test has ended. No test can catch them without expecting
more than the specification promises, so they stay survivors. That sentence
of the specification was made precise for this analysis; before, it said that
accesses are held off during the test and that contents are lost, which the
RTL does not keep to the letter: a chip SRAM's engine ends about 2,560 cycles
before the top group does, and its functional port works again from then on.

``settled`` stuck at 0 in the handover of chip SRAM 1 (control draw):
``A_BIST_EN`` then follows ``bist_mode`` one ``clk`` edge after it changes,
where the wrapper waits two. Counting edges from the one that changes
``bist_mode``, the wrapper moves ``A_BIST_EN`` on edge 2, and the mutant on
edge 1; in both, ``A_MEN`` and ``A_BIST_MEN`` are low on that edge and the
next, so the datasheet's rule holds (on entry ``bist_mode`` itself holds
``A_MEN`` low, and ``bist_active`` is low; on exit the engine's request fell
with ``bist_mode``). On entry ``bist_active`` rises one edge sooner, so the
engine of chip SRAM 1 runs the same March C- one cycle earlier and ends one
cycle earlier. Its fail bit is the same, and the group's ``done`` does not
move, since all eight top engines start on the same pulse and the snapshot
SRAMs' engines (5,120 cycles) outlast it by about 2,560 cycles in every mode
that tests the top SRAMs. On exit the functional port takes requests from
edge 3 on, where the wrapper takes them from edge 4. A functional request
(a replay read, a chip write or a bus read of partition 1's chip words) can
fall in that one cycle, and then the mutant makes an access that the wrapper
drops: a write stores its word, and a read returns the word rather than the
output that the macro holds from the engine's last read. Both lie inside the
test, before its ``done``, so their results are undefined. A reset cannot
reach the difference: ``rst_n`` lows of at least 8 cycles (specification,
Resets) leave both settled before any requester leaves reset.

Mutant 8 of ``--seed 2``, ``bus_state == BUS_WAIT`` stuck at 1 in
``bus_issue`` of partition 3's code memory: the code SRAM that the last bus
request named is then accessed in every odd cycle outside a test, with the
address, write enable and data of that request. In the wait state it issues
as the RTL does; in the other states it repeats the last access. A
repeated write stores the same word at the same address, and only a bus write
writes a code SRAM outside a test, so the contents do not change; a repeated
read changes the macro's output only in odd cycles, and the wrapper's read
register is read by the part registers only with ``bus_done`` and by the
fetch path only in even cycles, from the value that the macro held in the odd
cycle before, which is that of the fetch or of the bus access that the wrapper
itself issued. The one change that can be seen is after a memory test: the
last bus write before the test is written once more as soon as the code
SRAM's engine has ended and its wrapper has settled, which is inside the test
(the partition group ends before the top group in mode 0, and before the
snapshot engines in mode 3), in a word that is undefined until the host
writes it after the test.

Mutant 11 of ``--seed 2``, ``~we`` stuck at 1 in chip SRAM 3's read enable:
the macro model then takes a functional write with ``A_REN`` high as a
write-through, and its output holds the written word until the next access,
where the wrapper leaves it at the last read. The wrapper registers the
output in every cycle, and each reader takes the register exactly two cycles
after its own request: the replay read path through ``replay_stage2_q`` into
``replay_data_q``, whose value the partition's replay takes only with
``chip_valid``, and the bus read through ``read_stage2_q`` into
``read_data_q``. A read requested in cycle ``c`` is made on the edge that
ends it, so the macro's output holds the read word through cycle ``c + 1``
and the register holds it in cycle ``c + 2``, when the reader takes it; a
write in cycle ``c + 1`` changes the output only from the edge that ends that
cycle. The written word therefore reaches the register only in cycles whose
access two cycles before was the write itself or none, and no reader takes the
register then. A reader would see another word only where its own read was
dropped, which outside the handover of a test never happens (``settled`` is
1 and both test enables are 0); inside a test the result is undefined.

Each check added with these runs was seen to fail once, in a copy of the RTL
with one change:

====================================================  =========  ==========================================================
change                                                run        first error
====================================================  =========  ==========================================================
replay result taken with every lane 1 record          workload   replay result of partition 1 differs from the model
March compare never set                               mbist      ``mode 3 test with FAULT_512X64: MBIST_STAT 00003,
                                                                 expected 03ffd``
fail bit 7 lost in the TAP                            mbist      ``MBIST_STAT 03dfd, expected 03ffd``
Exit2-DR leading to Exit1-DR                          mbist      IDCODE read through Pause-DR gives ``00000001``
Test-Logic-Reset leaving the instruction alone        mbist      ``IDCODE after Test-Logic-Reset with BYPASS selected
                                                                 reads 00000000``
TAP reset synchronizer with its first stage unreset   resets     IDCODE after ``tap_tms`` low on the two edges after the
                                                                 release reads ``00000000``
no chip word read at a pass's first sample            workload   replay result of partition 0 differs from the model
middle-band flag held through the reset               resets     second beat without ``dump_last``, record of kind 0
reset bypass inverted in scan mode                    scan       ``aclk_phase is 0 after clk edge 1 from the release``
core reset synchronizer left out                      conflicts  ``aclk_phase is 1 after clk edge 1 from the release``
lane 0 taking the code bits of lane 2                 dr6        ``CHIP of channel 0.0 standing at chip 3083 reads
                                                                 00080c0b, expected 00000c0b``
``LFSR`` written while its channel runs               conflicts  ``LFSR of running channel 0.1 reads 05721965 after an
                                                                 ignored write``
result-held bit of ``RPL_CTRL`` reading 0             workload   ``bench: partition 0 no longer holds the second pass's
                                                                 result``
holding-full bit of channel ``STATUS`` reading 1      workload   ``bench: no late record of lane 0 has left partition 0``
chips from code SRAM 1 inverted                       workload   tracking record of channel 0.5 differs from the model
lane 0 taking the code bits of lane 1                 dr6        ``CHIP of channel 0.0 standing at chip 1034 reads
                                                                 0008040a, expected 0000040a``
====================================================  =========  ==========================================================

With ``LFSR`` writes taken while the channel runs, ``conflicts`` failed in
all four partitions with seeds 1 and 2 at ``LANES`` = 2 and 3. With a single
``LFSR`` write a channel it had failed in two of them, since in that copy the
write reaches the code generator only in a cycle that steps the channel to a
new chip.

The last four rows were run on builds at ``LANES`` = 2, where ``workload``
and ``dr6`` could not run before their plans followed the size. A copy of
the bench that started late channels in lane 0 only failed ``workload``
there with ``bench: no late record of lane 1 waits in partition 0``.
``tb/run_lanes.sh``, run on the copy of the RTL with lane 0 taking the code
bits of lane 1, failed ``dr6`` at all four sizes with 16 errors each, passed
the other eight runs and exited with 1.

The sign-off command also reported that the project's open item on these
mutants no longer fails, so that row is due to be removed.

Flat timing
-----------

The sign-off command times the top with each partition as its timing view.
The flat timing check (``make check-flat-timing``) times the top's final
netlist with the partition's final netlist in each of its four places, so
that paths across the partition pins run through the partition's own cells
and wires. Each mode (func, shift, capture, mbist) is timed at each corner in
a session of its own, with the mode's SDC and propagated clocks. The check
fails where a setup or hold slack is negative, where a session gives no
slack (no constrained path, a missing SPEF or library), and where a loaded
net has no parasitics.

Both levels are extracted by the router from their final databases, once
for each corner, into ``build/checks/timing/LEVEL/final/LEVEL_CORNER.spef``:

======  ====================================  =================================
corner  libraries                             wires
======  ====================================  =================================
slow    1.08 V, 125 C                         kit rules, capacitance times 1.12
typ     1.20 V, 25 C                          kit rules
fast    1.32 V, -40 C (SRAMs -55 C)           kit rules, capacitance times 0.88
======  ====================================  =================================

The kit rules are the PDK's OpenRCX rules from its reference extractor
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), which the PDK
gives for the nominal corner only. The corner factors and the unchanged
resistance are those of the sign-off command's extraction, so the two differ
only in the partitions. The PDK's min, nom and max rules from open tools in
the same folder are not used, because their nominal capacitances lie a
median 32% below those of the reference rules. The final databases hold the
via resistance that the flow sets for its estimates, a tenth of the kit's,
so each cut layer is given its value from the kit's technology LEF before
extraction (20 ohm a cut on Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2).
Port budgets count from the mean clock arrival of every register in the
flat design, the partitions' included.

On the final layouts that the sign-off runs of aecd990 and ce06cbe passed,
the check failed setup in func and mbist at the slow corner. The table gives
the worst slack in ns. The columns headed before are the check's earlier
reading of the same layouts, from one extraction at the rules' nominal
capacitance with the databases' via resistance, timed at both corners.

=======  ======  ======  ======  ======  ======  ========  ========
mode     corner  setup   hold    setup   hold    setup     hold
                                 before  before  sign-off  sign-off
=======  ======  ======  ======  ======  ======  ========  ========
func     slow    -0.056  0.205   0.118   0.201   0.130     0.256
func     typ     1.925   0.105                   2.038     0.142
func     fast    2.658   0.046   2.701   0.053   2.649     0.077
shift    slow    2.701   0.224   2.710   0.187   2.774     0.256
shift    typ     3.128   0.117                   3.164     0.142
shift    fast    3.365   0.027   3.328   0.061   3.385     0.077
capture  slow    0.013   0.205   0.118   0.201   0.130     0.256
capture  typ     1.528   0.105                   1.644     0.142
capture  fast    1.766   0.046   1.728   0.053   1.830     0.077
mbist    slow    -0.056  0.205   0.118   0.201   0.130     0.256
mbist    typ     1.925   0.105                   2.038     0.142
mbist    fast    2.658   0.046   2.701   0.053   2.649     0.077
=======  ======  ======  ======  ======  ======  ========  ========

The miss is ``scan_out[9]``, fed by the last flop of a chain in ``u_part1``
through two ``sg13g2_inv_1`` of the partition, which drive 0.15 and 0.12 pF,
and a buffer of the top that drives 0.28 pF. Its slack is 0.417 ns with the
earlier extraction and -0.056 ns with this one. In scratch runs it had
0.062 ns with the heavier capacitance alone, 0.331 ns with the kit's via
resistance alone, and -0.049 ns with the wire resistance 18% higher as well. The sign-off command gives
this port 0.529 ns. It reads the partition through its timing view, which
the flow writes from its own nominal extraction with the databases' via
resistance. Timed alone with the check's extraction, the partition gives
setup 0.570 ns and hold 0.043 ns against sign-off's 0.573 ns and 0.043 ns,
and the extracted capacitance of each level lies within 2% of sign-off's.

The check was seen to fail on three bad inputs, each in a scratch copy: a
hold uncertainty of 0.15 ns (hold -0.054 ns at the fast corner), a missing
partition SPEF, and an SDC without clocks, which left no path constrained.

Unit benches
------------

Six blocks have testbenches of their own in ``tests/unit``, each with a file
list of the same name. They drive the block at its ports, and some also read
its internal state. Each bench ends on a pass line of its own.

================  ============  =============================================================
bench             runs          content
================  ============  =============================================================
trk_aes_tb        ``+seed=1``   the AES core against a reference cipher, the vectors of
                                FIPS-197 (Appendices B and C.1, with the round trace of C.1)
                                and SP 800-38A (F.5.1) and every S-box input, then the chip
                                regenerator with its chip SRAMs: random chip commands, ``CTR``
                                written as a block starts, replay and bus reads, and the SRAM
                                test ports
trk_lane_tb       one           a lane with its code memory against the reference model: code
                                load and read-back, epochs, records, the snapshot mark,
                                restarts near an epoch, rate and phase writes while running,
                                saturation, drops and overruns
trk_march_tb      ``pass``,     the March C- engines on a 512x64 and a 256x32 wrapper: test
                  ``stuck0``,   length (5,128 and 2,568 cycles), the handover rule at the macro
                  ``stuck1``,   pins, functional access around a test, a reset and a restart
                  ``address``   within a test, and a stuck bit at 0, at 1 and an address fault,
                                each of which the engines must find
trk_part_tb       one           the partition against the reference model: its registers, code
                                memory, tracking beside replay passes, a start write at an
                                announcement, late announcements, results waiting on a stopped
                                stream, drops, and the memory test with a stuck read bit
trk_tap_tb        ``tap``,      the TAP against a stub (every state, BYPASS, IDCODE,
                  ``system``,   ``MBIST_CTRL``, the update edges, pin resets), the TAP with the
                  ``clocks``    memory test controller and all 16 SRAMs (every mode, a stuck
                                bit in each SRAM, resets during a test), and the clock and
                                reset unit (``aclk``, ``tck``, both reset synchronizers, scan
                                mode)
trk_top_smoke_tb  one           the top: identification, error answers, a capture and two
                                passes back to back, checked on the replay path, the chip
                                reads, the announcements and the dump stream
================  ============  =============================================================

``make unit`` builds every bench with Verilator 5.046 and makes every run there,
then runs each again in the event simulator, which compiles in the same step
and simulates in four states. It runs on the cores in ``UNIT_CPUS`` (4-5 by
default) with ``UNIT_THREADS`` threads (2), writes to ``build/unit`` and ends
with an ``N passed, M failed`` line. A run passes only on exit status 0 with
its bench's pass line and without a failure line (``BENCH FAIL``, a ``FAIL``
line, a nonzero failed count, a watchdog or an error line of either
simulator). A build error, a crash or a time-out (900 s a build, 300 s a run)
fails it. ``make unit`` is a step of ``make check``, after ``model``. From an
empty build folder it took 212 s, of which 195 s went to the Verilator
builds, and 15 s with the builds in place. Every run passed in both
simulators.

The ``clocks`` run looks at every rising edge of ``clk``. An ``aclk`` edge
must come with it exactly when, just before that edge, ``aclk_phase`` was
high, ``scan_en`` was high or the core reset (``rst_core_n``) was asserted.
The last case is required by the specification (Resets): ``aclk`` runs at the
``clk`` rate while the core reset is asserted, so that every register sees
clock edges in reset. It includes the edge on which the synchronizer releases
the reset, because the gate takes its enable before that edge. The run
asserts ``rst_n`` once in the high half of a ``clk`` cycle and once in the low
half of a cycle that ends without an ``aclk`` edge, where only the reset can
open the gate for the next edge. The check used to allow no ``aclk`` edge in
reset, so the run failed at 605 to 637 ns on the RTL and passed with a gate
that stays closed in reset.

Every ``make unit`` also runs ``clocks`` in the event simulator against three
copies of the clock and reset unit (``rtl/trk_clk_rst.sv``), each with one
change that ``tests/unit/run_unit.sh`` makes in the build folder. Each run
must fail with an ``aclk`` edge error. The target fails where such a run
passes or fails for another reason, and where the change no longer applies to
the RTL. The table gives the result of the check before and after it
allowed for the reset.

==========================  ============  =================================================================
change                      check before  first error now
==========================  ============  =================================================================
none                        5 errors      passes
gate closed in reset        passes        ``aclk edge missing with aclk_phase 0, scan_en 0 and rst_core_n 0``
                                          at 605 ns
gate released early         4 errors      the same at 637 ns, the edge that releases the reset
test enable tied high       64 errors     ``aclk edge present with aclk_phase 0, scan_en 0 and rst_core_n 1``
                                          at 437 ns
==========================  ============  =================================================================

The gate closed in reset takes its enable from ``aclk_phase`` alone. The gate
released early opens in reset from the synchronizer's first stage, so that it
closes one edge before the release. With the test enable tied high, ``aclk``
runs at the ``clk`` rate.

The target itself was seen to fail on bad input, in copies of its script.
With the check of before, the gate closed in reset gave ``fault closed not
caught by the clocks run``. A change whose edit no longer matched the RTL
failed its row, a limit of 1 s ended five runs as time-outs, a missing
source file failed the Verilator build of ``trk_march_tb`` and each of its
runs, and a forced ``aclk`` (``+inject=aclk``) failed the ``clocks`` run with
``aclk edge present``.

The benches' own bad-input runs are not part of ``make unit``. Run by hand in
the event simulator, each failed: ``trk_march_tb +test=handover`` (a
functional access while the test holds the SRAM), ``trk_aes_tb +corrupt``
(21,611 failed checks), ``trk_lane_tb +wrong_code`` (7 failed checks) and
``trk_tap_tb +test=clocks`` with ``+inject=tdo``, ``aclk`` and ``reset``. The
first two also failed in Verilator.

Scan capture
------------

The capture check (``make check-capture``) runs every capture procedure of
the STIL file, every pulse of it (``capture`` with one, ``launch_capture``
with two and, at the top, ``launch_capture_aclk`` with three), on the final
netlists of both levels at both sizes, and compares every unloaded bit with
the state that the same netlist reaches from the loaded state deposited into
its flip-flops, pulsed as the specification gives the procedure, with every
SRAM output held unknown. It also compares every output that the procedures
strobe with the reference's value at the same point (Scan chains, section
Capture simulation). Cells that the reference leaves unknown are masked and
counted per procedure, and after one pulse they must be among the SRAM read
registers that the STIL file lists. At the top the ``aclk`` registers must
hold at each pulse that ``aclk`` skips and change at each one that it takes
in ``launch_capture_aclk``. On the final netlists of both sizes (commit
2e6a0b5, layouts of release 2.0), two patterns a procedure, no bit and no
output was wrong; the figures per procedure, level and size are in that
section, 256 to 2,228 cells masked a procedure.

Each new comparison was seen to fail on a bad input, and ``make
check-capture`` runs these each time and requires each to fail with its own
line: ``launch_capture`` with its second pulse left out (480 of 13,555 bits
wrong), with ``scan_en`` lowered only in the second pulse's vector (6,609
wrong), the bench's expected value of one output inverted (1 of 236 outputs
wrong), the first SRAM read register left out of the STIL's list (2 unknown
cells not listed) and, at the top, ``aclk_phase`` taken as loaded with the
other value (2 holding pulses with changes, 3 ``aclk`` pulses without). The
earlier copies of ``capture`` still fail: ``scan_en`` falling after the pulse
(6,623 of 13,556 bits) and ``rst_n`` low until the strobe vector (6,564 bits
and 115 outputs). Still not covered: the values that falling-edge
flip-flops capture, the lockup latches, timing, the masks of a real pattern
set, and fault coverage.

Revision B
----------

Revision B's bench is revision A's with the patch of ``eco/revision_b.patch``
applied, as the RTL is. It expects ``ID`` 0x54524B02 and checks bits 31:7 of
``IRQ_STATUS`` as reserved. A model of the framing monitor, written from the
specification, follows ``smp_valid`` and every ``IRQ_STATUS`` and
``IRQ_ENABLE`` write from its handshake, and every ``IRQ_STATUS`` read is
compared with it, bit 6 included. Every run reads ``IRQ_STATUS`` at its end
and enables all seven interrupts, so that a stray framing error would also
raise ``irq``. Bit 6 was never set in any run but ``framing``, ``workload``
included. A run may name several tests (``+test=conflicts,framing``), which
keeps the bench at twelve runs.

``framing`` replaces the regular stream for a few cycles with planned
samples, and checks ``irq`` against the model in every ``clk`` cycle. Each
case runs from both ``aclk`` phases, and the run fails unless each did. The
model's error cycles are checked against cycles worked out by hand from the
specification's rule and table.

=====================================  ==================================================
case                                   checked
=====================================  ==================================================
first sample after reset, reset        no error
released while ``smp_valid`` runs,
reset over a stream of early samples
(two release points)
double sample, one to three missing    one error each, at the cycle of the rule, and
samples, late and early by one to      bit 6 and ``irq`` two and four or five edges
three cycles                           later
back-to-back faults                    two errors
error at the edge of a write of 1      bit 6 stays set
write of 1 one cycle after the set     bit 6 cleared, no hidden second error
write of 1 to the other bits           bit 6 stays set
``IRQ_ENABLE`` bit 6 clear             bit 6 reads 1, ``irq`` stays low
reset one cycle after an error         the error does not survive the reset
a correct stream after re-framing      nothing set
``ID``, ``IRQ_ENABLE`` read-back       0x54524B02, bit 6 as written
=====================================  ==================================================

Tracking under a misframed stream is checked in two ways. Gaps and late
samples the reference model can follow: sixteen channels in every slot, E1
and L5, and a capture among the cases give tracking and snapshot records that
are compared with the model (16 and 48 records). Early and double samples make
the lanes drop samples in later slots, which the model does not follow, so
the same stimulus runs twice on a fixed timeline, once with bit 6 enabled
and cleared around every error and once with it never written, and both must
give the same 16 tracking records. That shows that the interrupt side does
not act on tracking, but not that the monitor leaves the sample path as
revision A has it, which the check below does.

``make check-tracking`` checks that the later revisions leave the sample path
as revision A has it. One testbench (``tests/tracking/tracking_tb.sv``) is built
in Verilator on the RTL of each revision that ``TRACKING_REVISIONS`` names
(A, B and C by default) and is run once on each. ``make signoff`` runs it. It has no reference model and reads no register that differs between
the revisions, so ``ID`` is not read and only bits 5:0 of ``IRQ_STATUS`` are
kept. All channels track, E1 on one channel in three and L5 on the others,
so both bands run in each slot of each lane. After each regular stretch of 6
to 60 samples the stream has one fault, drawn from these kinds:

* a sample one, two or three cycles after the one before,
* a double sample and a burst of two to six extra samples, after which the
  stream returns to its phase,
* one to four missing samples,
* a sample late by one to three cycles, and
* 16 to 96 samples at a period of 2, 3, 5 or 6 cycles.

At 48 channels each kind comes 155 to 205 times in a run of 60,463 samples
(237,810 ``clk`` cycles). Both snapshot buffers are captured under this
stream, buffer 1 with its first sample inside a stretch of a sample in each
cycle. Buffer 0 is then replayed in both bands and buffer 1 in L5.
``dump_ready`` stalls at random and for 400 cycles in each 16,384.

A run writes one line for each record of the dump stream and each change of
``irq``, with its ``clk`` cycle. It also writes the values read from
``SNAP_TIME0``, ``SNAP_TIME1``, ``RPL_INTERVAL``, ``SMP_COUNT``, ``STATUS``
and ``DROPS``, and the phases, chip state and status of each channel after
all channels are stopped. The check fails unless each later revision gives
the lines of revision A, cycle numbers included. It also fails on a failed
build, a run that fails or stops early, a time-out (300 s), a kind of fault
that never comes, and a run with fewer than three tracking records, one
snapshot record and four register reads for each channel, or fewer than
twelve replay results.

=======  ========  ========  ======  =====  ==================
LANES    tracking  snapshot  replay  lines  revision B
=======  ========  ========  ======  =====  ==================
3        182       60        12      505    same as revision A
2        121       40        12      349    same as revision A
=======  ========  ========  ======  =====  ==================

Snapshot records are fewer than two for each channel because a lane that
takes a new sample before a channel's slot comes round skips that channel for
the sample. At the first sample of buffer 1 only slot 0 of each lane takes
it, so 12 of the 48 channels make a record of that capture, in both
revisions.

The test input ``tests/cases/tracking/swallow_double.patch`` makes revision
B's pin register drop a sample that comes in the cycle after another.
``make check-tracking-case CASE=swallow_double`` applies it to a copy of
revision B's sources and runs the check, which must fail. It failed with 501
of its 520 lines unlike the 505 of revision A, from the second record (cycle
41,880) on.

The check runs one stream with one seed. It does not reset the design under
a misframed stream, and does not run the memory test or scan, or use the
TAP. No record is dropped and no channel overruns in the run. Revision C's
``SMP_CFG`` is left at its reset value. Verilator simulates two states, so
an unknown value that the revisions might treat differently is not seen.

Twenty mutants of the monitor and of the changed register bits were written
after the bench, as patches in ``tests/cases/revision_b``. Eighteen are
caught by ``conflicts,framing`` or ``workload``. Ten of them stand in
revision B's sign-off configuration as faults, which must each fail the
bench, and all ten did so in its runs. The other eight (the error condition
with the framed term stuck, framing without a sample, a count stuck, the
enable bit stuck, bit 6 read as zero, the set stuck at zero, ``IRQ_ENABLE``
bit 6 read as zero and every write clearing bit 6) were caught when they were
run by hand on the final bench. Two change no output, as worked through
below, and stay as survivors of the draw:

* ``frame_count`` without its reset. The count matters only while the
  monitor is framed, and in every cycle that it is not, the sample that
  frames it included, the count is loaded with zero.
* the count's clear taken as ``smp_valid && !framed``. While framed, a
  sample without an error comes only at a count of 3, and 3 + 1 is 0 in two
  bits; while not framed, the count is read by nothing until the sample that
  frames it, at which it is cleared.

Revision C
----------

Revision C's bench is revision B's with the patch of ``eco/revision_c.patch``
applied, and was written from the specification (Spectral inversion) by
someone other than the RTL's author. It expects ``ID`` 0x54524B03 and no
longer counts 0x018 among the addresses that answer ``SLVERR``. The model
holds ``SMP_CFG`` and complements the Q code of a band whose bit is set
before the partitions and the capture take the sample, so dumps, snapshots
and replay results follow the bit. The bench keeps a copy of ``SMP_CFG``
that each write changes two ``clk`` edges after its handshake, and feeds the
model each sample with the setting that the specification gives it. Its own
front end negates the Q level at the pins (``(-(2s+1)-1)/2``), so the
model's complement is checked apart from it. ``inversion`` runs with
``conflicts`` (``+test=conflicts,inversion +seed=2``), so the bench keeps
twelve runs.

``inversion`` runs one stimulus twice in one simulation: first with the Q
parts inverted at the pins and the bits set, then with plain pins and the
bits written 0 at the same edges. Both runs are checked against the model,
and their 72 records (16 tracking, 48 snapshot and 8 replay results) must be
the same.

=====================================  ==================================================
case                                   checked
=====================================  ==================================================
``SMP_CFG`` reads and writes           0 after reset and after ``rst_n``; 1, 2, 3, 0 and
                                       a random value read back as bits 1:0; ones in
                                       bits 31:2 read as 0x3; partial strobes answer
                                       ``SLVERR`` and change nothing; every other access
                                       to 0x018 answers ``OKAY``
``ID``                                 0x54524B03
tracking, lane 0 of each partition     each band in every slot; the bits flip 01 to 10
in every slot                          and back with the effect edge at -1, 0, +1 and +2
                                       edges from a sample's edge, each twice, from both
                                       ``aclk`` phases
capture                                both bits flipped together at the same offsets
                                       during the capture
replay                                 an E1 and an L5 pass queued back to back, with
                                       writes between the capture and the passes and
                                       during them, which must leave them as captured
=====================================  ==================================================

All twelve runs pass on revision C's RTL with the project's simulator and
with Verilator (``conflicts,inversion`` 123,830 cycles, 10.7 s in
Verilator). On revision B's RTL ``inversion`` failed with 116 errors (the
``ID``, 0x018 answering ``SLVERR``, and every tracking record and replay
result of the inverted run against the model). Moving the bench's effect edge
by one edge either way made it fail with 49 errors, so the test holds the
edge from both sides.

Eighteen mutants of the new logic were written by the RTL's author, as
patches in ``tests/cases/revision_c``. When the RTL was rewritten for the
ECO (``SMP_CFG``'s terms beside revision B's answer, runs/revision_c.rst),
seven were written again on it to break the same thing, and "0x018 left out
of the decode", which no longer changes the answer, became "0x018 still
answering ``SLVERR``". All eighteen were then caught by ``axi`` or
``conflicts,inversion`` (seed 2), run by hand on the final bench and RTL.
Ten stand in revision C's sign-off configuration as faults (the polarity of
each band, the bands swapped, bit 0's reset value, the decode at 0x01C, the
``SLVERR`` kept, the read-back swapped, a write that ignores the strobe rule,
the complement ahead of the pin register and the snapshot taking the
uncorrected sample). Not exercised: the memory test with ``SMP_CFG``
set, scan of the two new flip-flops by the bench (the capture check covers
them on the layout), lanes 1 and 2 under ``inversion``, the configuration of
``LANES`` = 2 under ``inversion``, and seeds other than 2. In the capture
both bits flip together, so a swap of the bands confined to the capture path
is seen only through the replay results.

Open points
-----------

The points below are left open or unclear by the specification. The bench
takes the reading given and keeps to it.

===============================================  ===========================================================
point                                            reading taken by the bench
===============================================  ===========================================================
sample that a ``SNAP_TIME`` value names          the count of samples taken before it, so the first sample
                                                 after a reset is number 0
sample in which a channel register write acts    any sample from three samples before the write starts to
                                                 four samples after its response
write response of ``CODE_ADDR`` and              the word has been read into ``CODE_RLO``, ``CODE_RHI`` or
``CHIP_RADDR``                                   ``CHIP_RDATA`` when the response arrives
latency of ``REFUSED``                           set within 16 cycles of the command's response
holes in the top window (0x000 to 0x0FF)         answer ``SLVERR``, as other offsets of a partition window do
E1 ``CHIP`` bit 19 (``c[n+2]``)                  follows the code memory once written, so it is left out of
                                                 the read-back check, and reads 0 after reset as the register
                                                 table gives
code SRAM that holds a channel's code            code SRAM 0 holds the even channels and code SRAM 1 the
                                                 odd ones, as the design builds the code memory, so
                                                 ``workload`` and ``dr6`` run E1 on one channel of each
``STATUS`` bit 1 with no capture running         not checked
``STATUS`` bits 2 and 3 while that buffer is     not checked until the capture is done
captured
``MBIST_STAT`` after ``rst_n`` stops a test      done and passed are 0
a pass command while a start register is not     the pass waits, queued, until every start register is
loaded                                           loaded
records between the holding registers and the    any number may wait, so drops are checked against the
port while the stream is stopped                 departure points that the records allow, and the
                                                 result-held bits only against each other. The plan of
                                                 ``workload`` takes the depth of the design's stream,
                                                 which one or two late records of lane 0 in each
                                                 partition pass into, and the run fails with a
                                                 ``bench:`` message where its results and late records
                                                 do not wait as planned
first bit of a TAP scan                          ``tap_tdo`` shows bit 0 of the captured register from the
                                                 falling edge after Capture-DR or Capture-IR (IEEE 1149.1)
``tap_trst_n`` while in Update-DR                a test may or may not start when the reset comes less than
                                                 50 ns after the rising edge that enters Update-DR in
                                                 ``resets``; ``tap_pdl`` requires it to start once the reset
                                                 comes after the falling edge in Update-DR
first AXI transfer after ``rst_n``               no transfer is accepted while the synchronizer holds the
                                                 core, and one presented at the release completes. The
                                                 cycle in which it is accepted is printed, not checked
===============================================  ===========================================================

Not covered
-----------

The edge on which an instruction takes effect cannot be seen at the ports:
no instruction acts at the ports between the falling edge in Update-IR and
the next rising edge, so ``tap_update_ir`` checks only that the instruction
is in effect at the next capture. The TAP's unit bench
(``tests/unit/trk_tap_tb.sv``) checks the edge inside the TAP, and fails on
an update at the rising edge. It runs in ``make unit`` with the other unit
benches.

The following is not exercised by the bench: addresses with bits 1:0 not zero,
a ``CHIP_CMD`` block count of 33 to 63, a capture or pass running into a
memory test, the start register written exactly around a pass's first sample,
a code phase of a replay pass that runs past chip 4,095 of the half, channels
16 and up (built only at ``LANES`` = 5) beyond the L5 tracking of
``lanes``, ``workload`` and ``dr6`` in ``tb/run_lanes.sh``, in particular
their code window, ``scan_en`` and the scan chains, ``tap_trst_n`` while ``scan_mode``
is 1, and a memory fault in one SRAM alone. A random start state of the design
is run only with ``RANDOM_START``, not in the runs that the sign-off command
makes. The result-held bits and the start rule with a full holding register
depend on how many records the design lets wait downstream of the holding
registers. In ``workload`` the second pass's results stay in their holding
registers behind the tracking records, as the run checks, so the third pass
ends on full holding registers, but a pass whose announcement waits for a full holding register has
not been seen. A bus access to the code memory during a memory test is not
made either. The rule on ``A_BIST_EN`` and the SRAM enables is left to the
assertions of the SRAM wrappers, since the bench sees only the ports.
