Sprat-DDE verification
======================

The engine is checked against a bit-accurate reference model written in
Python from the Sprat-DDE specification and the Sprat-DDE interface
document. The model computes every output beat that the engine must give for
a stimulus, and a generator turns a fixed set of stimuli into vector files
that the top-level testbench plays and checks. The model was written before
the RTL and shares no code with it.

Reference model
---------------

The model follows the specification step by step, with integer arithmetic in
numpy and no floating point on the data path.

- Partition chain. The load pass, the nine forward passes with the butterfly's
  rounding and saturation, the twiddle table, the chirp pass in bin order
  ``(256 + j) mod 512``, the six inverse passes and the detector with fine
  samples 8 to 55 kept. The eight coarse channels and four DM blocks of a
  sub-band block go through as one array.
- Chirp generator. ``A2`` and ``A3`` from ``DM_CONST`` and the channel's
  coefficients, the phase modulo 2^32, the 10-bit phase and the quarter-wave
  table with its quadrant rule. The model evaluates the polynomial directly,
  which equals the forward differences modulo 2^32.
- Collector and tree. Rows ``r = 8c + 7 - g``, one collect RAM image per DM
  block (row ``r`` in words ``4r`` to ``4r + 3``), samples before the last core
  reset read as zero, the coarse offsets, the six passes with their join rules
  and the output block of 768 beats.
- Input distributor. Channel order and the segment errors with their zero
  fill through channel 7: a wrong ``tuser`` of 0 closes the block and is taken
  as channel 0 of the next, any other wrong ``tuser`` is discarded to its
  ``tlast``, an early ``tlast`` ends the segment, and after beat 256 without
  ``tlast`` the next beat opens a segment of its own. Then the wait for channel
  0 with its count of discarded segments, the discard to the first ``tlast``
  after a core reset, and the ``tuser`` marking of the first two sub-band
  blocks after a reset and of a filled block and the two after it.
- Register file. Reset values, address decode with bits 1:0 ignored, static
  writes ignored while ``RUN`` is 1 or a frame or refill runs, the offset
  clamp, the commit of the staged offsets by a ``DM_CONST`` write, the error
  count and flags, ``DISCARDS`` and the ``STATUS`` bits.
- DM setting copy. Each sub-band block uses the setting copied at the refill
  for its even frame. When that copy falls is a matter of timing, so the model
  takes, for each ``DM_CONST`` write, the sub-band block from which it takes
  effect as a parameter (see Open timing below).

The collect RAM images start each epoch with random contents, so any read of
history from before the reset would show in the output.

Some register values depend on timing that the model does not follow, such as
whether a refill is still running. The model keeps only what it can be sure
of, and the generator stops when a stimulus asks for anything else:

- Quiet. Nothing can run after a core reset until ``RUN`` is set, and nothing
  runs again once ``RUN`` has been clear for an ``IDLE`` of 2,500 cycles in an
  epoch that has taken no data (a refill that had started ends within 2,048
  cycles).
- Refill window. The first ``RUN`` of an epoch on a quiet engine starts the
  refill of bank 0 at once (all banks are empty), which copies DM block 0 and
  runs for 2,048 cycles. The five register accesses after it are taken to land
  while it runs, which holds even at twice the usual 150 cycles an access.
- Static writes with ``RUN`` clear take effect when the engine is quiet and are
  ignored inside the refill window. Anywhere else the outcome is open, and
  such a write is refused.
- ``STATUS`` is compared only where every bit is known: quiet or in the refill
  window, no data taken since the reset, the input between segments, and
  bits 7:4 known. A ``DM_CONST`` write with ``RUN`` clear sets its bit for
  certain, since copies are made only when a refill starts.
- ``ERROR`` and ``DISCARDS`` are read only between records, where no input
  error or discard can be in flight.

=====================  ====================================================
file                   contents
=====================  ====================================================
``sprat_model.py``     data path (transforms, chirp, detector, ring, tree)
``sprat_engine.py``    register file, input distributor, epochs and expected
                       output, and the command that writes an expected file
``signals.py``         frequency plan, register settings, sample streams
``vector_format.py``   record kinds, reading and writing vector files
``gen_vectors.py``     the stimuli of the bench runs
``test_model.py``      self-checks of the model
=====================  ====================================================

The model needs Python 3 with numpy, and the self-checks need pytest. The
commands run from the project root:

.. code-block:: sh

   python3 -m pytest model                       # self-checks
   python3 model/gen_vectors.py                  # every vector file
   python3 model/gen_vectors.py order pulse      # some of them
   python3 model/sprat_engine.py STIM.hex EXP.hex

The last command reads a stimulus file written by hand, checks its ``READ``
records against the model and writes the expected file. The generator takes
a few seconds for all runs and is deterministic (fixed seeds). One
self-check compares the files in ``tests/cases`` with a fresh generation, so
the vectors must be regenerated and committed with any change of the model.

Vector format
-------------

Each run has a stimulus file ``tests/cases/NAME.stim.hex`` and an expected
file ``tests/cases/NAME.exp.hex``, read with ``$readmemh``. The first line of
each is the comment ``// generated by model/gen_vectors.py, do not edit``.
Every other line is one 80-bit record of 20 hex digits: bits 79:72 the kind,
71:64 ``aux`` and 63:0 the payload.

Stimulus records:

======  ==============  ==========================================================
kind    name            meaning
======  ==============  ==========================================================
0x01    ``SEG``         payload[8:0] ``BEAT`` records follow (1 to 511).
                        payload[24:16] is the beat (from 1) that carries ``tlast``,
                        0 for none and otherwise the last. aux[2:0] is ``tuser`` of
                        the first beat
0x02    ``BEAT``        payload is ``s_axis_tdata`` of the next beat
0x03    ``WRITE``       write of payload[31:0] to address payload[47:32], with the
                        handshake completed before the next record
0x04    ``READ``        read of address payload[47:32] that should give
                        payload[31:0]. aux 0 compares all bits, 1 bits 15:0 and
                        2 none
0x05    ``CORE_RESET``  ``rst_n`` low here for payload[15:0] ns (0 for 50 ns)
0x06    ``REG_RESET``   ``reg_rst_n`` low here for payload[15:0] ns (0 for 30 ns)
0x07    ``WAIT_OUT``    wait until payload output blocks have arrived since the
                        start of the run, over all epochs
0x08    ``IDLE``        ``s_axis_tvalid`` low for payload cycles
0x09    ``WAIT_DRAIN``  stop the input until every listed block of the current
                        epoch has arrived
0xFF    ``END``
======  ==============  ==========================================================

A ``SEG`` record is a run of beats, not always a whole segment. A segment that
is cut by a reset or an ``IDLE`` is written as two ``SEG`` records, the first
with no ``tlast``. ``tuser`` matters only on the first beat of a segment.

The bench drives ``tuser`` from ``aux`` on the first beat of a record and
random values on the others, so every beat that opens a segment must be the
first beat of a record. A segment without ``tlast`` on beat 256 is therefore a
record of 256 beats with no ``tlast``, and the beat after it starts a new
record. The port can still move beats for two to three cycles after ``rst_n``
falls, and those beats are lost, so the first ``tlast`` after a ``CORE_RESET``
must come at least five beats later. The model refuses a stimulus that breaks
either rule.

Expected records:

======  ===========  ==============================================================
kind    name         meaning
======  ===========  ==============================================================
0x10    ``BLOCK``    768 ``BEAT`` records follow. aux[1:0] is the DM block and
                     payload[0] the ``m_axis_tuser`` of all its beats
0x11    ``BEAT``     ``m_axis_tdata`` of the next beat. ``m_axis_tlast`` is expected
                     on beat 768 and only there
0x12    ``EPOCH``    marks the next ``CORE_RESET``. Any prefix of the blocks before
                     it is accepted, because the reset can cut the output anywhere,
                     and after it the blocks of the new epoch are expected from
                     the first
0x13    ``VARIANT``  aux is the variant number. The blocks up to the next
                     ``VARIANT``, ``EPOCH`` or ``END`` are one candidate, and an
                     epoch passes if its blocks match one candidate in full
0xFF    ``END``
======  ===========  ==============================================================

The generator writes each candidate of an epoch in full, so no block of such an
epoch stands ahead of its first ``VARIANT`` record.

Every stimulus with output starts with the register writes in the order
``CHAN_C2``, ``CHAN_C3``, ``DET_SHIFT``, the offsets, ``DM_CONST`` and
``CONTROL`` with ``RUN`` set. A core reset, the one at power-up included,
makes the input discard everything up to the first ``tlast``, so the traffic
of every run and of every epoch begins with one segment that is discarded
(channel 7 of the stream, or the rest of a segment cut by the reset).

Settings
--------

We use one realistic setting for most runs. The sub-band is eight coarse
channels of 1 MHz from 408 MHz down to 400 MHz, channel 0 at the top (centre
407.5 MHz). ``DM_CONST`` counts 2^-32 pc cm^-3, and the channel coefficients
are the quadratic and cubic terms of the dedispersion phase
``-k DM v^2 / (f^2 (f + v))`` with ``k`` = 4.148808e9 MHz^2 us per pc cm^-3,
bin spacing ``B`` = 1/512 MHz and centre ``f``::

    C2 = round(-2^32 k B^2 / f^3)
    C3 = round( 2^32 k B^3 / f^4)

=======  ============  ===============  =====
channel  centre (MHz)  ``CHAN_C2``      ``CHAN_C3``
=======  ============  ===============  =====
0        407.5         -1,004,524       5
1        406.5         -1,011,956       5
2        405.5         -1,019,461       5
3        404.5         -1,027,041       5
4        403.5         -1,034,696       5
5        402.5         -1,042,427       5
6        401.5         -1,050,235       5
7        400.5         -1,058,122       5
=======  ============  ===============  =====

The negative ``C2`` delays the high half of the band, which removes the
dispersion. The cubic term is below one unit of ``A3`` except in DM block 3.

The offsets are the dispersion delays between channel centres in whole fine
samples (8 us). They stay within 17 only while the delay across the sub-band
is at most 17 fine samples, which at this frequency is about 0.155 pc cm^-3.
At that DM the chirp spreads a channel over about 19 coarse samples, because
the spread within a channel equals the step between neighbouring channels.
Blocks 0 to 2 lie inside that range. Block 3 lies outside it on purpose: its
chirp spreads about 100 coarse samples, which uses most of the 64-sample guard
at each end of a block, and its offsets are written at their true values (31
where they exceed the field) and stored as 17.

========  ========  ==============  ============================  ===================
DM block  DM        ``DM_CONST``    offsets written, channel 0-7  chirp spread
========  ========  ==============  ============================  ===================
0         0.05      0x0CCCCCCD      0 1 2 2 3 4 5 6               6 coarse samples
1         0.10      0x1999999A      0 2 3 5 6 8 9 11              13 coarse samples
2         0.15      0x26666666      0 2 5 7 9 12 14 17            19 coarse samples
3         0.80      0xCCCCCCCD      0 12 25 31 31 31 31 31        100 coarse samples
========  ========  ==============  ============================  ===================

``DET_SHIFT`` is 6. With full-scale uniform samples the power before the
shift averages about 5,400, so the 8-bit powers average about 80, about 5%
reach 255 and about 1% are 0.

The workload and stall runs use a full-range setting instead, with random
nonzero 32-bit ``CHAN_C2``, ``CHAN_C3`` and ``DM_CONST`` (blocks 1 and 3 at
2^31 or above) and random offsets from 1 to 31. This reaches every bit of the
chirp arithmetic and of the offset adders, including the offset of channel 0,
which is always 0 in the realistic setting, so every setting of the power
virus is nonzero. The chirp has unit gain, so ``DET_SHIFT`` 6 spreads the
powers as above (mean 80, 5% at 255, 1% at 0 in the workload).

Test plan
---------

Each bench run is one ``+test=NAME`` and plays the two files of that name.
Random data are full-scale uniform I and Q, cut from one continuous stream a
channel so that each segment repeats the last 128 samples of the one before.
Every run is as short as its case allows, because the RTL simulation is slow.

``workload``
    The power virus and the throughput figure. Three sub-band blocks (six
    frames) with the full-range setting, back to back with no idle and
    ``m_axis_tready`` held at 1, every output checked. The bench prints
    ``FIGURE frame_cycles N`` for the longest steady-state frame.

``reset_core``
    ``rst_n`` alone at the minimum length in mid-traffic, twice. The first
    reset cuts channel 5 of the first sub-band block after 100 beats, while the
    first frame runs. This epoch gives no output, so it sets ``RUN`` alone. The
    rest of the segment goes with the discard after reset, and channels 6 and 7
    are discarded and counted (``DISCARDS`` 2, ``STATUS`` shows the wait). The
    second reset falls between channels 5 and 6 of the next block, once the
    output before it has arrived (``WAIT_OUT``), and the traffic goes on with 6,
    7, 0, 1 and so on (``DISCARDS`` 1). Each epoch with output rewrites the
    registers after the discarded segments and gives one sub-band block.

``reset_reg``
    ``reg_rst_n`` pulses after the register setup (with a read in the first
    cycle after it), inside a segment and between segments of one sub-band
    block. The data path must give its output unchanged, and every register
    must read back as written while the frames run. The bench adds its own
    resets in each cycle of a transfer.

``reset_both``
    ``rst_n`` after five channels of the first sub-band block, followed at once
    by ``reg_rst_n``. Channel 5 goes with the discard after reset and 6 and 7
    are counted. ``STATUS`` (the wait for channel 0), ``DISCARDS`` and the reset
    values of every register are read back. The run gives no output, since
    ``reset_core`` covers the data path after a core reset. The bench adds its
    own resets of both ports together.

``stall``
    Two sub-band blocks with the full-range setting and random idle gaps on
    the input, also inside segments, and channels 0 to 3 of a third block. The
    bench holds ``m_axis_tready`` low for 25,000 cycles from the first output
    and then gives it random gaps, and every word is checked. The frame of the
    second block stops at its last inverse pass, so the third block's channels
    are held back at ``s_axis_tready``. They never complete a block and give no
    output.

``order``
    Four segment errors in sub-band blocks 1 to 4, then three clean blocks:

    - block 1 loses channel 7, and channel 0 of the next source block closes it
      and opens block 2 at once (wrong ``tuser``);
    - channel 7 of block 2 has no ``tlast`` on beat 256, and channel 0 follows
      directly and opens block 3 (late ``tlast``);
    - block 3 loses channel 3, so channel 4 is dropped and channels 5 to 7 are
      discarded while the input waits (wrong ``tuser``, ``DISCARDS`` 3);
    - channel 5 of block 4 ends with ``tlast`` on beat 100, and channels 6 and
      7 are discarded (early ``tlast``, ``DISCARDS`` 2).

    ``ERROR`` and ``DISCARDS`` are read after each case and cleared by writes
    of 0, of all ones and of other values. Every block starts with channel 0
    of the source block of its own number, so no time is lost. Blocks 1 to 6
    carry ``tuser`` = 1 and block 7 carries 0.

``dm_rewrite``
    ``OFFSET_LO``, ``OFFSET_HI`` and ``DM_CONST`` of DM block 1 are rewritten
    (DM 0.10 to 0.12) during the first frame, after channel 3 of the first
    sub-band block and an ``IDLE`` of 2,500 cycles that costs no time (channel
    4 waits for that frame anyway). The expected file has two variants, with
    the new setting from block 1 or from block 2, and a design that ignores
    the write matches neither.

``pulse``
    A dispersed pulse for DM block 2, noise of 6,000 rms on I and Q. In coarse
    channel ``c`` the pulse is the inverse of that block's chirp applied to a
    linear sweep, so that after the chirp row ``r`` sees it at fine sample
    ``8 + o[c] + r``, the trial 63 path of the tree after the offsets. Rows 0
    to 31 lie in sub-band block 1 and the rest in block 2, and the pulse peaks
    at trial 63, sum 40 of block 2 (13,216, against 7,168 for the best other
    trial). The generator fails if the model puts the peak anywhere else.

``regs``
    Reset values of every register and of nine unmapped addresses, with
    ``STATUS`` read last (0). A one-beat segment ends the discard after reset
    (``STATUS`` 0x4), and two segments of other channels are then counted in
    ``DISCARDS`` and cleared by a write. Address bits 1:0 are ignored, and the
    run checks field widths, the offset clamp, the ``OFFSET_HI`` fields, the
    commit by ``DM_CONST`` and its pending bits (``STATUS`` 0xF4), and writes to
    read-only and unmapped addresses. ``RUN`` is then set and cleared at once:
    ``STATUS`` reads 0xE6 (the refill of bank 0 runs and has copied DM block 0)
    and a static write is ignored with ``ERROR`` bit 19. After an ``IDLE`` of
    3,000 cycles static writes take effect (``STATUS`` 0xE4). Last come static
    writes while ``RUN`` is 1, the writes that ``RUN`` does not block, and
    ``ERROR`` cleared by any write.

``levels``
    A constant complex sample on each coarse channel, different for each
    channel and including positive values. The forward transform then keeps it
    in bin 0 and leaves every other bin exactly zero, bin 0 takes the chirp
    coefficient (32767, 0) under any setting, and only fine channel 4 (rows
    ``8c + 3``) carries power. The bench builds this run's stimulus itself and
    works out every output sum with its own short model of the inverse passes,
    the detector and the tree, so the run has no vector files. The settings
    are random apart from ``DET_SHIFT``, which is 11 in a first epoch of three
    sub-band blocks and 16 in a second epoch of one, after a core reset. The
    other runs use 6, which leaves shift bits 3 and 4 and most of the squares
    unchecked, since their large powers saturate.

    ``RUN`` is cleared once channel 7 of the first block is in. This falls
    about 1,550 cycles into the first frame, after the refill of bank 1 has
    started and before that of bank 2, so the frame can only end if its
    refills of banks 2 and 3 start with ``RUN`` clear. The bench then reads
    ``STATUS`` until bit 1 is 0 and sets ``RUN`` again. The run fails if the
    first read already shows bit 1 at 0, or if bit 1 is still 1 more than
    14,000 cycles after the write that cleared ``RUN`` has completed. The
    bound is one frame at its limit (11,500 cycles), plus one refill (2,100)
    that may have started just before the clear and outlast the frame, plus
    400 for the write to land, the synchronizers and the last ``STATUS``
    read. On the RTL bit 1 falls after 9,539 cycles. A copy of the RTL in
    which no refill starts while ``RUN`` is 0 fails at 14,129 cycles, with
    the frame waiting for bank 2. The run length in the table was measured
    on the RTL.

==============  =========  ======  ================  ===========
run             sub-band   output  records           run length
                blocks     blocks  (stim / exp)      (cycles)
==============  =========  ======  ================  ===========
``workload``    3          12      6,457 / 9,229     80,000
``reset_core``  0 + 1 + 1  8       8,551 / 6,155     74,000
``reset_reg``   1          4       2,382 / 3,077     36,000
``reset_both``  0 + 0      0       2,379 / 2         15,000
``stall``       2          8       5,446 / 6,153     83,000
``order``       7          28      14,026 / 21,533   170,000
``dm_rewrite``  2          8       4,406 / 12,307    58,000
``pulse``       2          8       4,401 / 6,153     58,000
``regs``        0          0       194 / 1           33,000
``levels``      3 + 1      16      8,804 / 12,306    132,000
all                                                  738,000
==============  =========  ======  ================  ===========

The run lengths are estimates, which the generator prints. It follows each
stimulus with 150 cycles a register access and one a beat, starts a frame of
11,170 cycles once the four partitions hold their blocks, the frame before has
ended and 2,048 cycles have passed since ``RUN`` was set, holds a segment until
its partition has loaded the block before it, and counts a sub-band block out
4,700 cycles after its odd frame. It adds the bench's 2,000 cycles of watching
for extra output at the end, and 25,000 cycles for the stall of the stall run.
The bench's own transfers in the register runs are not counted. For the
workload, stall, pulse and dm_rewrite runs the estimate came within 1% of the
cycle count of a bench run on the RTL. The order run is the longest, because each of its four errors closes a block of its own and
the marking of the last filled block must be seen to end. The files take 2.4
MB in all.

Mutants that survive
--------------------

The sign-off command plants 50 mutants at each level. With the ``levels``
run the bench catches all but the following. None changes an output in any
case that the bench can reach, for the reasons given, so they stand as known
weaknesses of the bench and not as faults. The reasons were worked out from
the RTL and are not proved formally.

=====================================================  =====================================================
mutant                                                 why no output changes
=====================================================  =====================================================
top: ``dde_sequencer`` ``last_inverse`` stuck at 0     ``pass_number`` reads 6 instead of 0 or 5 after the
as the condition of the pass count                     last inverse pass; only the twiddle index reads it,
                                                       chirp passes take their weight from the chirp RAM,
                                                       and the frame start clears it
top: ``dde_frame_ctrl`` ``start_now`` inverted for     ``frame_parity`` is then right exactly in the cycle
``frame_parity``                                       of ``frame_start``, the only cycle the collector
                                                       reads it
top: tree RAM read gate held open                      the shifter reads ``tree_data`` only in the cycle
                                                       after a read, on a fixed path with no stall, where
                                                       both versions hold the same word
top: lane operand clock gate held open                 the extra load takes the same pick and the same head
                                                       entry, which the operand queue writes no earlier than
                                                       the cycle after the pop (an assertion checks it)
top: collect RAM ``access`` stuck at 1                 writes have their own registers, and both readers
                                                       use the read register only in the cycle after their
                                                       own read
top: ``dde_chirp_gen`` ``prepare_start`` inverted      ``partial_3`` is cleared in the idle cycles that
                                                       always come before a start, and is ignored while
                                                       the adder is not valid
partition: chirp store ``local_reset`` stuck at 1      the generator always sends the odd coefficient in
                                                       the cycle after the even one, so the write word is
                                                       unchanged
partition: ``dde_sequencer`` pass count cleared in     nothing issues in ``IDLE`` and the frame start clears
``IDLE``                                               the count anyway
partition: squarer carry of row bit 27                 needs a Q component of at least 2,049 with given
                                                       bits 11:9 after the inverse passes; the bench's
                                                       signals stay below that, so it is not reached
=====================================================  =====================================================

Assertions from a random start
------------------------------

Every module with assertions judges them only once a reset has acted. A
reset writes a 16-bit code into a register that feeds nothing but the
assertions (``checks_armed``). In the top's modules each assertion also needs
that code to have stood eight cycles earlier (``checks_settled``, a ``$past``
of the code written into the assertion). Synthesis ignores both.

The second condition came from the sign-off's gate-level runs. The
synthesised partition netlist from the second random start stopped every
run at 3 ns on the row stage's check of beat positions (``g_stage[3]``, a
beat on lane 1 out of range), while the final netlist and the other starts
passed. In these runs everything outside the partitions is RTL, started from
the same random state.

- A top module's local reset comes from the pin through flops that power up
  at random: the two synchronizer flops, then one register for each unit of
  the dedisperser. That is three flops at most.
- Until the pin's reset has passed through them, these flops can pulse a
  local reset low for a cycle and release it again. With the code alone as
  the condition, such a pulse armed the checks, and the next cycles were
  judged on state that no reset had reached. A beat that the collector's
  input registers took from a partition's output registers is such state,
  since the partition's reset arrives two cycles after the collector's.
- The netlist does nothing that the RTL cannot do. The start state decides
  where a pulse falls, and a different netlist only hands out different
  random values. The failing draw itself cannot be watched, because every
  probe added to the build changes the draw. A build of the same run with
  probes stopped at 2 ns in the same way on the collect RAM's check
  (``g_collect[1]``), so every top module with the code was exposed, and the
  change covers all of them.

A power-up pulse falls within the first three cycles, and the minimum
``rst_n`` of 50 ns holds every local reset low for at least 49 cycles at
1 GHz. Eight cycles therefore keep the pulse out and still let the checks
judge from the first cycle after every reset. Verilator's lint warns about a
``$past`` of more than ten cycles. The term sits inside the assertions
because any added logic, even logic that synthesis removes, changed the
mapped netlist. A first version with a 32-cycle shift register of the reset
level gave 20,267 partition cells against 20,202 and 37,996 top cells
against 38,103, and was dropped.

The partition's modules first kept the code alone, since every random-start
run of the partition's own sign-off simulates it as a netlist. The top's
gate-level runs, however, simulate the partitions from their RTL inside the
top's final netlist, and top run 13's run from random start ``seed3`` stopped
at 3 ns on the partition's frame-start check in ``u_partition_1``: the top's
reset pipeline (two synchronizer flops and the link's two stages) had pulsed
the partition's reset in the same way. The partition's modules
(``dde_partition``, ``dde_butterfly_engine``, ``dde_chirp_store``,
``dde_overlap_buffer``) now carry ``checks_settled`` too, and the top's
gate-level runs pass, 20 of 20. The partition's unit bench also runs on
Icarus, which reads neither ``let`` nor ``$past``, so each of these checks
has a copy for Icarus (``__ICARUS__``) with the code alone, and the
``$past`` term stands in the other copy itself: Icarus's runs start from
unknown states, which leave the code unknown until a reset writes it. The
switch encloses assertions only, since the sign-off's design check fails a
switch that gives two tools other code (a first version with a ``let``
declaration under the switch failed it). Both synthesised netlists stayed
byte-identical, and the unit bench passes on Verilator and Icarus.

We forced the failing state in short RTL runs of ``+test=regs``, with
``force`` statements in a scratch build only:

==========================================  ========  =============================================
forced                                      RTL       result
==========================================  ========  =============================================
the dedisperser's unit reset registers low  previous  stops at 3 ns on the beat position check of
at the first edge and high at the next                ``g_stage[3]``, as in the sign-off run
two, partition 3 giving a lane 1 beat at
position 0
the same                                    current   ``BENCH PASS``
a lane 1 beat at position 0 in the          current   stops at 10,002 ns on the same check
collector's input registers of partition
3, one cycle at 10,001 ns
the same beat in the first cycle after the  current   stops at 178 ns on the same check
collector's power-up reset ends (177 ns)
==========================================  ========  =============================================

Runs on the current RTL:

===========================================  ==================================================
run                                          result
===========================================  ==================================================
Yosys with the flow's synthesis script,      both netlists byte-identical to those that the
both levels                                  layouts were built from (``cmp``)
``signoff run`` of the partition,            pass: 80 of 80 runs (ten runs, four starts, two
``--only gatesim``                           netlists), ``frame_cycles`` 11,027
``signoff run`` of the top,                  pass: bench, all ten runs (19.2 s in all), and
``--only bench,gatesim``                     gatesim, 80 of 80 runs, ``frame_cycles`` 11,027
chirp refill bench                           pass, 8,410 cycles
Verilator lint with ``-Wall``, the top and   clean (a 16-cycle ``$past`` failed it)
the dedisperser at 8 and 16 lanes
Icarus build of the partition's unit bench   builds (it failed while the partition's modules
                                             carried the new term)
===========================================  ==================================================

Not run after the change: coverage and mutants at either level, and the
unit benches of the top and the dedisperser. Mutants are drawn from the RTL
as Yosys reads it, which the change leaves as it was.

Open timing and model readings
------------------------------

The first sub-band block that uses a rewritten ``DM_CONST`` depends on when
the write lands against the refill of the block's even frame. After channel
``c`` of block ``X`` has been taken, that refill can still be ahead for block
``X`` when ``c`` is 0 to 3 and for block ``X + 1`` when ``c`` is 4 to 7, and
the write can also miss it. The model therefore gives two candidates for
every write made while traffic runs, and the expected file lists every
distinct combination as a variant. A write before ``RUN`` is set takes effect
from block 1.

The specification leaves a few points open, and the model reads them as
follows:

- A static write that is ignored sets ``ERROR`` bit 19 and leaves the count
  alone. The count counts input errors only.
- An error in the segment that stands for channel 0 (a wrong ``tuser`` other
  than 0 where channel 0 is expected, or a bad ``tlast`` on channel 0) fills
  the whole sub-band block with zeros, as for any other channel, so the
  blocks stay in step with the source. No run uses this case.
- A segment with a wrong ``tuser`` counts as an error and not as a discard.
  ``DISCARDS`` counts the segments opened while the input waits for channel 0,
  which includes the one opened by the beat after a late ``tlast`` when it is
  not channel 0. The remainder of a segment cut by a core reset is not
  counted.
- ``STATUS`` bit 2 is 0 during the discard up to the first ``tlast`` after a
  core reset, as the register's reset value says, and 1 from then on until
  channel 0 arrives.
- The interface gives no outcome for a write to ``DISCARDS`` in the cycle of a
  new discard. The model would read it as for ``ERROR`` (the new discard
  alone), but the vectors never write it while a segment is discarded.
- A zero-filled segment gives powers of exactly 0, because zeros pass the
  transforms unchanged.

Self-checks
-----------

``python3 -m pytest model`` runs the checks below. Each was seen to fail once
on the fault named in the table, put into a scratch copy of the model.

=========================================  ===========================================  ===============================
check                                      what it compares                             fault that made it fail
=========================================  ===========================================  ===============================
forward transform against FFT              16 blocks against numpy's FFT / 512,         conjugated forward twiddle
                                           worst error within 9 passes of rounding
                                           and twiddle error, rms under 1.5
butterfly, chirp, detector examples        hand-worked values, rounding and             truncating sum, wrong phase
                                           saturation                                   sign, kept samples from 9
chirp quadrants                            table output against the phase               wrong sign in quadrant 1
chirp compacts a dispersed pulse           DM block 3 chirp on a dispersed impulse:     chirp phase with the wrong sign
                                           over 90% of each fine channel's energy in
                                           one fine sample, under 50% without it
kept samples against linear convolution    DM block 3 chirp (103 samples of smear),     the earlier rule, which kept
                                           overlap-save in floating point against       coarse samples 128 to 511
                                           direct convolution: coarse samples 64 to
                                           447 within 3% rms, both 64-sample ends
                                           over ten times worse
tree delays                                trial ``d`` runs from 0 to ``d``, steps 0    delay tracing without the shift
                                           or 1
tree against shift-and-add                 exact joins equal the direct sum over the    wrong second-operand shift
                                           tree's own delays, and the real joins are 0
                                           to 160 above it
pulse across a block boundary              peak at trial 63, sum 40 of block 2, with    row mapping ``8c + g``
                                           nonzero offsets
collect ring                               ring reads against an unbounded history,     history before reset not
                                           stale contents before reset read as 0        zeroed
ring placement                             word and byte of a sample                    word from the low bits
channel 0 closes a block                   lost channel 7: fill, error, next block      ``tuser`` 0 dropped like any
                                           starts with the channel 0 segment            wrong channel
wrong channel                              drop, wait, ``DISCARDS`` counts the          discards not counted
                                           segments met while waiting
late ``tlast``                             the next beat opens a segment: channel 0     discard to the next ``tlast``
                                           is taken, another is discarded and counted
early ``tlast``                            fill from the bad segment on, wait           fill from the next channel
discards after reset                       cut segment not counted, whole ones are,     flush counted, count that wraps
                                           any write clears, saturation
segment starts and reset slip              a segment start inside a record and a        either guard removed
                                           ``tlast`` within four beats of a reset are
                                           refused
register rules, error count                clamp, commit, static writes, saturation,    clamp at 18, count that wraps,
                                           ``DISCARDS`` decode                          ``DISCARDS`` unmapped
``OFFSET_HI`` fields                       channel ``c`` in bits ``5(c-4) + 4`` to      fields at ``5c``
                                           ``5(c-4)``
static writes and refills                  ignored in the refill window, refused when   ``RUN`` alone holds them off,
                                           open, applied after a long idle, no window   open outcome taken as applied,
                                           after a second ``RUN``                       window after every ``RUN``
``STATUS`` after reset and data            0 after reset, wait bit, busy bit in the     wait bit during the discard
                                           window, not compared once data is taken      after reset
DM setting copy                            candidates 1 and 2; variants differ in       effect one block late
                                           blocks 1 and 2 of DM block 1 only
order run keeps time                       block ``b`` starts with channel 0 of source  ``tuser`` 0 dropped, marking one
                                           block ``b``; marking 1 to 6, block 7 clean   block too long
vectors are current                        ``tests/cases`` against a fresh generation   clamp at 18
stimulus round trip                        every stimulus file run through the model    ``IDLE`` records ignored
                                           gives the same expected file
=========================================  ===========================================  ===============================
