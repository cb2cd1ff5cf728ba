Partition routing and hold repair
=================================

The clock-tree database of run 7 was routed on M2 to M6 with a global-route
adjustment of 0.2, repaired for timing on global-route parasitics with both corners
loaded, and routed in detail with 8 threads.

Routing
-------

Global routing left no overflow and used 13.5% of the resources::

    Total          1629107        220499           13.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 165368 um

The repair at global route found 28 setup and 10 hold endpoints (SS setup -19.9 ps
before, +12.6 ps after, hold +8.0 ps). Detailed routing took 15 minutes and went
from 5,906 violations in the first pass through 770 and 614 to none.
``check_antennas`` has nothing to judge, since the technology LEF holds no antenna
rules.

Hold after extraction
---------------------

Timed on the extracted routing at each corner in a session of its own, setup had
+115 ps at SS, but hold missed in both modes::

    func  SS  worst slack min -12.46   tns -14.03
    func  FF  worst slack min -17.92   tns -411.22
    shift SS  worst slack min -20.04   tns -60.04

Most misses were SRAM inputs. The SRAM clock buffers drive the SRAM's 25 fF clock
pin, and with routed wires they arrive 20 ps behind the registers that feed the SRAM
at FF, where the placement estimate had put them 4 to 9 ps behind. The 50 ps hold
time of the SRAM view then decides. Global-route parasitics showed only 10 hold
misses, so the repair before detailed routing could not see them.

Repair on the routed block
--------------------------

``flow/eco.tcl`` repairs hold on the extracted routing, with both corners loaded and
the scan enable free. ``repair_timing -hold`` stopped at -10.8 ps (RSZ-0064) after
476 misses, and the 96 endpoints still under the 10 ps margin got a BUFx2 right at
their pins. Three ways to route the change were tried:

* Incremental global routing of the 885 touched nets stopped with
  ``GRT-0116 Global routing finished with congestion``, although the block uses
  under 14% of its resources.
* The same with ``-allow_congestion`` left 429 nets with pins outside their guides
  (``checkConnectivity break``), and the detailed router then crashed (exit 139).
* Every signal wire taken up and the block routed again: no overflow (13.7%),
  6,016 violations in the first pass and none at the end, 15 minutes.

The fresh routing moved the clock wires too, so a few hold misses came back, at the
scan inputs (up to -20 ps in shift mode at SS) and at three SRAM inputs (-1.7 ps in
func mode at FF). ``flow/eco_hold.tcl`` times shift mode, which checks the scan and
SRAM inputs alike, and put 42 delay buffers on the 33 endpoints under the margin in
three rounds. Incremental routing of the 296 nets that this touched crashed the
detailed router once more, so that stage also routes the block again.

================================  =============  =============  =============
figure                            routed         first ECO      second ECO
================================  =============  =============  =============
setup WNS, func SS (ps)           +115.0         +115.0         +115.0
hold WNS, func SS (ps)            -12.5          +5.1           +5.1
hold WNS, func FF (ps)            -17.9          -1.7           +0.4
hold WNS, shift SS (ps)           -20.0          -20.0          +30.4
hold WNS, shift FF (ps)           -17.9          -15.2          +10.3
register skew, SS / FF (ps)       not run        29.5 / 16.3    29.5 / 16.3
insertion, SS / FF (ps)           not run        191.6 / 110.0  191.6 / 110.0
global-route overflow             0              0              0
router violations                 0              0              0
================================  =============  =============  =============

These are the flow's own OpenROAD extraction and timing. Shift mode there leaves the
gated registers untimed, because OpenSTA passes no edge through a clock gate whose
scan enable is held at 1, and ``scripts/check_clock_tree.py`` failed on those
arrivals (``arrival inf / -inf ... is not a propagated clock``), so the make target
now checks func mode only. Sign-off times those registers, and its figures are in
``06_partition_signoff.rst`` (run 9).
