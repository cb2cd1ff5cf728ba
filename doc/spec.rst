Sprat-DDE specification
=======================

Sprat-DDE is a semi-coherent dedispersion engine for the FRB search
processor. It takes corner-turned coarse-channel voltages, removes the
dispersion inside each coarse channel by a chirp multiply in the frequency
domain for four coherent DM blocks, splits each coarse channel into eight fine
channels, detects power and dedisperses incoherently across a sub-band of 64
fine channels with a tree sum. The engine is built in ASAP7 at a 1.0 GHz core
clock as one top level (``sprat_dde``) with four copies of one hardened
partition (``dde_partition``, instances ``u_partition_0`` to
``u_partition_3``).

Ports, registers and the order of requests that can meet are given in the
Sprat-DDE interface document. This document gives the function, the numbers
behind it and the physical plan.

Data flow
---------

Time is cut into frames. In one frame each partition takes one 512-point
overlap-save block of one coarse channel through the forward transform and
through four DM blocks. The four partitions run in lock step, so a sub-band
block of eight coarse channels takes two frames: partition ``p`` serves coarse
channel ``p`` in the even frame and ``p + 4`` in the odd frame.

Each segment on the sample input is one whole overlap-save block of 512
samples of one coarse channel, whose first 128 samples repeat the end of that
channel's previous block. The engine therefore reads 512 samples of each
channel per sub-band block (2,048 a frame) from the port and advances 384 a
channel.

Partition units:

- Overlap buffer. Writes the next block into the overlap RAM while the
  current one is processed, and copies it into the transform banks in the
  load pass at the start of the next frame.
- Butterfly engine. One radix-2 decimation-in-frequency butterfly and one
  complex multiplier per cycle, shared by the 512-point forward transform, the
  chirp multiply and eight 64-point inverse transforms. The twiddles come
  from one table in logic.
- Detector. Squares and sums I and Q of the last inverse pass, keeps fine
  samples 8 to 55 of each 64, scales the power to 8 bits and sends two powers
  per cycle to the top.
- Sequencer. Runs the passes, the bank ping-pong, the chirp bank in use and
  the hand-shakes with the top.

Top units:

- Input distributor. Checks the segment order and writes each segment into
  the overlap RAM of the partition that serves its coarse channel.
- Chirp generator. Regenerates each chirp from the DM block's dispersion
  constant and the channel's frequency coefficients, one coefficient per
  cycle, broadcast to the partitions with one valid per partition.
- Collector. Builds whole 256-bit words from the partitions' powers and
  writes them to the collect RAM of the DM block.
- Tree sum. Six passes over the 64 fine channels of a sub-band give 64 trial
  DMs with delays of 0 to 63 fine samples across the sub-band, on top of a
  whole-sample offset for each coarse channel.
- Output stage. Streams the 16-bit sums to candidate search.
- Register port and register file. A four-phase request and acknowledge
  port on ``reg_clk``; the registers live in the ``clk`` domain.
- Frame control. Starts each frame in all partitions.

Number formats
--------------

A complex sample is 32 bits, with I (real) in bits 15:0 and Q (imaginary) in
bits 31:16, each a two's complement integer. A 64-bit memory word holds two
samples, element 0 in bits 31:0 and element 1 in bits 63:32.

``rnd(x, s)`` below is ``floor((x + 2^(s-1)) / 2^s)``, an arithmetic shift
right by ``s`` with rounding half up, and ``sat16(x)`` limits ``x`` to the
range -32,768 to 32,767.

Sample input
~~~~~~~~~~~~

Beat ``w`` (0 to 255) of a segment carries samples ``2w`` (bits 31:0) and
``2w + 1`` (bits 63:32). The overlap RAM word ``w`` holds beat ``w``
unchanged.

Transform banks
~~~~~~~~~~~~~~~

The butterfly engine works in place on 512 samples held in two of its four
256x32 banks. The four banks form two pairs (banks 0 and 1, banks 2 and 3);
each pass reads one pair and writes the other. Sample ``i`` (0 to 511) lies
in bank ``parity(i)`` of the pair (the XOR of all nine bits of ``i``) at
address ``i[8:1]``. Both operands of every butterfly (``i`` and ``i + h``,
with ``h`` a power of two) differ in one bit, so they lie in different banks
of the pair.

Butterfly
~~~~~~~~~

Every pass uses one butterfly on operands ``a`` and ``b`` with twiddle ``W``:

- ``s = a + b`` and ``d = a - b`` (17 bits a component);
- ``y0 = rnd(s, 1)`` for each component (this cannot overflow);
- ``p = d * W`` as a complex product of integers, real part
  ``dr*Wr - di*Wi`` and imaginary part ``dr*Wi + di*Wr``;
- ``y1 = sat16(rnd(p, 16))`` for each component.

Each pass therefore scales by one half. ``y0`` is written at position ``i``
and ``y1`` at ``i + h``.

Twiddle table
~~~~~~~~~~~~~

The table has 256 entries, ``T[k] = exp(-2*pi*i*k/512)`` in Q15::

    Tr[k] = min(32767, round_half_away(32768 * cos(2*pi*k/512)))
    Ti[k] = -min(32767, round_half_away(32768 * sin(2*pi*k/512)))

with ``round_half_away`` rounding to the nearest integer and ties away from
zero. The forward transform uses ``W = T[k]``, the inverse transforms use the
conjugate ``W = conj(T[k])``.

Forward transform
~~~~~~~~~~~~~~~~~

The load pass copies the overlap RAM into bank pair 0 (sample ``i`` of the
block at position ``i``). The forward transform is nine passes of 256
butterflies, with spans ``h`` = 256, 128, ... 1 (pass ``f`` = 0 to 8 has
``h = 256 >> f``). A butterfly of span ``h`` pairs ``i`` and ``i + h`` where
bit ``log2(h)`` of ``i`` is 0, and uses ``k = (i mod h) * (256 / h)``. Passes
alternate between the bank pairs, and the ninth pass (span 1) writes the
spectrum RAM instead: word ``i >> 1`` gets ``y0`` as element 0 and ``y1`` as
element 1.

After the transform, position ``i`` of the spectrum holds frequency bin
``bitrev9(i)``, and the bin values are ``X[f] = FFT(x)[f] / 512`` apart from
rounding. Bin ``f`` (0 to 511) stands for the frequency offset ``f`` for
``f`` below 256 and ``f - 512`` otherwise, in units of the bin spacing.

Chirp multiply
~~~~~~~~~~~~~~

The chirp pass of DM block ``k`` makes 512 products, one per cycle, with the
butterfly's multiplier (``a = X``, ``b = 0``, ``W = H``, result ``y1``, so
the product is ``sat16(rnd(X * H, 16))``). Product ``j`` (0 to 511) uses bin
``f = (256 + j) mod 512``: it reads spectrum position ``bitrev9(f)`` and
chirp coefficient ``f`` from chirp RAM ``k`` (word ``f >> 1``, element
``f & 1``), and is written at position ``j`` of the bank pair. Position
``64g + m`` then holds bin ``m`` (0 to 63) of fine channel ``g`` (0 to 7),
and fine channel 0 is the lowest frequency of the coarse channel.

Inverse transforms
~~~~~~~~~~~~~~~~~~

The eight 64-point inverse transforms run together as six passes of 256
butterflies, spans ``h`` = 32, 16, ... 1, inside each group of 64 positions,
with ``W = conj(T[(l mod h) * (256 / h)])`` for local index ``l`` (0 to 63).
After the sixth pass local position ``l`` holds fine sample
``n = bitrev6(l)``. The sixth pass is not written back: its two outputs of
each butterfly, fine samples ``n`` and ``n + 32`` with ``n`` = 0 to 31, go
to the detector.

Detector
~~~~~~~~

``P = I*I + Q*Q`` (31 bits, unsigned) and the 8-bit power is
``min(255, P >> DET_SHIFT)``, with ``DET_SHIFT`` from the register file.
Fine samples 8 to 55 of each fine channel are kept (kept index ``j = n - 8``)
and the rest are dropped. The chirp of a DM block at the channel's centre
frequency advances one half of the band and delays the other by up to 64
coarse samples, so the circular transform corrupts 64 coarse samples (8 fine
samples) at each end of the block, and both ends are dropped. Consecutive
blocks still join: block ``b`` covers coarse samples ``384b`` to
``384b + 511`` and keeps ``384b + 64`` to ``384b + 447``.

Chirp generation
~~~~~~~~~~~~~~~~

The chirp of DM block ``k`` for coarse channel ``c`` is built from the
block's dispersion constant ``D`` (32 bits, unsigned) and the channel's
coefficients ``C2`` and ``C3`` (32 bits, signed)::

    A2 = floor(D * C2 / 2^32)            (signed, 32 bits)
    A3 = floor(D * C3 / 2^32)
    phi(f) = (A2 * v^2 + A3 * v^3) mod 2^32      v = f for f < 256, f - 512 otherwise
    p = ((phi(f) + 2^21) >> 22) mod 1024         (phase in 1/1024 turn)

The coefficient ``H[f]`` is ``(cos, sin)`` of ``2*pi*p/1024``, taken from a
quarter-wave table ``S[x] = round_half_away(32767 * sin(2*pi*x/1024))`` for
``x`` = 0 to 256. With ``q = p[9:8]`` and ``x = p[7:0]``:

======  ================  ================
``q``   real              imaginary
======  ================  ================
0       ``S[256 - x]``    ``S[x]``
1       ``-S[x]``         ``S[256 - x]``
2       ``-S[256 - x]``   ``-S[x]``
3       ``S[x]``          ``-S[256 - x]``
======  ================  ================

The generator sends each chirp in the order ``v`` = -256 to 255, so that
``phi`` can be advanced by forward differences (``phi``, first, second and
third differences, all modulo 2^32). The partition pairs each even index
with the following odd one into one chirp RAM word.

Tree sum
~~~~~~~~

Row ``r`` (0 to 63) of the sub-band is fine channel ``g`` of coarse channel
``c`` with ``r = 8c + 7 - g``, so that the row number grows as the frequency
falls and later rows see the pulse later. Coarse channel 0 is the highest
frequency of the sub-band.

Let ``x_r[s]`` be the kept power of row ``r`` with sample number ``s``
counted from the last core reset: sub-band block ``B`` (the ``B``-th written
since reset, from 1) holds ``s = 48(B - 1) + j``. A sample with ``s < 0`` was
never written since reset and reads as zero. For block ``B`` with newest
sample ``N = 48B - 1``, and the DM block's coarse offsets ``o[c]`` (0 to 17
fine samples), the first pass reads::

    X0[r][t] = x_r[N - 127 + o[c] + t]       t = 0 ... 110

Pass ``p`` (1 to 6) joins groups of ``n/2`` rows into groups of ``n = 2^p``
rows. Output row ``G*n + d`` (group ``G``, trial ``d`` from 0 to ``n - 1``)
of pass ``p`` is::

    e = d >> 1
    Xp[G*n + d][t] = join(X(p-1)[G*n + e][t], X(p-1)[G*n + n/2 + e][t + d - e])

for ``t`` from 0 to ``110 - (2^p - 1)``, so rows shorten from 111 samples to
110, 108, 104, 96, 80 and 48. ``join`` is ``(a + b + 1) >> 1`` (8 bits) in
passes 1 to 5 and ``(a + b) << 5`` (16 bits) in pass 6. Row ``d`` of pass 6 is
trial DM ``d``, a delay of ``d`` fine samples across the sub-band on top of
the coarse offsets, and the 16-bit sum approximates the plain sum of the 64
powers.

Output
~~~~~~

Each sub-band block gives four output blocks, DM block 0 to 3 in order. An
output block is 768 beats: trial ``d`` = 0 to 63, and within it 12 beats of
four sums, sum ``t = 4i + q`` in ``tdata[16q+15:16q]`` of beat ``i``.
``tlast`` marks the last beat of each output block. ``tuser`` is 1 for every
beat of an output block whose sums include zero samples that stand in for lost
data (see Resets and Dropped segments).

Dispersion constants and offsets
--------------------------------

The chirps and the coarse offsets of a sub-band block must come from one
setting of the DM block. The register file keeps, for each DM block, a
programmed set (dispersion constant and eight offsets). A write of the
dispersion constant commits it together with the offsets last written. The
chirp generator copies the programmed set of DM block ``k`` when it starts the
refill of chirp bank ``k`` for coarse channels 0 to 3 (the refill that
prepares an even frame) and keeps that copy for the refill of channels 4 to
7. The copy travels with the sub-band block to the tree, which uses its
offsets. The first sub-band block with a new setting is therefore the first
whose even-frame refill of bank ``k`` starts after the write has landed in the
``clk`` domain, which is some 20 to 40 cycles before ``reg_ack`` rises; a
refill that starts in that window may take either setting. In steady state
that refill starts 3,182 cycles plus ``2,125k`` cycles into the odd frame
before the block. ``STATUS`` shows a setting that is written but not yet
copied.

The tree of a sub-band block reads history from the two blocks before it, so
the first two output blocks with a new setting apply its offsets to powers
that were partly de-chirped with the old constant. Only the third output block
after the change uses the new setting alone. These blocks are not marked.

The coarse offsets let the tree's trials search the residual DM around the
DM block. The chirp aligns the fine channels inside each coarse channel, but
neighbouring coarse channels stay apart by the dispersion delay between their
centres, and the straight slopes of the tree cannot remove that step. The
offset of coarse channel ``c`` is that delay in whole fine samples, relative
to channel 0. The collect ring holds 128 samples a row, of which the tree
needs 111, so an offset can be at most 17 fine samples; the register file
stores larger values as 17. This bounds the spread of the DM blocks that one
sub-band can serve, and software must choose the sub-band width or the DM
blocks so that the delay across the sub-band at a DM block is at most 17 fine
samples (136 coarse samples).

Frame schedule and budget
-------------------------

A frame is the sequence below; each pass waits until the last write of the
one before it has landed, because the banks are single-port.

========================================================  ========
step                                                      cycles
========================================================  ========
load pass (one overlap word, two samples, per cycle)      256
forward transform, 9 passes of 256 butterflies            2,304
4 DM blocks: chirp pass of 512, 6 inverse passes of 256   8,192
38 pass changes, each draining at most 11 cycles          418
total, against 11,500                                     11,170
========================================================  ========

The pass latency (read address to write, SRAM read included) is at most 11
cycles, and every cycle of it is paid 38 times. The 11,500-cycle frame is set
by the throughput of 1,536 new samples per 11,500 cycles, so the pipeline
cannot be lengthened to absorb it.

The chirp passes start at cycles 2,670, 4,795, 6,920 and 9,045 of a frame with
11-cycle drains. Chirp bank ``k`` of a partition is refilled only between the
end of chirp pass ``k`` in one frame and the start of chirp pass ``k`` in the
next, with one full flag a bank. A refill of one bank is 512 coefficients for
each of the four partitions, 2,048 cycles, so the four refills run from cycle
3,182 to about 11,605 and bank 3 is full 435 cycles into the next frame, long
before it is read at 9,045. A frame start waits only for the held blocks and
bank 0; chirp pass ``k`` waits for bank ``k``; no frame waits for a refill in
steady state. After a reset the banks fill at cycles 2,048, 4,096, 6,144 and
8,192, ahead of the first frame's chirp passes.

The tree does 34,944 sums per DM block (rows of 110, 108, 104, 96, 80 and 48
samples over 64 channels), 139,776 per sub-band block. The last pass is held
to four sums per output beat (768 cycles per DM block). With ``TREE_LANES``
adders working one sum per cycle, passes 1 to 5 take at least 31,872 /
``TREE_LANES`` cycles a DM block. Partly used words at row ends and the reread
of pass 6 operands add to that: the RTL takes 19,444 cycles a sub-band block at
8 lanes, 12,508 at 16 and 9,052 at 32, against two frames (22,340). The top
uses 8 lanes, the count nearest its planned size.

Collect and release
~~~~~~~~~~~~~~~~~~~

Collect RAM ``k`` holds DM block ``k``: 64 rows of 128 samples at 8 bits,
row ``r`` in words ``4r`` to ``4r + 3``, sample number ``s`` at ring position
``s mod 128``, which is word ``4r + (s mod 128) / 32`` and byte
``s mod 32`` of it. Each sub-band block adds 48 samples to every row. The RAMs
have no write mask, so a word that a block fills only in part is read,
merged and written whole.

The tree releases collect RAM ``k`` once its first pass of the sub-band block
has read it. Each partition holds the last inverse pass of DM block ``k``
until the top has released collect RAM ``k``. When ``m_axis_tready`` is held
low the tree stops, the collect RAMs are not released, the partitions wait
and the stall reaches ``s_axis_tready``. No data is lost or overwritten.

Clocks, resets and modes
------------------------

=============  ===========================================================
item           rule
=============  ===========================================================
``clk``        1.0 GHz in ``func``, 100 MHz in ``shift``
``reg_clk``    100 MHz, asynchronous to ``clk``
``rst_n``      core reset, active low, asynchronous at the pin
``reg_rst_n``  register port reset, active low, asynchronous at the pin
modes          ``func``; ``shift`` holds ``scan_en`` at 1
=============  ===========================================================

Every register has a synchronous reset. ``rst_n`` is synchronized to ``clk``
by a two-flop synchronizer and reaches the partitions through a two-stage
pipeline and their own input register. The ``reg_clk`` side is held in reset
while ``rst_n`` or ``reg_rst_n`` is low: each pin has a two-flop synchronizer
on ``reg_clk``, and their outputs are ANDed.

Minimum reset lengths:

- ``rst_n`` is held low for at least 50 ns. It must cover the ``reg_clk``
  synchronizer (three ``reg_clk`` periods, 30 ns, for the reset to arrive at
  any phase) and the core's synchronizer, the partition pipeline and one
  cycle for the clock gates (eight ``clk`` cycles), with margin.
- ``reg_rst_n`` is held low for at least 30 ns (three ``reg_clk`` periods).

Effects:

- ``rst_n`` resets everything. The logic sees the reset two to three cycles
  after the pin falls (the synchronizer), and the collector, the tree and the
  output stage one cycle after the rest of the logic. The input may still move
  a beat in those cycles; such beats are lost. The register file returns to its reset values
  (``RUN`` is 0), the collect history reads as zero, and partial work is
  dropped. After reset the input distributor discards input up to and
  including the first ``tlast`` and then waits for a segment of channel 0.
  ``s_axis_tready`` stays low until every partition is out of reset.
- ``reg_rst_n`` alone resets the ``reg_clk`` side of the register port only.
  The core, its registers and the data path carry on. A transfer cut by it
  takes effect entirely or not at all, and is not acknowledged.

Scan uses muxed scan flops throughout except the reset synchronizers. Clock
gates are the kit's ICG cell behind a wrapper, with the test enable on
``scan_en``; the wrapper's enable is the functional enable ORed with the
local reset, so a gated register always sees its synchronous reset. Chains
hold at most 700 flops and one clock domain each.

Port budgets
------------

A port budget is the part of a clock period that lies outside the level. It is
counted at the slow corner from the mean clock arrival at the level's own
registers. At the top these are the spine's registers: a partition's
registers lie inside a hardened block and count in the partition's own
budgets, so a flat timing of the top leaves them out of the mean too, and
reads each budget from the register that sign-off reads it from. Every level is timed with a setup uncertainty of 30 ps, a hold
uncertainty of 8 ps and 5% OCV, and every minimum delay is 0.

============================================  ===========  ============  ======  ============
ports                                         mode         clock         input   output
============================================  ===========  ============  ======  ============
``s_axis_``, ``m_axis_``                      func         ``clk``       450 ps  500 ps
``reg_``                                      func         ``reg_clk``   4 ns    4 ns
``scan_out``                                  func         its chain's           hold only
top's ``rst_n`` and ``reg_rst_n``             func, shift  asynchronous  1 ns
every other port but the clocks, ``scan_en``  shift        its clock     4 ns    4 ns
partition ports but ``clk``                   func         ``clk``       600 ps  600 ps
============================================  ===========  ============  ======  ============

The top's resets are bounded from the pin to the first stage of their
synchronizers, with no hold check. In function ``scan_en`` is held at 0 and
the chain inputs, which reach only scan inputs, are held at 0 as well.

The chain outputs have no setup budget in function. There a chain output
shows the last flop of its chain, and the chip reads it only while the chains
are shifted out at 100 MHz. Its only driver is that flop through buffers, so
shift mode times the same path against its 4 ns, and the value that a capture
leaves in the flop is strobed in the first shift cycle after it. Function
therefore has a false path for setup to every chain output, and keeps their
output delays, so that hold is checked as at any other clocked port.

At a partition port the top's register, the spine wires and the repeaters
take 600 ps of the ``clk`` period and the partition keeps 400 ps. The
partition holds its own chain outputs to that budget in function too, which
it meets, so that its timing view is written from constraints with no special
case on those ports.

The top times each partition through the partition's timing view. At every
port the view must give the setup and hold requirement of an input, and the
clock-to-output of an output, within 5 ps of the partition's netlist, in both
modes at SS and FF. The 5 ps is what the hold uncertainty of 8 ps leaves after
the 2.6 to 2.8 ps by which hold inside a partition moves between the
partition timed alone and the flat top.

Dropped segments
----------------

Segments are taken in channel order 0 to 7. A segment whose ``tuser`` is not
the expected channel, or whose ``tlast`` is not on beat 256, is an error. The
error register counts it, and the input distributor completes the current
sub-band block with zero samples for the bad segment and every channel after
it through channel 7. What happens to the segment itself depends on the case:

- A wrong ``tuser`` of 0 closes the block at once: the segment is taken as
  channel 0 of the next sub-band block, so a lost end of a block costs no
  time.
- Any other wrong ``tuser`` is discarded up to and including its ``tlast``.
- An early ``tlast`` ends the segment.
- After beat 256 without ``tlast``, the next beat is taken as the first beat
  of a new segment.

Except in the first case, the distributor then waits for a segment of channel
0, which starts an even frame. Segments of other channels met while it waits
are discarded and counted in a register of their own, because each group of
them is time that the output does not show. The sums of the filled sub-band
block and of the next two (whose history reaches back into it) carry
``tuser`` = 1.

The same marking follows a core reset: the first two sub-band blocks after it
read history that was never written, as zero, and carry ``tuser`` = 1.

Size of the top
---------------

The top's own logic is planned at 38,000 cells. The first estimate was
17,000, and the flow's synthesis of the RTL at ``TREE_LANES`` = 8 gives
38,103 cells, 11,213 of them flip-flops and 79 clock gates, without the
partitions and the RAMs. The sign-off bar of 1.5 times 34,000 cells holds.
Most of the growth lies in the register arrays listed below and in the logic
that loads and selects them.

The breakdown by unit comes from a synthesis with the same settings and the
hierarchy kept, which gives 44,810 cells in all. The flat run merges logic
across units, so the cell figures below are about 18% high. The flip-flop
figures match the flat run within 0.4%.

=================================  =====  ==========  =====================================================
unit                               cells  flip-flops  main content
=================================  =====  ==========  =====================================================
collector row stages (4)           9,048  3,100       fill buffer and held row of 48 bytes each, a partition
collector, rest                    4,360  761         input registers, offset copies, ring word, word select
tree shifter                       6,027  913         read select of six RAM words, word register, previous
                                                      word of each operand row, funnel
tree operand queue                 2,160  1,066       two entries of 65 bytes
tree lanes and control             2,991  571         operand picks, eight adders, write word, job control
collect RAM ports (4)              2,228  1,068       request, address and 256-bit read register
tree RAM ports (2)                 1,116  534         request, address and 256-bit read register
output stage                       603    254         queue of six beats
chirp generator                    8,240  938         phase polynomial and its multiplier, sine and cosine
                                                      tables in logic (1,432 cells), setting copies
register file                      4,051  1,067       channel and DM settings, staged offsets, counts
register port                      754    143         synchronizers, hold and read data registers
partition links (4)                1,716  548         edge registers of every partition port
input distributor                  1,381  264         input buffer, segment order, counts
frame control, resets, glue        135    27
=================================  =====  ==========  =====================================================

The arrays below are kept in flip-flops. Each is read in whole or in slices
while it is written, often in the same cycle, so none fits the project's
single-port 256-word RAMs, which also have no write mask.

- Row stages, 3,072 flip-flops. A partition's powers arrive one or two bytes
  a cycle at the positions their beats give, and the collector reads the
  whole 48-byte row in the cycle its slot comes. The held row waits for its
  slot while the next row fills.
- RAM read registers, 1,536 flip-flops. Every RAM output goes straight to a
  register, because the macros' 218 ps clock-to-output leaves no time for
  logic. The collector and the shifter read them from there.
- Operand queue, 1,040 flip-flops. The shifter writes one aligned word a
  cycle, and the lanes read the head entry one slice of ``TREE_LANES`` bytes
  a cycle, so a whole entry is held while the next one is written.
- Shifter's previous words, 512 flip-flops. Each output word of an operand
  row takes bytes from the row's previous word and from the new one.
- Settings, 1,408 flip-flops. ``CHAN_C2``, ``CHAN_C3``, ``DM_CONST`` and
  the committed and staged offsets (28 words of 32 or 40 bits) are read by
  the chirp generator for whichever channel and DM block it prepares, and by
  the port at any time. The generator's copies of each DM block's constant
  and offsets, and the collector's copies of the offsets, hold a setting for
  the blocks that use it after a later write.
- Output queue, 228 flip-flops. The lanes reserve a place two cycles before
  a beat arrives, so the queue holds the beats already on their way when
  ``m_axis_tready`` falls.

``TREE_LANES`` stays at 8, the accepted lane count nearest the planned size.
The plan named 16 and accepts 8 to 32, and throughput holds at 8 (19,444
cycles a sub-band block, against 22,340). More lanes add adders and wider
operand picks: in the first synthesis of the top, 16 lanes gave 44,779 cells
against 41,040 at 8.

Floorplan
---------

The die is a 1.6:1 rectangle of 447.552 x 279.72 um. A horizontal spine,
129.6 um tall, runs west to east through its middle, with the partitions in
the four corners. The spine's height is set by routing: a horizontal wire can
cross a 256x256 macro only on M6 or in the strips above and below it, and
some 800 nets cross each back-to-back pair of macros. Strips of 12 um
overflowed in global routing, and the 23 um strips of this outline route.

- The spine carries the data flow: register port, input distributor, chirp
  generator and frame control in its west 150 um, collector, tree and output
  east of them. The six 256x256 macros (33.25 x 84 um, all signal pins on one
  84 um edge) take about 275 um of the spine as three facing pairs (MY and
  R0) with channels of about 25 um between each pair, which hold the tree
  datapath, the read registers and the hold buffers of the macro inputs.
- Each partition is 220.752 x 75.06 um at 52% utilization (standard cells
  and macros over the core), with every pin on M5 along the edge facing the
  spine. A partition and its channel are 21 periods of the 10.8 um M7 straps
  wide. South partitions are placed R0 and north ones MX. The channels
  between the west and east partitions are at most 12 um.
- Inside a partition the ten macros line the outer edge, the ping-pong banks
  nearest the butterfly engine and the chirp RAMs nearest the refill pins.
- Partitions route M2 to M6, with power on M1, M2, M5 and M6. The top routes
  M2 to M7 and keeps a third of the M7 tracks free over the whole die, as
  evenly spaced routing blockages, for the chip's beam distribution. M8 and
  M9 carry power.
- Supply comes from a 50 um checkerboard of VDD and VSS bumps landing on M9,
  each on a 16 um pad of M9 straps of its own net.

Clock tree
----------

``clk`` enters on the west edge at 0.45 of the spine's height and ``reg_clk``
beside it. ``clk`` drives one BUFx12f 2 um inside its pin, which drives the
root of the top's tree and the partition branches, so that the pin carries
one buffer input and no wire. Both trees are built by the tree builder from LVT buffers (BUFx4,
BUFx8 and a BUFx12f root), with clusters of at most 20 registers within
40 um, timed with M5 wire (19 ohm/um). Every level is checked at SS, where the
tree is built, and at FF in the stage's reports.

- A register that the clustering leaves alone gets a BUFx8 leaf of its own,
  so no register clock pin hangs on a trunk net.
- The SRAMs' clock pins are taken off the tree while it is built. Each then
  gets a BUFx8 beside its pin, driven one level above the nearest
  free-running leaf, so that the SRAM clocks a little before its registers and
  its inputs need fewer hold buffers.
- Clock gates are leaves of the tree, and each drives a branch of its own. In
  the partition these groups come in up to 25 ps before the free-running
  registers, and a group early by more than 10 ps gets a BUFx2 ahead of its
  gate.
- At the top the tree is built without insertion-delay padding. Its gated
  groups then come in up to 190 ps after the free-running registers, from the
  gate and its branch. The groups are brought to the median register, one
  step a round for up to eight rounds: a gate later by more than 25 ps is
  lifted one level up the tree (30 to 60 ps), one gate a net a round and
  never onto a net with six loads, and an early group gets a BUFx4 ahead of
  its gate, or a BUFx8 ahead of its registers at each leaf for the
  free-running group. A group more than 40 ps from the median after the last
  round stops the flow. The SRAMs are hung on the tree after this balance.
  The groups are thus brought together mostly by the tree's own levels
  rather than by long delay chains, so that they track between SS and FF.
- A partition's registers come in its view's clock latency after its pin
  (195 ps at SS). The partitions' pins leave the top's tree and each gets a
  branch of BUFx12f from the clock port, one every 60 um, along the west edge
  and the partition's spine edge. All four branches have the length and
  buffer count of the longest, the shorter ones running past their pin and
  back, so they match at every corner. The top's tree and the partitions are
  then aligned at SS by BUFx4 at the root of the top's tree or ahead of the
  partition pins, whichever side is early. The branches share only the port
  buffer with the top's tree, so paths between the two pay the OCV derate
  from the buffer's output.

The figures of each build are in the clock tree run records.

Power
-----

The power virus is the testbench's workload run: full-scale random samples,
every partition in transform passes with all banks accessed each cycle,
chirps refilling and the tree running. Static IR drop must be at most 3% per
rail at 1.25 times that power, so at the virus power it is 2.4%, shared
between the levels: 0.9% inside a partition and 1.5% at the top. The SRAMs
carry no power model, so they are counted at 0.8 mW per 256x32, 1.2 mW per
256x64 and 4 mW per 256x256 at one access per cycle, and IR figures are
estimates.

Top power grid
~~~~~~~~~~~~~~

The top's share is 1.5% of 0.63 V, 9.45 mV per rail at the virus power. The
first sign-off run of the top put that power at 231.2 mW at SS, so each rail
carries 367 mA:

- 286.5 mA in the four partitions (45.13 mW each, from the partition's own
  run),
- 65.0 mA in the six 256x256 SRAMs (6.83 mW each, the kit's Liberty figure
  plus the 4 mW above),
- 15.4 mA in the top's own cells.

The 27 VDD bumps of the checkerboard carry 13.6 mA each on average. The load
is densest over the partitions (71.6 mA on 16,570 um2, 4.3 uA/um2), where
each VDD bump feeds one cell of the bump lattice, 5,000 um2, with 21.6 mA. The
grid is sized for that cell.

=====  ============================  ========  ============  ===============
layer  use                           width um  pitch a net   ohm/sq a net
=====  ============================  ========  ============  ===============
M1/M2  rails of the spine's rows     0.018     row           
M5     spine straps                  0.12      5.4           
M6     spine straps, partition pins  0.288     5.4           
M7     straps over the whole die     0.544     10.8          7.96 (north)
M8     straps over the whole die     1.6       5.4           1.35 (east)
M9     pad straps and mesh           1.6       2.88 step     1.47 (north)
=====  ============================  ========  ============  ===============

The sheet resistance of a net is the layer's 0.401 ohm/sq (the kit's value
for M7 to M9) times its pitch over its width. Vias are arrays:

- V6, where M7 lands on M6: 7 x 4 cuts at 78 nm (46 nm apart, the deck's
  minimum is 45 nm), 0.29 ohm.
- V7, M7 to M8: 7 x 21 cuts at 78 nm, 0.06 ohm.
- V8, M8 to M9: 14 x 14 cuts of 40 nm at 114 nm (74 nm apart against 57 nm),
  0.03 ohm.

How the layers are chosen:

- The top routes signals on M2 to M7, so M8 and M9 carry only power. The
  deck allows M8 and M9 at most 2.0 um wide and wants 1.0 um between wide
  edges, so M8 uses 1.6 um straps every 2.7 um, VDD and VSS in turn.
- M7 keeps a third of its tracks for the chip (1.8 um of every 5.4 um), and
  its straps take another 0.544 um, or 11 tracks with their spacing, which
  leaves 53% of M7 to the top's routing. 0.544 um is the widest M7 in the kit's width table, so M7 only
  connects M6 to M8, and the north-south spreading is done in M9.
- M9 is drawn by the grid script, since the pads of the checkerboard
  alternate nets along every row and column. The six straps of each 16 um
  pad run on up and down its column to 0.64 um short of the halfway line to
  the next pad, which is of the other net, so every pad is a 16 x 48.7 um
  column of its net's M9. Between pad columns, full-height straps alternate
  nets at the pad's step of 2.88 um: five on each side of each pad column
  and one on the halfway line, 17 straps every 50 um.
- The M8 and M9 of one net then form a sheet of 1.41 ohm/sq (the geometric
  mean of the two layers). Fed from a pad column (equivalent radius 16 um)
  and drawn evenly over a disc of 5,000 um2 (radius 39.9 um), its drop at
  the edge is J Rs / 2 (R^2 ln(R/a) - (R^2 - a^2) / 2) = 2.4 mV. This is
  optimistic: only the 16 um pad touches the bump, and from the pad alone
  (equivalent radius 9 um) the same formula gives 4.9 mV. The die corners
  lie 69 um from the nearest bump of one net, over partitions, and the
  design review's model of M7 to M9 puts up to 9.3 mV there at the virus
  power (11.6 mV at 1.25 times), at the partition landings.
- A partition has 294 VDD landings, 0.24 mA each. V6, up to 1.26 um of M7 to
  the next M8 strap of the net and V7 add about 0.3 mV.
- A partition's supply pins are its landings: 294 VDD and 280 VSS pieces of
  its M6 straps, 1.08 um wide, each covering one crossing of a 0.544 um M7
  strap, with the rest of every strap under the abstract's M6 obstruction.
  The top can connect nowhere else, the partition's own IR run is fed at the
  same points, and a tool that draws a block's current from its pins draws it
  at every landing, as the layout does.

That leaves about 6.7 mV of the share for the spine's own straps below M7 and
for the SRAMs. On a copy of the routed top with this grid, with each partition
fed at every landing, the command read 5.8 mV on VDD and 6.2 mV on VSS, the
worst at a clock buffer between the collect RAMs (run record 12). Built
into the flow with the partition's pins at its landings, the top read 5.05 mV
on VDD and 6.05 mV on VSS, 0.80% and 0.96% (top run 14); top run 24, the
signed-off layout, reads 6.47 mV and 5.81 mV, 1.03% and 0.92%, the worst on
VDD at the clock tree buffer ``clkbuf_3_4_0_clk``.

The first grid had M8 at 10.8 um a net (2.7 ohm/sq), M9 only on the pads and
M7 (7.96 ohm/sq) alone across M8. The same formula, fed from a 16 um pad, gives
18 mV for it, and the command read 13.5 mV with the partitions fed at every
landing.
