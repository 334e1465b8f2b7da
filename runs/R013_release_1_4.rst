=======================================
R013 Release 1.4 Sign-off
=======================================

Release 1.4 was built in a fresh clone of commit 67abf2c with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make handoff
THREADS=8, from 2026-12-26T11:07Z to 12:11Z (64 minutes, with make ci running beside it). make signoff rebuilt release 1.3
from its own commit and found its final DEFs and partition abstract equal to
eco/release_1_3.sha256, laid out both levels from rtl/ with all layers, ran
the sign-off command on the partition and then on the top, and then the own
checks and tests, the testbench at 7.349 ns and the power runs of both
grades. Both levels gave SIGNOFF PASS in func, func136, shift and capture,
and every own check and test passed. make bench-136 passed 14 of its 16
runs and reported the workload run at 7.349 ns on the RTL and on the
netlists as its listed miss. make handoff wrote and read back every view of
the four modes (views check: PASS, 0 failures). The only change in the clone's working tree was
runs/signoff.csv, renewed by the run, which is why the bench's stamp says
uncommitted changes. The final DEFs are those of the working layouts from
which the documents' figures were read (SHA-256 2077088a... for the
partition and 55700c01... for the top). make ci passed from a clean clone
of 67abf2c with an empty HOME in 32 minutes at 4 threads, beside this run.
After the record, the rules that rebuild releases 1.2 and 1.3 were merged
into one file, and make signoff THREADS=8 was run again in a fresh clone of
8b0ba00. It passed in 66 minutes with the same final DEFs, and both levels'
record checks passed against this run's figures.

The release adds the speed grade of 136.08 MHz, sys_clk 7.349 ns, on the
layouts that sign off at 116.64 MHz (specification, section 8). The lines
below are taken from the run.

::

    release-1-3-check: PASS
    PASS  slack        72 of 72 items passed, 25 s
    PASS  crossings    13 of 13 items passed, 9 s
    PASS  frozen       4 of 4 items passed, 18 s
    SIGNOFF PASS vtsel_line: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 88 s
    PASS  slack        84 of 84 items passed, 286 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       7 of 7 items passed, 55 s
    SIGNOFF PASS vtsel_top: 32 passed; not applicable: rebuilt, record

    RESULT mode func136 corner slow_1p08V_125C  setup_wns   0.151 hold_wns   0.201 endpoints 14498
    RESULT mode func136 corner fast_1p32V_m40C  setup_wns   1.170 hold_wns   0.071 endpoints 14498
    check-grade-parity: PASS
    bench-136: listed misses (tb/pending, bench-136-workload): rtl/test=workload,seed=1 gate/test=workload,seed=1
    bench-136: PASS, 14 of 16 runs, the rest listed misses
    grade-power: PASS vtsel_line.grade: power_mw=11.249 sequential_power_mw=1.3042 clock_power_mw=0.53775 macro_power_mw=9.2433 ir_drop_pct=0.020833
    grade-power: PASS vtsel_top.grade: power_mw=57.709 sequential_power_mw=3.3391 clock_power_mw=2.3018 macro_power_mw=51.437 ir_drop_pct=0.040167
    grade-power: PASS
    views check: PASS, 0 failures

1 The Grade
===========

Release 1.3's layouts were first timed with the grade's constraints. No
endpoint missed, and the top failed only the minimum period of the
partition's timing view on its sys_clk pin (7.487 ns against 7.349 ns),
which came from scan_clk's uncertainty in the view's constraints. Both
levels were then laid out on the func136 constraints, with the routed repair
in every mode, and the views were written at 7.349 ns with the scan clocks
at the functional clocks' uncertainty. The figures before and after are
listed below (sign-off, slow corner for setup, the worst of both corners
for hold).

========================================  ==================  ==================
func136 figure                            R012 layouts        R013
========================================  ==================  ==================
Partition setup, hold                     +0.235, +0.036      +0.234, +0.070
Top setup, hold                           +0.090, +0.061      +0.127, +0.105
Top minimum period of the view, slow      -0.138              passes
Flat check setup, slow                    +0.082              +0.151
Worst provisioning read, flat             +0.082              +0.151
Worst pair-state read, flat               +0.199              +0.525
Worst status SRAM read, flat              +0.241              +0.241
========================================  ==================  ==================

The R012 column comes from signoff run --only timing at commit 26360e5 and
make grade-report at commit 07e5db8 on R012's layouts. In both runs the
limiting paths are SRAM reads, an SRAM's clock-to-output and the capture
flop's 0.32 ns setup time with no logic between. The worst func136 path of
each level is kept in runs/R013_func136_worst_paths.txt.

2 Slacks by Mode and Corner
===========================

The sign-off slacks of R013 are listed below in ns, setup and hold, from
both levels' report.json.

=========  ================  ================  ================  ================
Mode       Partition slow    Partition fast    Top slow          Top fast
=========  ================  ================  ================  ================
func       +1.421, +0.181    +2.632, +0.070    +1.314, +0.361    +2.358, +0.105
func136    +0.234, +0.181    +1.445, +0.070    +0.127, +0.361    +1.171, +0.105
shift      +7.258, +0.423    +8.590, +0.140    +5.638, +0.278    +7.699, +0.049
capture    +6.842, +0.319    +8.259, +0.064    +5.013, +0.278    +7.706, +0.049
=========  ================  ================  ================  ================

The same slacks in R012 were, at the partition and the top, func +1.422 and
+1.277, shift +7.309 and +5.136, capture +6.955 and +4.936 for setup, and
the worst hold +0.036 and +0.061. The top's shift and capture hold at the
fast corner fell from +0.068 to +0.049 ns, at the head of a top chain into
a pair-state capture register (design review, K6).

3 Clock Trees
=============

The own clock-tree check's figures at the slow corner are listed below. No
sink is clocked early or late on purpose, so func and func136 read the same
trees.

========================================  ==================  ==================
Clock, slow corner                        R012                R013
========================================  ==================  ==================
sys_clk insertion, skew (5.1, 0.8 ns)     1.810, 0.390        1.768, 0.374
rx_clk insertion, skew (2.7, 0.5 ns)      0.709, 0.255        0.770, 0.271
scan_clk insertion, skew (5.1, 0.8 ns)    2.500, 0.505        2.530, 0.527
scan_clk window delivered, slow           -0.375 to +0.065    -0.396 to +0.045
Worst clock-path slew (0.5 ns)            0.198               0.173
========================================  ==================  ==================

4 Power at Both Grades
======================

Power at the typical corner is listed below. The seed 1 column is the release
configurations' own, on which the goals are judged. The seed 2 columns come
from make grade-power, because the workload of seed 1 fails the bench's
probe count at 7.349 ns.

========================================  ==============  ==============  ==============
Figure                                    116.64 MHz,     116.64 MHz,     136.08 MHz,
                                          seed 1          seed 2          seed 2
========================================  ==============  ==============  ==============
Partition power (goal 10.80 mW)           10.772 mW       10.785 mW       11.249 mW
Top power (goal 87.0 mW)                  54.002 mW       54.055 mW       57.709 mW
Top sequential plus clock (goal 9.0 mW)   4.842 mW        4.843 mW        5.641 mW
IR drop, partition and top (1.5%)         0.020, 0.034%   0.020, 0.034%   0.021, 0.040%
========================================  ==============  ==============  ==============

5 Cells and Area
================

The cells and areas are listed below.

========================================  ================  ================
Figure                                    R012              R013
========================================  ================  ================
Partition placed cells, cell area um2     2,898, 50,838     2,919, 50,872
Partition utilization (own check)         53.91%            53.92%
Top placed cells, cell area um2           11,442, 256,317   11,290, 255,838
========================================  ================  ================

6 Not Run or Open
=================

The workload run of the held testbench fails its own probe count at
7.349 ns on the RTL and on the netlists, a listed miss (row
bench-136-workload). The status-refresh, BER, reset and planted-rejection
tests run at 8.573 ns only. The class report (make grade-report) is not part
of make signoff; its figures come from a run on layouts whose final DEFs
equal this run's. No MTBF is given for the synchronizers (design review,
K11).
