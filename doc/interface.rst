Sprat-DDE interface
===================

The engine has a sample input and a register port on its west edge and the
output on its east edge. The function behind them is in the Sprat-DDE
specification. All times are at the pins; "cycle" means a ``clk`` cycle.

Top-level ports
---------------

====================  ====  =====  ===========  ===========================================
port                  dir   width  clock        use
====================  ====  =====  ===========  ===========================================
``clk``               in    1                   core clock, 1.0 GHz
``rst_n``             in    1      async        core reset, active low
``reg_clk``           in    1                   register port clock, 100 MHz
``reg_rst_n``         in    1      async        register port reset, active low
``s_axis_tdata``      in    64     ``clk``      two samples a beat
``s_axis_tvalid``     in    1      ``clk``
``s_axis_tready``     out   1      ``clk``
``s_axis_tlast``      in    1      ``clk``      last beat of a segment (beat 256)
``s_axis_tuser``      in    3      ``clk``      coarse channel, read on the first beat
``m_axis_tdata``      out   64     ``clk``      four 16-bit sums a beat
``m_axis_tvalid``     out   1      ``clk``
``m_axis_tready``     in    1      ``clk``
``m_axis_tlast``      out   1      ``clk``      last beat of an output block
``m_axis_tuser``      out   1      ``clk``      output block includes zero-filled samples
``reg_req``           in    1      ``reg_clk``
``reg_write``         in    1      ``reg_clk``  1 for a write
``reg_addr``          in    16     ``reg_clk``  byte address, bits 1:0 ignored
``reg_wdata``         in    32     ``reg_clk``
``reg_ack``           out   1      ``reg_clk``
``reg_rdata``         out   32     ``reg_clk``  valid while ``reg_ack`` is 1 after a read
``scan_en``           in    1                   1 in ``shift``
``scan_in``           in    52                  chain inputs
``scan_out``          out   52                  chain outputs
====================  ====  =====  ===========  ===========================================

Scan chains 8p to 8p + 7 belong to partition ``p``, chains 32 to 46 and 48
to 51 (19 chains) to the top's ``clk`` domain and chain 47 to its ``reg_clk``
domain. The RTL declares
the ports; the chains are stitched in layout. The chain outputs are read only
in shift. In function they show the last flop of each chain and have no setup
budget (the Sprat-DDE specification, Port budgets).

Sample input
------------

The input is an AXI4-Stream slave: a beat moves when ``s_axis_tvalid`` and
``s_axis_tready`` are both 1 at a rising edge of ``clk``. The source must
hold a beat until it moves.

A segment is one overlap-save block of one coarse channel: 256 beats, each
with two 16-bit complex samples (sample ``2w`` in bits 31:0 with I in 15:0
and Q in 31:16, sample ``2w + 1`` in bits 63:32), ``tlast`` on beat 256.
``tuser`` on the first beat gives the coarse channel (0 to 7, channel 0 the
highest frequency of the sub-band) and is ignored on later beats. The first
128 samples of a segment repeat the last 128 of that channel's previous
segment; the engine does not check this.

Segments are expected in channel order 0 to 7, then 0 again.

===========================================  ==================================================
case                                         outcome
===========================================  ==================================================
expected channel, ``tlast`` on beat 256      taken
first beat's ``tuser`` is 0, another         error; the block is closed and this segment is
channel expected                             taken as channel 0 of the next block
first beat's ``tuser`` is another wrong      error; discarded up to and including its
channel                                      ``tlast``, then wait for channel 0
``tlast`` before beat 256                    error; the segment ends there, then wait for
                                             channel 0
beat 256 without ``tlast``                   error; the next beat is the first beat of a new
                                             segment, which must be channel 0
===========================================  ==================================================

After an error the engine completes the current sub-band block with zero
samples for the bad segment and all later channels through 7. While it waits
for channel 0, whole segments of other channels are discarded and counted in
``DISCARDS``, not in ``ERROR``. The filled sub-band block and the next two give
output blocks with ``m_axis_tuser`` = 1. Each error adds one to the error
count and sets its flag in ``ERROR``. An error where channel 0 is expected
fills a whole sub-band block with zeros.

``s_axis_tready`` is 0 while the core is in reset and until every partition
is out of reset. The reset reaches the port two to three cycles after
``rst_n`` falls, and a beat moved in those cycles is lost. After a core reset
the engine discards beats up to and including the first ``tlast`` (not
counted), then waits for channel 0. ``s_axis_tready`` can also be 0 between
beats at any time, for example while a partition still holds its previous
block or while the output is stalled.

Output
------

The output is an AXI4-Stream master. A beat is held, unchanged, until
``m_axis_tready`` is 1. Each sub-band block gives four output blocks (DM block
0, 1, 2, 3), each of 768 beats: trial DM ``d`` = 0 to 63 in order, each of 12
beats; beat ``i`` of a trial carries sums ``4i`` to ``4i + 3``, sum ``4i + q``
in bits ``16q + 15`` to ``16q``. ``m_axis_tlast`` is 1 on beat 768 of each
output block. ``m_axis_tuser`` is constant over an output block.

``m_axis_tready`` may be held low for any time. The engine then stops and
keeps all data, and the stall reaches ``s_axis_tready``.

A core reset cuts the output wherever it is, three to four cycles after
``rst_n`` falls: a beat that was offered is withdrawn and the cut block ends
without ``tlast``. Candidate search must be reset with the engine, or must drop
the beats after its last ``tlast`` when it sees the engine's reset.

Register port
-------------

The port is a four-phase level handshake on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` at 1.
2. The engine does the access in the ``clk`` domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``. The engine lowers ``reg_ack``, and the host
   may raise ``reg_req`` again once it sees ``reg_ack`` at 0.

``reg_ack`` rises five to six ``reg_clk`` cycles after ``reg_req`` and falls
within four ``reg_clk`` cycles after ``reg_req`` falls. It is never
1 while the ``reg_clk`` side is in reset, which is held while ``rst_n`` or
``reg_rst_n`` is low and reaches ``reg_ack`` within three ``reg_clk`` cycles of
the pin falling. A transfer cut by either reset is not acknowledged before the
reset ends and takes effect entirely or not at all. A request that is still
high when a reset ends, or raised before the second rising edge of ``reg_clk``
after it, is served as a new transfer, and ``reg_ack`` then rises up to eight
``reg_clk`` cycles after the reset ends. After ``reg_rst_n`` alone the core
keeps its registers.

Register map
------------

==========  =============  ======  ========  ==================================================
address     name           access  reset     fields
==========  =============  ======  ========  ==================================================
0x0000      ``ID``         RO      5D0E0100  identification
0x0004      ``CONTROL``    RW      0         bit 0 ``RUN``
0x0008      ``STATUS``     RO      0         bit 0 ``RUN``; bit 1 a frame or a refill is
                                             running; bit 2 input waiting for channel 0: 1
                                             while segments other than channel 0 are discarded,
                                             0 during the flush after a core reset, the drop of
                                             a wrong segment and a zero fill; bit 3 tree busy;
                                             bits 7:4 a ``DM_CONST`` write of DM block 0 to 3
                                             not yet copied
0x000C      ``ERROR``      RO/W    0         15:0 count of input errors (saturates at 65,535);
                                             bit 16 wrong ``tuser``; bit 17 early ``tlast``;
                                             bit 18 late ``tlast``; bit 19 static write
                                             ignored. Any write clears the register.
0x0010      ``DET_SHIFT``  RW, S   0         4:0 detector shift
0x0014      ``DISCARDS``   RO/W    0         15:0 whole segments discarded while waiting for
                                             channel 0 (saturates at 65,535): each run of beats
                                             up to a ``tlast`` counts once, whatever its
                                             length. Any write clears it.
0x0020+4c   ``CHAN_C2``    RW, S   0         31:0 quadratic coefficient of coarse channel ``c``
0x0040+4c   ``CHAN_C3``    RW, S   0         31:0 cubic coefficient of coarse channel ``c``
0x0060+4k   ``DM_CONST``   RW      0         31:0 dispersion constant of DM block ``k``; a
                                             write commits it with the staged offsets
0x0080+8k   ``OFFSET_LO``  RW      0         staged offsets of DM block ``k``, channels 0 to
                                             3: channel ``c`` in bits ``5c + 4`` to ``5c``
0x0084+8k   ``OFFSET_HI``  RW      0         staged offsets of channels 4 to 7: channel
                                             ``c`` in bits ``5(c-4) + 4`` to ``5(c-4)``
==========  =============  ======  ========  ==================================================

``c`` is 0 to 7 and ``k`` 0 to 3. Other addresses read as 0 and ignore
writes. Bits not listed read as 0.

- ``S`` marks a static register. A write to it while ``RUN`` is 1, or while a
  frame or a refill is still running (``STATUS`` bit 1), is acknowledged and
  has no effect; an ignored static write sets ``ERROR`` bit 19 and does not
  count. Chirp banks already full when a ``CHAN_C2`` or ``CHAN_C3``
  write lands keep their chirps, so the next sub-band block can still use the
  old coefficients in one of its frames.
- An offset field written above 17 is stored as 17.
- ``DM_CONST`` reads back the committed constant, ``OFFSET_LO`` and
  ``OFFSET_HI`` the staged offsets.
- Setting ``RUN`` lets frames and chirp refills start. Clearing it stops new
  frames and new refills from starting; a frame or a refill that has started
  completes. A running frame's own refills of banks 1 to 3 still start, since
  the frame waits for them, so ``STATUS`` bit 1 always falls. The input keeps taking segments into free partitions, and the
  tree and output keep working.

Where requests meet
-------------------

======================================================  ================================================
requests in one ``clk`` cycle                           outcome
======================================================  ================================================
``DM_CONST`` write and the chirp generator's copy of    the copy takes the old setting; the new one
that DM block                                           counts from the next even-frame refill
write to ``ERROR`` and a new error                      the register holds the new error alone (count 1)
read of ``ERROR`` and a new error                       the read returns the value before the error
new error with the count at 65,535                      count stays at 65,535, the flag is set
static write while ``RUN`` is 1                         ignored, ``ERROR`` bit 19 set
``CONTROL`` write clearing ``RUN`` and a frame start    the frame starts and completes
two requests on the register port                       cannot happen: one transfer at a time
======================================================  ================================================

Inside the engine the shared resources are ordered by hand-shakes, so no
order is free: the overlap RAM is written only while its partition holds no
block and runs no load pass; a chirp bank is written only while its full flag
is clear; a collect RAM is written only after the tree has released it; the
transform banks see at most one access a cycle each.

Partition ports
---------------

Every partition input and output is registered at the partition's edge,
except the clock, the scan ports, which go straight to scan flops, and
``scan_en``.

====================  ====  =====  ===================================================
port                  dir   width  use
====================  ====  =====  ===================================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous reset, active low, from the top's pipeline
``scan_en``           in    1      scan enable
``scan_in``           in    8      chain inputs
``scan_out``          out   8      chain outputs
``smp_valid``         in    1      one overlap RAM word
``smp_index``         in    8      its word address
``smp_data``          in    64     its two samples
``smp_commit``        in    1      the block is complete
``smp_ready``         out   1      a block can be taken
``chirp_valid``       in    1      one chirp coefficient
``chirp_bank``        in    2      chirp bank (DM block)
``chirp_index``       in    9      bin ``f``
``chirp_data``        in    32     coefficient
``chirp_full``        out   4      one full flag a bank
``pwr_valid``         out   2      lane valid
``pwr_data``          out   16     lane 0 in bits 7:0, lane 1 in 15:8
``pwr_block``         out   2      DM block
``pwr_channel``       out   3      fine channel ``g``
``pwr_position``      out   12     kept index ``j`` of lane 0 in 5:0, lane 1 in 11:6
``pwr_last``          out   1      last beat of a fine channel
``frame_start``       in    1      one-cycle pulse: start a frame
``frame_release``     in    4      collect RAM ``k`` may be written
``frame_busy``        out   1      a frame is running
``frame_held``        out   1      a complete block is held
``cfg_det_shift``     in    5      detector shift
====================  ====  =====  ===================================================

Rules at the partition's edge:

- ``smp_``: the top starts a block only when ``smp_ready`` is 1 and it has
  seen ``frame_held`` rise since its last commit to that partition. It then
  sends the words with ``smp_valid`` (any order, a word may be sent again)
  and finally ``smp_commit``, alone or with the last word. The commit sets
  ``frame_held``. The overlap RAM is read by the load pass of the next frame,
  after which ``frame_held`` falls and ``smp_ready`` rises.
- ``chirp_``: a refill of bank ``k`` is 512 coefficients, in any order that
  gives each even index just before the following odd one. The partition
  sets ``chirp_full[k]`` once it has written 256 words, and clears it at the
  end of chirp pass ``k``. The top starts a refill of bank ``k`` only when
  ``chirp_full[k]`` is 0 and it has seen it rise since its last refill of that
  bank.
- ``frame_``: the top pulses ``frame_start`` only when ``frame_held`` is 1,
  ``frame_busy`` is 0 and it has seen ``frame_busy`` rise since its last
  pulse. The partition ignores ``frame_start`` while it is busy. It runs one
  frame and waits before the last inverse pass of DM block ``k`` until
  ``frame_release[k]`` is 1.
- ``pwr_``: powers follow the detector's order, fine channel by fine channel,
  lane 0 with fine sample ``n`` and lane 1 with ``n + 32`` for ``n`` = 0 to 31.
  A lane is valid where its sample is kept.
- ``cfg_det_shift`` changes only while ``RUN`` is 0.
