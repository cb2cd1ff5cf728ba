Partition sign-off on the flatter outline
=========================================

Partition run 11 took the 220.752 x 75.06 um partition from the placement of
run 10 through the clock tree, routing, both hold ECOs, GDS and the views,
and a full ``signoff run`` (``SIGNOFF FAIL``, 23 checks pass). The clock tree
stage now puts two RVT buffers after each scan input's port buffer.

==============================  ==================  ==================
figure                          run 9 (old outline)  run 11
==============================  ==================  ==================
setup slack, func, SS           +34.3 ps            +24.1 ps
hold slack, func, FF            +0.5 ps             +3.8 ps
hold slack, shift               -8.7 ps (TT)        +3.8 ps (FF)
IR drop, VDD (estimate)         0.75%               0.75%
DRC, LVS, routing               clean               clean
coverage, lines and branches    99.8%, 99.8%        99.8%, 99.8%
mutants, all and control        90%, 95%            93.3%, 95%
clock latency at SS             0.25 ns             0.24 ns
==============================  ==================  ==================

The shift hold miss on the scan inputs is gone, and its pending row was
removed. Three items fail and stand in ``signoff/pending``:

- ``clocks``: a register clock slew of 86.7 ps against 60 ps at TT on five
  registers (``u_butterfly_engine.chirp_op[*]``). They hang straight on a
  trunk net of the register tree (``clknet_1_1_0_clk_regs``), 75 um south of
  its buffer, where the SRAM clock buffers also sit. They need a leaf buffer
  of their own.
- ``electrical``: the scan enable reaches 13 pins of
  ``u_detector.d2_power[0][*]`` with 0.335 ns of slew at FF, against 0.32 ns.
- ``gatesim``: the synthesised netlist from the second random start stops at
  3 ns on an assertion of the top's row stage, before the reset has taken
  effect. The final netlist passes all ten runs from all four starts.

The project's own clock tree check reads 61.5 ps of register skew at SS
(limit 60 ps), between the same ``chirp_op`` registers (142.7 ps) and the
write registers of bank 0 (204.2 ps).

Both repairs change the partition's timing views, and the top had already
been placed on these, so they are left for an ECO stage of the partition
followed by a new pass of the top.
