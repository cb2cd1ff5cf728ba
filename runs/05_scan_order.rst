Chain order along the chain ports
=================================

In top run 4 (chains cut from one serpentine over the whole clk domain) a chain
could end anywhere, and chain 41 ended on a register-file flop at the west end of
the spine, 400 um from its output on the east edge::

    scan_out[41] (output)                 470.00  443.09   26.91 (MET)
    wire9418 ... wire9413 (BUFx6f_ASAP7_75t_L), 8 repeaters

Function gives the chain outputs the 500 ps output budget, since they carry register
values, so a chain's last flop should sit near the east edge.

Fix
---

The stitcher now cuts each domain into horizontal strips, one a chain, and runs each
chain west to east through its strip in 5.4 um columns, up and down in turn. The
chain then starts near the west edge, where the chain inputs are, and ends near the
east edge. In the partition the chain ports sit at the east end of the north edge,
so the same order serves there.

=========================  ===========  ===========
figure                     top run 4    top run 5
=========================  ===========  ===========
worst scan_out slack (ps)  26.9         168.7
worst slack (ps)           11.3         0.8
TNS (ps)                   0            0
=========================  ===========  ===========

The new worst top path is RTL: ``m_axis_tdata`` leaves the output stage through a
multiplexer of held words (``u_dedisperser.u_output.read_select[5]_reg``, a buffer to
18 loads, OAI22 and OR3, then the port buffer), so 469 ps of the 470 ps before the
output budget are spent after the register. Driving the port from a register would
give the budget back.

The partition's worst path moved to the detector's power sum
(``u_detector.d2_power[0][30]_reg``, 15.3 ps); its chains are 305 or 306 flops.

Still failing: the top's 15 clk chains held 738 or 739 flops, over the 700 limit
(see the first synthesis record).

Run 6 buffered the scan enable as well: the resizer skips nets under case analysis,
so ``scan_en`` had reached 11,251 scan flops through one buffer. The place stage now
releases the case analysis on ``scan_en`` and ``scan_in`` while ``repair_design``
runs. With the latest RTL (38,103 cells, 15 clk chains of 741 flops) the top's worst
slack is 15.4 ps (still ``m_axis_tdata``) and the partition's 16.2 ps, both with
TNS 0.

Not finished: a global route of the placed top (M2 to M7, 0.25 adjustment) ran over
20 minutes without reaching its congestion report, twice, so the top's congestion map
is not read yet.
