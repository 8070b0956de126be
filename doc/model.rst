Reference model
===============

The reference model is the SystemVerilog package ``trk_model_pkg``. It
predicts, bit for bit, what the correlator array computes: the tracking dumps,
the snapshot records, the chip words written by a chip command and the replay
results. It follows the specification (Tracking correlator array) and the
interface description (Interface) at sample granularity and has no notion of
clock cycles, so the testbench decides when a sample is taken, when a record
leaves and when a command runs. The package uses no DPI and no file access,
and it runs in Verilator 5.046 (``--binary --timing``) and in the team's
simulator.

Contents
--------

==========================  ==============================================================
item                        models
==========================  ==============================================================
``level4``, ``level2``      sample levels ``2s+1`` and the 2-bit replay levels ``±1``, ``±3``
``requantize``              the snapshot requantizer, ``{sign, large}`` for a threshold
``wipe_off``, ``replica``   carrier wipe-off (Channel processing, step 1) and replica chips
                            (step 2)
``accumulate``              the six sums with 18-bit saturation (step 3)
``trk_l5``                  the L5 generators, one chip advance with the loads at 8,190 and
                            at the epoch, and a whole code period
``l5_state``,               ``xa``, ``xb`` and ``c[n-1]``, and the ``LFSR`` and ``CHIP``
``l5_lfsr_register``,       values, for an ``XB_INIT`` and a chip count, found by stepping
``l5_chip_register``        the generators from the epoch
``e1_chip_register``        ``CHIP`` value (index and four-chip window) for an E1 code and
                            an index
``trk_code_memory``         a partition's code memory, 1,024 words of 64 bits
``trk_channel``             one channel's state, registers, sample processing, dump holding
                            register and snapshot record
``trk_partition``           16 channels (at ``LANES`` = 4), the code memory, ``DROPS``, the
                            code memory registers and the replay start register
``aes128_encrypt``          AES-128 (FIPS-197)
``keystream_block``         ``AES-128(KEY, NONCE || CTR)``
``chip_block_words``        the four chip words of a block, keystream bit ``32k`` in bit 0
                            of word ``k``
``trk_chip_memory``         one partition's chip SRAM (two halves of 128 words) and the
                            chip command
``trk_snapshot_model``      one snapshot buffer (E1 and L5, 512 words of 16 samples each)
``replay_pass``             the six sums of one pass
``track_record``,           the two 64-bit beats of each record kind
``snap_record``,
``replay_record``
``trk_array``               the four partitions, their chip memories, both snapshot buffers
                            and the chip key, fed with register writes and samples
==========================  ==============================================================

Every record is a ``trk_record_t`` with fields ``beat0`` and ``beat1``, and
every set of sums a ``trk_sums_t`` with signed 18-bit fields ``ei``, ``eq``,
``pi``, ``pq``, ``li`` and ``lq``.

Tracking
--------

A channel is set up through ``write_register`` with the register offsets of
the interface description, in the order software uses. ``configure`` does the
whole sequence for a band, both rates, both phases and a chip count, with the
``CHIP`` and ``LFSR`` values from the functions above. As in the design, writes
to a phase, ``CHIP`` or ``LFSR`` are ignored while the channel is enabled.
``trk_partition.write`` and ``read`` decode a partition's 4 KB window and
return 1 for an offset that answers ``SLVERR``.

``trk_partition.process_sample`` takes one broadcast sample of both bands and
runs every channel of its band. With ``first`` set it copies every channel's
carrier phase, code phase and chip count into its snapshot record before the
sample is processed. The call returns the number of epochs that the sample
ended. An epoch moves the sums, this sample included, into the channel's
holding register when that is empty. Otherwise the newer sums are dropped, the
channel's overrun bit is set and ``DROPS`` counts up to 65,535.

The model does not know when a record leaves the partition. The testbench
calls ``take_dump`` when it sees a channel's tracking record on the stream,
which empties the holding register and returns the expected beats with the
overrun bit of that moment. ``take_snapshot`` does the same for a snapshot
record and its buffer.

The E1 window is shifted at each chip advance, and its new ``c[n+2]`` is read
from the code memory at that moment. This equals the design's refresh only
while the code memory is not written during tracking and the window loaded
through ``CHIP`` agrees with the code memory, which ``e1_chip_register``
ensures.

Chips and replay
----------------

``trk_chip_memory.command`` writes the blocks of one chip command into a half
at the start word, modulo 128, and returns the counter after the last block.
The counter wraps at 2^32 with the nonce unchanged. ``replay_pass`` takes the
start state (``trk_replay_start_t``, as written to ``RPL_CARR`` to
``RPL_CHIP``), the band, the 512 words of that band of a snapshot buffer and
the 128 words of a chip half, and returns the six sums of the pass. The chip
position is taken modulo 4,096.

``trk_array`` mirrors the register writes that the top accepted. Writes to a
partition window go to that partition, ``KEY``, ``NONCE`` and ``CTR`` are
kept, a ``CHIP_CMD`` with a count of 1 to 32 runs at once, and
``SNAP_THRESH`` sets the requantizer. ``start_capture`` makes the next sample
the first of a snapshot, and ``replay`` returns the result record of a pass
from a partition's replay start register.

Limits
------

The model leaves out the following, which the testbench must handle itself:

* clock cycles, the dump stream and the order of records between channels,
* the top registers other than those named above, interrupts and ``STATUS``,
* refusals of captures, passes, releases and chip commands, and the queueing
  of passes,
* the double buffering of the replay start register, and bits 1 and 2 of
  ``RPL_CTRL``,
* the AXI slave, the TAP, the memory test, resets other than the ``reset``
  methods, and scan,
* the ``SLVERR`` answer to a partition offset whose bits 1:0 are not zero,
  since ``trk_partition.write`` and ``read`` drop those bits.

A chip count loaded at or beyond the code period, and E1 tracking on
channels without code memory (channel 16 and up), give results that the
specification does not define.

Tests
-----

The model's own testbench is the module ``trk_model_tb``. Its file list lists
the package and the bench, with paths from the top of the checkout. It prints
``PASS`` or ``FAIL`` for each test and a closing line ``N passed, M failed``,
and ends with an error when a test failed. The plusarg ``+bad=NAME`` spoils
one input or expected value of test ``NAME`` to show that the test can fail.

=====================  =====================================================================
test                   checks
=====================  =====================================================================
sample_levels          ``2s+1`` for all 16 codes and the four 2-bit levels
requantizer            sign and large bit of all 16 codes at all 8 thresholds
fips197_c1             FIPS-197, Appendix C.1 (AES-128)
fips197_b              FIPS-197, Appendix B, and the last round key of Appendix A.1
sp800_38a_f51          SP 800-38A, Appendix F.5.1 (CTR-AES128.Encrypt), output block 1 and
                       ciphertext blocks 1 to 4
chip_command           chip order against the keystream bits, counter and word wrap
l5_register_periods    ``xa`` and ``xb`` periods of 8,191 with 4,096 ones each
l5_code_period         the generator state repeats after 10,230 chips, for four ``XB_INIT``
l5_code_balance        the code against the two m-sequences built separately, and its
                       ones within 160 of 5,115
l5_chip_registers      ``LFSR`` and ``CHIP`` values at six counts, by stepping a channel
                       over a period
e1_code_memory         code memory layout
e1_chip_registers      ``CHIP`` values and the window over a period, at five indexes
replica_table          the replica table for both bands and both half-chip positions,
                       and early and late as half-chip shifts of the prompt
replica_channel        the same through one sample of a channel
carrier_wipe_off       the carrier table
saturation             both limits and the way back from each
e1_epoch_dump          E1 epoch timing and the sums of the first epoch
overrun_and_drops      overrun bit, ``DROPS``, ``STATUS`` and the held record
l5_epoch_dump          L5 epoch timing and the load of ``xb``
snapshot_record        snapshot record contents and layout
capture_layout         snapshot word layout
replay_constant        passes of chips all zero and constant samples against hand sums,
                       E1 at both half-chip positions and L5
replay_chips           a pass with 32 chips set at a quarter chip a sample against hand
                       sums, and a turning carrier
partition_registers    code memory registers, ignored writes, ``SLVERR``, ``CAPS`` and the
                       replay start register
array_top              ``trk_array`` register mirror, chip command, capture and replay
=====================  =====================================================================

The AES and NIST vectors are typed into the bench, and the bench checks the
model against them. The L5 tests check the generators against the
specification's own definition and not against the published first chips of
each PRN.

The bench is built with ``verilator --binary --timing -f
tests/model/trk_model.f --top-module trk_model_tb``, with the build folder
under ``build/model``, and runs in under a second. It was last run in
Verilator and in the team's simulator with 25 passed and 0 failed. With
``+bad=NAME`` for each of the 25 tests in turn, exactly that test failed in
both simulators. Each of 25 hand-made changes to the package (formulas, loads,
bit orders and constants) made at least one test fail. Two of them had passed
an earlier version of the tests, which now also check ``c[n-1]`` at the L5
epoch for several ``XB_INIT`` values and an E1 pass held in the second half of
the chip.
