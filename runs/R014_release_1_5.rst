=======================================
R014 Release 1.5 Sign-off
=======================================

Release 1.5 was built in a fresh clone of commit 2fb83e6 with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make handoff
THREADS=8, from 2026-12-26T15:50Z to 17:26Z (96 minutes, with make ci
running beside it). make signoff rebuilt release 1.4 from its own commit
and found its final DEFs and partition abstract equal to
eco/release_1_4.sha256, laid out both levels from rtl/ with all layers, ran
the sign-off command on the partition and then on the top, and then the own
checks and tests, the stuck-at coverage, the proofs against releases 1.2 and
1.4, the testbench at 7.349 ns and the power runs of both grades. Both levels
gave SIGNOFF PASS in func, func136, shift and capture, and every own check
and test passed; the stuck-at coverage fell short of its 95% target as
tb/pending lists it. make handoff wrote and read back every view of the four
modes. The final DEFs are those of the working layouts from which the
documents' figures were read (SHA-256 3564dd8c... for the partition and
8442d4fd... for the top).

The clone stood in a folder with no lock folder beside it, so the sign-off
command's lock check was not applicable in this run (N/A at both levels).
signoff lock passes in the working tree, and make ci runs it.

Three changes landed after the release commit, none of which moves a layout.
The floorplan check counts a delay cell at the root of the scan enable tree
as a buffer (hold repair put one there, and make ci's floorplan check had
failed all 430 partition flops on it). make activity-check gained probes of
both provisioning banks' MEN, and make capture-test-faults a fault on the
top's sys_clk mux select, for two mutants that had survived the sign-off
check. In the release clone brought to commit 0a25cb4, make floorplan-check,
make activity-check, make activity-faults and make capture-test-faults
passed on R014's layouts (the last in 1,280 s). make ci passed from clean
clones of 0a25cb4 (23 minutes) and of 5d3d607 (25 minutes) with an empty
HOME, beside the run and after it.

The release puts the reset network under test control (specification,
sections 3.3 and 3.6). The lines below are taken from the run.

::

    release-1-4-check: PASS
    PASS  crossings    13 of 13 items passed, 7 s
    PASS  frozen       4 of 4 items passed, 17 s
    PASS  slack        78 of 78 items passed, 18 s
    SIGNOFF PASS vtsel_line: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    PASS  crossings    10 of 10 items passed, 64 s
    PASS  frozen       4 of 4 items passed, 85 s
    PASS  slack        90 of 90 items passed, 257 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       7 of 7 items passed, 54 s
    SIGNOFF PASS vtsel_top: 31 passed; not applicable: lock, rebuilt, record

    RESULT mode capture corner slow_1p08V_125C  setup_wns   3.913 hold_wns   0.358 endpoints 19047
    RESULT mode capture corner fast_1p32V_m40C  setup_wns   7.256 hold_wns   0.126 endpoints 19047
    capture-test-faults: PASS, every planted fault fails the test and every listed miss ends as listed
    scan-entry-exit: PASS
    scan-entry-exit-faults: PASS, every wrong order and fault of the lists is detected
    FIGURE test_coverage 86.96
    FIGURE test_coverage 91.33
    atpg-coverage-listed: PASS, below the target as tb/pending lists it (row atpg-coverage)
    atpg-fault: PASS, the planted redundant faults are reported undetected and redundant
    lef compare: PASS, size and 80 pins equal the reference's
    equivalence release 1.2: PASS
    equivalence release 1.4 line: PASS
    equivalence release 1.4 top: PASS
    equivalence release 1.4 flat: PASS
    bench-136-faults: PASS, every fault fails the target
    bench-136: PASS, 16 of 16 runs
    grade-power: PASS vtsel_line.grade: power_mw=11.207 sequential_power_mw=1.3172 clock_power_mw=0.50967 macro_power_mw=9.2155 ir_drop_pct=0.025167
    grade-power: PASS vtsel_top.grade: power_mw=57.614 sequential_power_mw=3.3415 clock_power_mw=2.3684 macro_power_mw=51.269 ir_drop_pct=0.0315
    grade-power: PASS
    views check: PASS, 0 failures

1 The Change
============

The first layout of the new RTL showed three faults of the flow, each fixed
before the release run. The floorplan's dead-logic pass removed both
partition observation registers and the gates that fed them ("Removed 8
unused instances"), since only the scan chain, stitched later, reads them;
they are now held through that pass. The pin placer moved 48 east pins of
the partition by one slot (0.84 um), which the frozen check failed; the
partition's pins are now fixed from release 1.4's final DEF. The merged
partition view's rst_n tables stood up to 3.2 ns above the functional
modes' views, since rst_n now reaches every reset pin in capture; the view
check now compares the capture views too, and allows rst_n alone 700 ps of
pessimism, which comes from paths to the SRAM enables that no mode has
(timing constraints document, section 9).

In capture rst_n now times a reset tree. The flat check's worst setup in
capture is a recovery check of rst_n at u_pair_banks.state_read[106], with
+3.913 ns at the slow corner, and its worst removal is +0.147 ns at the fast
corner (specification, section 9). The top's crossing entry for rst_n in
shift was removed, since the shift constraints hold rst_n at 1 and the
crossing check found nothing under it.

2 Slacks by Mode and Corner
===========================

The sign-off slacks of R014 are listed below in ns, setup and hold, from
both levels' report.json.

=========  ================  ================  ================  ================
Mode       Partition slow    Partition fast    Top slow          Top fast
=========  ================  ================  ================  ================
func       +1.418, +0.180    +2.620, +0.074    +1.345, +0.279    +2.224, +0.048
func136    +0.231, +0.180    +1.433, +0.074    +0.158, +0.279    +1.037, +0.048
shift      +7.460, +0.394    +8.646, +0.131    +5.274, +0.368    +7.851, +0.109
capture    +5.403, +0.327    +7.479, +0.097    +3.948, +0.368    +7.246, +0.109
=========  ================  ================  ================  ================

R013's slacks were, at the partition and the top, func +1.421 and +1.314,
func136 +0.234 and +0.127, shift +7.258 and +5.638, capture +6.842 and
+5.013 for setup, and the worst hold +0.064 and +0.049. The capture setup
fell at both levels because rst_n's recovery at every reset pin is now
timed there. Every class of path is compared with release 1.4's in the
specification (section 9).

3 Clock Trees
=============

The own clock-tree check's figures at the slow corner are listed below.

========================================  ==================  ==================
Clock, slow corner                        R013                R014
========================================  ==================  ==================
sys_clk insertion, skew (5.1, 0.8 ns)     1.768, 0.374        1.844, 0.390
rx_clk insertion, skew (2.7, 0.5 ns)      0.770, 0.271        0.810, 0.284
scan_clk insertion, skew (5.1, 0.8 ns)    2.530, 0.527        2.570, 0.525
scan_clk window delivered, slow           -0.396 to +0.045    -0.385 to -0.007
Worst clock-path slew (0.5 ns)            0.173               0.190
========================================  ==================  ==================

4 Test Logic
============

The tests of the new test logic ran on the final netlists of this run. Their
results are listed below.

========================================  =============================================================
Test                                      R014
========================================  =============================================================
Capture test (make capture-test)          passes at both levels; 1,792 patterns at the partition and
                                          224 at the top, 768 and 96 of them with rst_n low through,
                                          before or after the capture edge
Capture test faults                       every planted fault caught: each synchronizer's output and
                                          both stage clears, the line-loss reset, the top's four
                                          state-bank enable gates' reset inputs; the partition's six
                                          enable gates' reset inputs and the top's shared provisioning
                                          term end as listed misses (1,088 s)
Scan entry and exit (both netlists)       passes; 4,415 flops chained, 35,320 bits compared, 0 failures
Scan entry and exit, wrong orders         every required wrong order and fault detected; the orders that
                                          the notes only recommend pass as listed
Stuck-at coverage, partition and top      86.96% and 91.33% (target 95%, row atpg-coverage)
Planted redundant fault                   reported undetected and redundant
rtl/ with scan_mode at 0 against 1.4      equivalent at the partition, the top with boxes and the top
                                          flat; both planted functional faults detected
Bench at 7.349 ns (make bench-136)        16 of 16 runs; every planted fault detected
========================================  =============================================================

The coverage's sampled verdicts were checked against the simulator on the
same netlists by make atpg-crosscheck before the release run (20 of 20 at
each level, Stuck-At Test Coverage, section 4); that target takes about 27
minutes at the top and is not part of make signoff.

5 Power at Both Grades
======================

Power at the typical corner on the workload of seed 1 is listed below, from
make grade-power. The 116.64 MHz column equals the release configurations'
own, on which the goals are judged.

========================================  ==============  ==============
Figure                                    116.64 MHz      136.08 MHz
========================================  ==============  ==============
Partition power (goal 10.80 mW)           10.748 mW       11.207 mW
Top power (goal 87.0 mW)                  53.976 mW       57.614 mW
Top sequential plus clock (goal 9.0 mW)   4.906 mW        5.710 mW
IR drop, partition and top (1.5%)         0.022, 0.027%   0.025, 0.032%
========================================  ==============  ==============

R013 gave 10.772, 54.002 and 4.842 mW on seed 1 at 116.64 MHz. Its
136.08 MHz figures came from the workload of seed 2, since seed 1 then
failed the bench's probe count at 7.349 ns.

6 Not Checked
=============

The lock check did not run in the clone, as stated at the head of this record. The stuck-at coverage
is a listed miss. make atpg-crosscheck and make margin-compare ran on the
same layouts before the release run, not in it. The scan entry and exit
test runs without delays.
