=======================================
R012 Release 1.3 Sign-off
=======================================

Release 1.3 was built in a fresh clone of commit 1404206 with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make handoff
THREADS=8, from 2026-12-26T08:55Z to 09:33Z (38 minutes). make signoff rebuilt release 1.2 from its
own commit and found its final DEFs and partition abstract equal to
eco/release_1_2.sha256, laid out both levels from rtl/ with all layers, ran
the sign-off command on the partition and then on the top, and then the own
checks and tests. Both levels gave SIGNOFF PASS in func, shift and capture, every own check and test passed, and make handoff wrote and read back every view of the three modes (views check: PASS, 0 failures). The only change in the clone's working tree was runs/signoff.csv, renewed by the run, which is why the capture test's stamp says uncommitted changes. The run's figures renewed runs/signoff.csv
(--record). The final DEFs of both levels are those of the working layouts
from which the documents' figures were read (SHA-256 7e1f1a32... for the
partition and 79f1febe... for the top). R011 had passed on commit e8969e7,
but with the top's sys_clk skew grown to 0.607 ns; the only change since is
the tree builder's slew aim (runs/R011_release_1_3.rst, section 3).

The release adds the capture mode and designs the scan clock for it
(specification, section 3.2; integration notes, section 8). The lines below
are taken from the run.

::

    release-1-2-check: PASS
    PASS  slack        51 of 51 items passed, 16 s
    PASS  frozen       4 of 4 items passed, 17 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vtsel_line: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 86 s
    PASS  slack        60 of 60 items passed, 90 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 48 s
    SIGNOFF PASS vtsel_top: 32 passed; not applicable: rebuilt, record

    RESULT capture slow_1p08V_125C window of the partition's constraints -0.600 to 0.100 ns, delivered -0.375 to 0.065 ns
    RESULT capture fast_1p32V_m40C window of the partition's constraints -0.600 to 0.100 ns, delivered -0.135 to 0.035 ns
    RESULT mode capture corner slow_1p08V_125C  setup_wns   5.015 hold_wns   0.242 endpoints 14633
    RESULT mode capture corner slow_1p08V_125C  pins 7891 over 0 worst 0.198 ns against 0.500 ns at clkbuf_leaf_92__00255_/A (scan_clk)
    CAPTURE TEST PASS: vtsel_line, 1024 patterns, 428 flops compared in each, 438272 bits
    CAPTURE TEST PASS: vtsel_top, 128 patterns, 4406 flops compared in each, 563968 bits
    capture-test-faults: PASS, every planted fault fails the test
    lef compare: PASS, size and 80 pins equal the reference's
    equivalence release 1.2: PASS
    views check: PASS, 0 failures

1 Capture Mode
==============

Capture is scan_mode 1 and scan_en 0, with every clock mux passing scan_clk.
Both levels' sign-off configurations gained a mode capture with its own
constraints. In the partition scan_clk is defined at sys_clk and
scan_clk_rx, with the same edges, at rx_clk. The second name carries the
window in which the top delivers scan_clk to the rx_clk pin, as its source
latency, because the sign-off command reads a source latency only on a
clock: the first form, a latency on the rx_clk port, failed its sdc check
("set a source latency on the clock, not on a pin or port"), and a
generated clock failed it too ("a source latency on a generated clock
replaces the measured one"). The two are timed together with no group or
exception and declared related. scan_en is an input on scan_clk with the
budget of every scan port.

The post-route repair runs once for each mode's constraints. In capture it
mended the partition's hold from -0.290 ns to +0.090 ns, and the top needed
none. The slacks of the capture mode are listed below.

===================================  ==============  ==============
Capture, sign-off slack (ns)         Partition       Top
===================================  ==============  ==============
Setup, slow corner                   +6.955          +4.936
Hold, fast corner                    +0.086          +0.068
Hold, slow corner                    +0.308          +0.241
===================================  ==============  ==============

The flat check, both levels together, reads +5.015 ns of setup and +0.242 ns
of hold at the slow corner, and +7.737 ns and +0.066 ns at the fast one.

The partition's ports first counted from each tree's own mean arrival.
Counted from scan_clk_rx, an input's reference pin got no common-path
credit, so the whole window fell on the hold of 18 rx-side ports and the
repair put 46 hold buffers on them. Every port now counts from the sys_clk
tree, as in shift (design review, section 8, H13).

2 Scan Clock
============

In release 1.2 placement had buffered scan_clk as a data net, with an
sg13g2_buf_1 at the pin, and the top's sys_clk scan mux saw 1.017 ns of
slew at the slow corner. The new leg step (Floorplan, section 2.7) takes out
those cells and builds a trunk of four sg13g2_buf_16 beside the partitions,
a head on each leg, a buffer in the west strip on each rx_clk leg and delay
cells beside each rx_clk mux, 20 cells in all. The legs were first sized on
the placement's wire estimate, which put the long legs on the lower layers'
resistance; in a working layout the rx_clk pins then came 0.25 to 0.63 ns
early after routing and the skew read 0.890 ns. Sized on a global route they came within 0.1 ns of the
aim. The scan_clk tree before and after is listed below (own clock tree
check, slow corner, every sink).

========================================  ==================  ==================
scan_clk, shift and capture               Release 1.2         Release 1.3
========================================  ==================  ==================
Insertion, slow (target 5.1 ns)           4.646 ns            2.500 ns
Skew, slow (target 0.8 ns)                1.708 ns            0.505 ns
Skew with the derates, slow               1.988 ns            0.695 ns
Insertion and skew, fast                  1.620, 0.539        1.043, 0.216
rx_clk less sys_clk pin, slow             +0.087 to +1.030    -0.217 to -0.116
Worst clock-path slew, slow (0.5 ns)      1.017 ns            0.198 ns
========================================  ==================  ==================

The release 1.2 figures come from the own checks at commit 5f5f992 on the
release 1.2 layouts (runs/clock_slew_release_1_2.txt and the own checks
document). The window check was seen to fail once. On a working layout
before the window was widened, with the legs sized on a global route, the
delivered difference with the derates fell outside the first window:

::

    RESULT capture slow_1p08V_125C window of the partition's constraints -0.350 to 0.050 ns, delivered -0.532 to -0.023 ns
    FAIL capture slow_1p08V_125C: scan_clk reaches rx_clk -0.532 to -0.023 ns from sys_clk, outside the window -0.350 to 0.050 ns

The window was widened to 0.600 ns before and 0.100 ns after sys_clk. In
this run the difference with the derates is -0.375 to +0.065 ns at the slow
corner and -0.135 to +0.035 ns at the fast one.

3 Functional Figures and Frozen Items
=====================================

Both levels keep release 1.2's ports, pins, pin order and outline ([frozen]
passes at both levels from release 1.2's final DEFs). The top's pins are
fixed from flow/vtsel_top/pins.txt, since in a working layout the pin placer
had moved 36 north pins by 3.84 um and [frozen] pins failed. make
lef-compare found the partition's abstract equal to release 1.2's in size
and in every pin. The figures of releases 1.2 and 1.3 are listed below.

========================================  ==============  ==============
Figure                                    R010            R012
========================================  ==============  ==============
Partition setup and hold slack            +1.439, +0.068  +1.422, +0.036
Top setup and hold slack                  +1.334, +0.064  +1.277, +0.061
Flat check func, setup and hold           +1.340, +0.069  +1.269, +0.038
Flat check shift, setup and hold          +4.585, +0.114  +5.103, +0.099
sys_clk insertion and skew, slow          1.886, 0.398    1.810, 0.390
rx_clk insertion and skew, slow           0.740, 0.273    0.709, 0.255
Partition power (max 10.80 mW)            10.733 mW       10.798 mW
Top power (max 87.0 mW)                   54.136 mW       54.195 mW
Top sequential plus clock (max 9.0 mW)    5.087 mW        4.919 mW
Top cell area (max 284,362 um2)           257,603 um2     256,317 um2
Partition cells, utilization (own)        2,843, 53.80%   2,898, 53.91%
Top placed cells                          11,454          11,442
========================================  ==============  ==============

The trees are as sharp as those of release 1.2. In R011 the tree builder
had taken the constraints' new clock-path limit as its aim for the leaves
(167 ps) and the top's sys_clk skew grew to 0.607 ns; with -max_slew 0.0836
it aims at the libraries' pace again, and the skew is 0.390 ns. The sharper
trees cost the partition 0.168 mW over R011's layout, so its power is
10.798 mW, 2 uW under the goal.

4 Capture Test
==============

make capture-test loaded every chain of both final netlists with random
patterns, gave one capture pulse, unloaded and compared every flop with the
pre-scan netlist from the same state and inputs (Scan Capture Test).

The test ran as listed below. No flop differed from the reference, and no
flop captured an unknown or missed a clock edge that the reference had.

==========  ========  ==============  ===========  ========
Level       Patterns  Flops compared  Bits         Failures
==========  ========  ==============  ===========  ========
vtsel_line  1,024     428             438,272      0
vtsel_top   128       4,406           563,968      0
==========  ========  ==============  ===========  ========

The SRAM read registers were set to the same random words in both netlists
before each capture, as a read before scan entry would leave them. make
capture-test-faults planted ten faults (among them a stuck clock mux select
at the top, a clock gate's test enable held open at each level, and the
SRAM read data left unknown), and each made the test fail.

No ATPG tool is installed, so no fault coverage is measured.

5 Not Checked
=============

The reset network cannot be tested in capture, since scan_mode holds every
reset inactive (design review, H9). The top's capture view reads the setup
of its inputs up to 98.8 ps below its netlist at the slow corner; the
hand-off check bounds only the optimistic side. The capture entry and exit
sequences are not simulated.
