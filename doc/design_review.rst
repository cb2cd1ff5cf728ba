Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported faults with a failing case each. A second reading of
the plan gave five more cases, and the fixes for those were reviewed in the
same way. The table keeps the result. Tests named here are runs of the
testbench (``+test=NAME``), RTL assertions, the project's own scripts or
layout runs. All of them have been run, except where a row says it is not
covered.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Frame start waited for all four chirp banks. Bank 3 is read until
       cycle 9,556 and takes 2,048 cycles to refill, so the frame grew to
       about 11,605 cycles. The rule "outside chirp pass k" also let the next
       channel's chirp overwrite bank k before this frame's pass k.
     - serious
     - One full flag a bank. Frame start waits for the held blocks and bank 0
       only, chirp pass k waits for bank k, and bank k is refilled only
       between pass k of one frame and pass k of the next.
     - ``workload`` (``FIGURE frame_cycles``, goal 11,500, at least four
       frames); RTL assertions that a frame start is never held by bank 0 in
       steady state and that a full bank is never written; own refill test
       (8,192 coefficients within one frame).
   * - A six-pass tree over 64 channels has delays of 0 to 63 samples, not
       16. For trial 63 the first output needs channel 63 at 47 samples before
       the row starts, so 47 of 64 trials were wrong in every block, and
       16-bit rows of 111 samples do not fit a 256x256 RAM.
     - serious
     - Collect RAMs hold 8-bit powers, 128 samples a row. Rows between passes
       are stored at 8 bits with the scaling of the specification (Tree
       sum), and the last pass gives 16-bit sums.
     - All data-path runs check every trial of at least three sub-band
       blocks against the model; ``pulse`` crosses a block boundary at trial
       63.
   * - With ``m_axis_tready`` low for about 25,000 cycles the tree stopped,
       frames went on, and the collector rewrote collect RAMs that the tree
       had not read.
     - serious
     - The tree releases collect RAM k after its first pass; each partition
       holds its last inverse pass of DM block k until then; the stall
       reaches ``s_axis_tready``.
     - ``stall`` (more than two frames low, then random gaps); RTL assertion
       that no collect RAM is written while not released.
   * - ``rst_n`` alone between segments while the channelizer went on (6, 7,
       0, 1 ...) left partitions 2 and 3 on channels 6 and 7 with the chirps
       of 2 and 3 for good. A reset inside a segment, a wrong ``tuser`` or a
       misplaced ``tlast`` did the same, and ``s_axis_tready`` could rise
       while partitions were still in reset.
     - serious
     - After reset, discard to the first ``tlast`` and wait for channel 0;
       errors are counted and resynchronize at channel 0 (see case 2 of the
       second reading for the zero fill); ``s_axis_tready`` stays low until
       every partition is out of reset.
     - ``reset_core`` (inside and between segments), ``order`` (wrong
       ``tuser``, early and late ``tlast``).
   * - A read raised the acknowledge on the ``clk`` side, ``rst_n`` fell,
       and the ``reg_clk`` side, which ``rst_n`` did not reset, gave
       ``reg_ack`` with cleared data while the core was in reset.
     - serious
     - The ``reg_clk`` side is reset by ``rst_n`` or ``reg_rst_n``;
       four-phase level hand-shake; ``rst_n`` lasts at least three
       ``reg_clk`` periods (50 ns specified).
     - ``reset_reg`` and ``reset_both``: resets in each cycle of a read and a
       write, alone and together, at the minimum length, and an access in
       the first cycle after each reset.
   * - A beat counter behind a clock gate enabled by ``tvalid & tready``
       never saw its synchronous reset, so ``m_axis_tlast`` was unknown after
       reset.
     - serious
     - The clock-gate wrapper's enable is the functional enable ORed with
       the local reset.
     - Four-state simulation (no control output unknown after reset) and
       gate-level simulation from random starts.
   * - Six 256x256 macros did not fit the east half of the spine: 199.5 of
       216 um, leaving about 5 um channels for 1,046 pin escapes, 512 read
       registers and the hold buffers.
     - serious
     - The macros take about 275 um of the spine as three facing pairs with
       25 um channels; the west units fit in 150 x 102 um.
     - Top placement and global route; CI floorplan check.
   * - "Parity of the index" read as the low bit put samples 0 and 256 of
       the first forward pass in one single-port bank; 13 of 15 pass kinds
       conflicted and the frame grew to about 18,300 cycles.
     - serious
     - Bank = XOR of all nine index bits, address = index bits 8 to 1.
     - RTL assertion that no bank sees two accesses a cycle, in every run;
       ``FIGURE frame_cycles``.
   * - Partition pins on M6 (horizontal) along a horizontal edge could be
       reached only from the reserved M7.
     - minor
     - Partition pins on M5.
     - CI floorplan check (pin sides and layers).
   * - The partition's IR analysis fed its M6 straps along their whole
       length while the top feeds them only where M7 lands, so about 1% of
       drop was counted at neither level.
     - minor
     - The partition's analysis feeds M6 only at the planned M7 landings.
     - Partition ``signoff`` ir check with those sources.
   * - One feed point per bump understated a 16 um pad and spent most of the
       top's IR share.
     - minor
     - Feed every M9 shape of the bump's net under its 16 um pad.
     - Top ``signoff`` ir check and the virus IR map.
   * - Tree cycle counts ignored the 64-bit output (four sums a beat).
     - minor
     - Corrected to about 19,000 cycles at 8 lanes, 9,500 at 16 and 5,400 at
       32, against 22,340.
     - ``workload`` at the chosen lane count.
   * - The RAMs have no write mask.
     - minor
     - The collector builds whole words, with a read-modify-write where a
       block fills a word in part; the refill pairs coefficients.
     - Model comparison in every data-path run.
   * - Configuration written while frames run gave a chirp that matched
       neither DM.
     - minor
     - A run bit; DM settings copied at the start of a refill (narrowed by
       case 4 of the second reading).
     - ``dm_rewrite``.
   * - The first sub-band block after reset reads history that was never
       written.
     - minor
     - The specification defines it as zero (case 5 of the second reading).
     - ``reset_core``; gate-level simulation from random starts.
   * - The kit's SRAM simulation model ORs a write into the old word.
     - minor
     - The project's own simulations use a corrected model.
     - Scan shift and four-state simulations.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At a DM block's own DM each coarse channel's eight fine channels are
       aligned by the chirp, but neighbouring coarse channels stay apart by
       the delay between their centres (8 fine samples in the example). The
       tree's straight slopes cannot align such a staircase, so no trial
       gathers more than 8 of the 64 channels. A model written from the plan
       has the same error.
     - serious
     - Each coarse channel's rows are read from an offset of whole fine
       samples (0 to 17, set with the DM constant), so the trials search the
       residual DM. The ring of 128 samples allows 17; the specification
       states the limit this puts on the DM blocks of a sub-band.
     - ``pulse`` (a dispersed pulse with nonzero offsets peaks at trial 63);
       the model's own test against a direct shift-and-add.
   * - A segment dropped in the second half of a sub-band block (channel 5
       with an early ``tlast``) left channel 4's block in partition 0 while
       the distributor waited for channel 0, which also goes to partition 0.
       Frame control waited for partitions 1 to 3 and the input hung.
     - serious
     - After an error the distributor completes the sub-band block with zero
       samples for the bad segment and every later channel through 7, marks
       the output (``tuser``) and then waits for channel 0.
     - ``order`` (errors in both halves of a sub-band block, error count,
       marking and all later output).
   * - A chirp referenced to the channel centre spans -64 to +64 coarse
       samples, so outputs 448 to 511 of a block take inputs wrapped round
       from its start. The detector dropped only the first 16 fine samples,
       so the last 6 to 8 kept powers of the outer fine channels were wrong
       in every block; a bit-exact model with the same rule agrees.
     - serious
     - Keep fine samples 8 to 55 (drop 8 at each end). Blocks still join and
       the counts are unchanged.
     - Model's own test against linear convolution; ``pulse``.
   * - A DM constant written at cycle 1,000 of an even frame took effect at
       the next refill, so channels 0 to 3 used the old DM and 4 to 7 the
       new one, and the tree summed a block that belonged to neither.
     - serious
     - The setting is copied only at the refill for channels 0 to 3 and
       reused for 4 to 7; the interface states which block is the first
       with it.
     - ``dm_rewrite`` (the output matches the old or the new setting
       block by block, never a mix).
   * - After a core reset the tree read 63 samples of power-up or pre-reset
       contents as history in the first block and 15 in the second.
     - serious
     - Samples numbered below 0 (older than the reset) read as zero, and the
       first two sub-band blocks after reset are marked with ``tuser``.
     - ``reset_core`` and gate-level simulation from random starts.

Review of the second reading's fixes
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The channel 7 segment of a source block is lost. The next segment is
       channel 0 of the next block, which the wrong-``tuser`` rule
       discarded; its channels 1 to 7 were then discarded while waiting for
       channel 0, so a whole sub-band block of time vanished without a mark
       and the engine ran one block behind the chip's other engines. A
       missing ``tlast`` on channel 7 did the same.
     - serious
     - A wrong ``tuser`` of 0 closes the block and is taken as the next
       block's channel 0; after beat 256 without ``tlast`` the next beat
       starts a new segment; whole segments discarded while waiting for
       channel 0 are counted in ``DISCARDS``.
     - ``order`` (lost channel 7 followed by channel 0, late ``tlast`` on
       channel 7, ``DISCARDS``).
   * - The tree cycle figures at 16 and 32 lanes (9,500 and 5,400) left out
       the 768 cycles of the last pass; they are 11,040 and 7,056.
     - minor
     - Figures corrected; both still fit two frames.
     - ``workload`` at the chosen lane count.
   * - A new DM setting first applies to sub-band block B, but the trees of
       B and B+1 read history that was de-chirped with the old constant, and
       the block at which the switch happens could not be seen.
     - minor
     - The specification states that two output blocks mix the settings;
       ``STATUS`` bits 7:4 show a written setting that is not yet copied; a
       refill starting between the write landing and ``reg_ack`` may take
       either setting.
     - ``dm_rewrite`` (each candidate switch block is a variant of the
       expected output).
   * - The ports kept moving beats and ``reg_ack`` stayed 1 for the
       synchronizer delay after a reset pin fell, against the interface's
       wording.
     - minor
     - The interface states the two to three cycle window and that such
       beats are lost.
     - ``reset_core``, ``reset_reg``, ``reset_both``.
   * - A core reset in mid-output withdrew an offered beat and ended a block
       without ``tlast``, against the output rules.
     - minor
     - The interface states the reset exception and what candidate search
       must do.
     - ``reset_core`` (the bench accepts a cut prefix before each reset).
   * - With ``RUN`` cleared during a frame, a ``DET_SHIFT`` write landed in
       the middle of the frame, so the rows of one DM block were scaled by
       two shifts.
     - minor
     - Static writes are also ignored while a frame or refill is running
       (``STATUS`` bit 1).
     - ``regs``.
   * - ``frame_busy`` reaches the top three cycles after ``frame_start``, so
       the rule allowed a second start of the same held block.
     - minor
     - The top waits to see ``frame_busy`` rise after each start, and the
       partition ignores a start while busy.
     - RTL assertion in frame control; every data-path run.
   * - ``OFFSET_HI`` bit positions read literally fell outside 32 bits; the
       outcome of an ``ERROR`` read meeting a new error was not given; the
       sample count per sub-band block was misstated.
     - minor
     - Corrected in the interface and the specification.
     - ``regs``.

Review of the wider scan interface
----------------------------------

The top's ``clk`` domain held 11,118 scan flops in 15 chains of 741 or 742,
over the 700-flop limit. The scan ports were widened from 48 to 52 bits, and
chains 48 to 51 joined the ``clk`` domain (19 chains of 585 or 586). The
change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - No test shifts a pattern through any chain, so a chain broken by a
       clock gate that stays shut in shift, or by a wrong inversion, would
       pass the structural trace of the floorplan check.
     - moderate
     - A scan shift simulation of the final netlists of both levels.
     - Scan shift simulation, run by ``make signoff``.
   * - With port 51 left out of the chain list, the stitcher cut 18 chains of
       617 or 618 flops and the floorplan check passed, while ``scan_in[51]``
       stayed unconnected against the interface.
     - minor
     - The floorplan check requires every scan port index, those of the
       partitions and the listed chains, exactly once.
     - ``scripts/check_floorplan.py`` (scan ports).
   * - The heads of chains 48 to 51 are sample link registers behind clock
       gates, 15 to 22 um from their chain inputs, the pattern of the
       partition's short shift hold.
     - minor
     - Two delay buffers after each scan input's port buffer, at both levels.
     - Sign-off shift hold of the routed top.
   * - A lint waiver and the sign-off configuration's comment on the chain
       output budgets described the old ports.
     - minor
     - Corrected.
     - Verilator lint.

Clock tree of the top, second pass
----------------------------------

The new tree (the specification, Clock tree) was reviewed against the
requirements before its first flow run. Each fault was shown with figures
from the kit's Liberty and the M5 wire model.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A BUFx4 ahead of all the free-running registers of a leaf drives a
       cluster sized for a BUFx8: 20 registers and 111 um of wire give 91 ps
       of slew at SS and 60 ps at TT.
     - serious
     - The free-running registers of a leaf are delayed by a BUFx8.
     - Clock slew of the tree stage at SS and FF, and sign-off's clocks check.
   * - Five gates lifted onto one BUFx12f trunk in a round raise its load
       from 36.5 to 116 fF, its slew to 128 ps at SS, and make every register
       below it 35 ps later, unmeasured.
     - serious
     - One gate a net a round, none onto a net with six loads, and each
       round timed afresh.
     - Gate balance report of the tree stage; sign-off's clocks check.
   * - A group that the rounds cannot bring in goes on to routing without a
       word.
     - moderate
     - A group more than 40 ps from the median register after the last
       round stops the stage.
     - The tree stage (``make cts``).
   * - The SRAMs were hung on the tree before the balance delayed the
       free-running leaves, which would leave them 58 to 86 ps before their
       registers.
     - moderate
     - At the top the SRAMs are hung after the balance, on the leaves as
       they then stand.
     - ``5_cts_sram_leaves.txt``; SS setup into the SRAM pins at sign-off.
   * - The plan said no delay chain is built, while the balance can put one
       buffer a round ahead of a group for eight rounds, and the partitions
       are aligned at SS only (a 48 ps wire share of each branch would leave
       them about 19 ps late at FF). The branches share no clock path with
       the top's tree, so each crossing path pays about 41 ps of OCV at SS.
     - moderate
     - The plan states the buffers a round and the SS alignment. The FF
       offset of the partitions is measured in the tree stage's FF report;
       the OCV on crossing paths stands, and hold repair covers it.
     - Stage reports of the tree at SS and FF; sign-off's slack and clocks
       checks.
   * - A gate lifted off a buffer that the balance had put ahead of it left
       that buffer with no load.
     - minor
     - A buffer left without a load is removed.
     - Gate balance report; sign-off's netlist checks.
   * - The plan named a BUFx4 for the partition's early gates, whose setting
       is a BUFx2.
     - minor
     - The plan names the BUFx2.
     - Reading of the settings.

Top power grid
--------------

The top's new grid (the specification, Top power grid) was reviewed against
the requirements after it had been built into the power grid stage and before
a sign-off run on it. The reviewer's figures come from the kit's technology
LEF, its rule deck on small test cells and a resistor model of M7 to M9.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The derivation works at the virus power (367 mA a rail), not at 1.25
       times it.
     - none
     - No change: the top's share of 1.5% is defined at the virus power, as
       3% at 1.25 times is 2.4% at the virus power, and drop is linear in the
       current. The plan says so.
     - Sign-off ``ir`` of the top, and ``make ir-map``, which scales the sum of
       both levels by 1.25 against 3%: both ran and passed in top run 14
       (0.80% and 0.96%; 1.94% and 2.05% at 1.25 times).
   * - The mesh term takes the whole 48.7 um pad column at bump voltage; with
       only the 16 um pad as the source the term is 4.9 mV, not 2.4 mV.
     - serious
     - The estimate in the plan is marked optimistic; the figure that counts
       is the sign-off run's, whose sources are the pads' straps only.
     - Sign-off ``ir`` of the top on the new grid: ran and passed in top run
       14, fed at the pads' straps only (0.80% and 0.96% against 1.5%).
   * - The die corners lie 69 um from the nearest bump of one net, over
       partitions at full density. A resistor model gives 11.6 mV on VDD at
       the north-east corner and 9.7 mV on VSS at the south-west corner at
       1.25 times the power, at the partition landings, which the top's worst
       cell does not show.
     - serious
     - Open. The bump map's phase is a given of the package; the drop at the
       landings must be added to the partition's own drop. Since top run 14
       the partition's supply pins are its landings, the command ties them
       to one node, and ``make ir-map`` adds that node's drop (2.2 and
       2.3 mV) to the partition's own; a single landing far from the bumps
       is still not seen apart from the others.
     - ``make ir-map`` (passes); the voltage at single landings is not
       checked, which the README lists.
   * - The V6 arrays at the landings break the deck's rule V6.M7.AUX.2, and
       every V7 breaks V7.M8.AUX.2, even the kit's own via.
     - minor
     - No change: the first grid's top already had 12,343 and 144,248 such
       markers, and sign-off counts both rules among those that stock
       blocks break too.
     - Sign-off ``drc`` of the top.
   * - The bump lattice's phase and polarity follow from the die size; an
       engine abutted one die width east would see the other net's bumps
       over its pads.
     - moderate
     - The integration notes give the lattice (first VDD pad and pitch) as a
       placement constraint on the chip.
     - Integration notes.
   * - The plan says the straps leave 57% of M7 to the top; with the strap
       spacing counted it is 53%.
     - minor
     - Corrected.
     - Reading of the plan.
   * - Three of the partition's grid settings (the landing pitch and
       offsets) are read by no stage.
     - minor
     - Left: removing them rebuilds the partition; they document where the
       top's M7 straps cross.
     - None.

Clock port buffer of the top
----------------------------

A buffer at the top's clock port, ahead of the tree's root and the partition
branches, was reviewed against the requirements before its first flow run,
with figures from the kit's Liberty and the M5 wire model. It was first built
in top run 21, which missed hold by 4.99 ps at FF on a scan link with no cell
between its registers (run record 24), and is in the flow from top run 24,
whose ECO takes such a link's launching flop to RVT (run record 25).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The one BUFx12f beside the pin drives the tree's root and the first
       buffer of each of the four partition branches, so their inputs see
       its output slew, estimated at about 100 ps at SS, where they saw the
       port's.
     - moderate
     - No change: the registers' clock slew is set by the leaves, and the
       root and the branches are balanced on the tree as built.
     - Top run 21's final reports: 53.0 ps at the buffer's output at SS,
       where the port net of top run 20 had 182.8 ps behind the
       constraints' driving cell.
   * - The timing views give the ``clk`` pin one lumped capacitance and
       scalar checks, so they hold only for the clock slew at the pin that
       they were written with; a chip clock with a slower edge moves every
       arc.
     - moderate
     - The integration notes give the pin's load in each model and the
       slew that the models assume.
     - Top run 24's models: 2.44, 2.62 and 2.90 fF at SS, TT and FF, timed
       at 19.2 ps (SS) and 9.8 ps (FF).
   * - A later stage that took the port buffer for any other buffer, or
       found it by a name that a tool had changed, would drive the branches
       from the port net again.
     - minor
     - The tree stage finds the buffer as the one load of the port net and
       stops unless the port drives that buffer alone.
     - The clock tree stage of top runs 21 and 24.
   * - The plan said the partition branches share no clock path with the
       top's tree; with the buffer they share it.
     - minor
     - The specification says so: the OCV of paths between the two counts
       from the buffer's output.
     - The specification, Clock tree; top run 24's sign-off.

Found by the testbench work
---------------------------

These faults were found while tests were written for surviving mutants, not by
a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``RUN`` cleared after the refill of chirp bank 1 had started but
       before that of bank 2: chirp pass 2 waited for bank 2 for as long as
       ``RUN`` stayed clear, ``STATUS`` read 0xC2 after 30,000 cycles, and
       software waiting for bit 1 to fall before static writes would wait
       forever.
     - serious
     - While a frame runs, refills of its banks 1 to 3 start without
       ``RUN``; only the refill of bank 0, which is for the next frame,
       needs it. The interface says so.
     - ``levels`` (``RUN`` cleared in mid-frame, ``STATUS`` bit 1 must fall).
