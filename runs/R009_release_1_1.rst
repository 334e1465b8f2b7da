=======================================
R009 Release 1.1 Sign-off
=======================================

Release 1.1 was built in a fresh clone of commit 6a04872 with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make handoff
THREADS=8. make signoff laid out both levels, ran the sign-off command on the
partition and then on the top, and then the own checks, the line-clock, four-
state reset, BER, planted-rejection, gate activity and SRAM activity tests.
Both calls took 31 minutes together. Both levels gave SIGNOFF PASS, every own
check and test passed, and make handoff wrote and read back every view
(views check: PASS, 0 failures). The run's figures renewed runs/signoff.csv
(--record).

The changes since R008 are the power recovery of release 1.1: clock gates at
both levels (84 at the top, 6 in each partition), SRAM enables cut to the
cycles whose data is used, spare-cell groups at both levels, and partition
timing views written from the constraints of both modes. The power and area
targets are sign-off goals, and all of them passed.

Two check scripts stopped at the clock gates before this run, and were
mended first. A clean-clone CI run of commit 5907772 failed the floorplan
check, which took each gate's output for the root of a clock tree and so
read every partition chain as crossing trees, and make handoff failed its
scan chain trace in the partition for the same reason. Both now follow a
clock through a gate to its source, as the scan stitch does. A release run
started at 5907772 was stopped for this.

The final DEFs of the release clone equal, byte for byte, those of the
working build of the same flow (SHA-256 e0efc9ac259243b5 for the partition
and eff0222e1cece2b1 for the top), and so do every sign-off figure but the
simulation time.

The lines below are taken from the two runs.

::

    PASS  slack        36 of 36 items passed, 15 s
    PASS  drc          3 of 3 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 593 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vtsel_line: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        42 of 42 items passed, 260 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 39 s
    SIGNOFF PASS vtsel_top: 31 passed; not applicable: frozen, rebuilt, record

The table gives the sign-off figures before and after. Power is that of the
workload run (test=workload, seed 1) at the typical corner in func.

===============================  ==============  ==============  ==============  ==============
Figure                           vtsel_line      vtsel_line      vtsel_top       vtsel_top
                                 R008            R009            R008            R009
===============================  ==============  ==============  ==============  ==============
Setup slack                      +1.443 ns       +1.439 ns       +1.381 ns       +1.334 ns
Hold slack                       +0.049 ns       +0.068 ns       +0.065 ns       +0.064 ns
Synthesized cells                1,345           1,423           11,672          6,681
Placed cells                     2,731           2,843           15,247          11,454
Registers                        426             428             2,688           2,694
Clock gates                      0               6               0               84
Spare gates, tie cells           0, 0            30, 9           0, 0            100, 30
Cell area                        48,071 um2      49,909 um2      284,362 um2     257,603 um2
Wire length                      138,647 um      144,655 um      1,440,704 um    1,232,920 um
Power                            17.095 mW       10.655 mW       95.462 mW       53.824 mW
Sequential power                 1.670 mW        1.255 mW        12.874 mW       2.856 mW
Clock power, gates included      0.580 mW        0.489 mW        5.500 mW        2.230 mW
SRAM power                       14.675 mW       8.754 mW        8.012 mW        5.527 mW
IR drop                          0.026%          0.024%          0.047%          0.044%
Mutants caught, all and control  30 of 30,       30 of 30,       27 of 30,       27 of 30,
                                 19 of 20        17 of 20        16 of 20        16 of 20
===============================  ==============  ==============  ==============  ==============

The top's power counts each partition by its own sign-off figure. The top's
sequential plus clock power is 5.087 mW against a goal of at most 9.0 mW,
its power 53.824 mW against at most 87.0 mW, its cell area 257,603 um2
against at most 284,362 um2, and the partition's power 10.655 mW against at
most 17.095 mW.

The own checks and tests gave the figures below.

=====================  ===================================================================
Check                  R009
=====================  ===================================================================
flat timing, func      setup +1.340 ns (slow), hold +0.069 ns (fast)
flat timing, shift     setup +4.585 ns (slow), hold +0.114 ns (fast)
sys_clk tree           insertion 1.886 ns, skew 0.398 ns (slow), over 2,956 sinks, 2,402
                       of them behind the 88 gates on sys_clk (84 at the top, one in
                       each partition)
rx_clk trees           insertion 0.740 ns, skew 0.273 ns (slow)
utilization            53.80%, aspect 1.504
TopMetal2 spacing      pass
clock slew             pass
scan shift             40 chains, 465 cycles, through the gated banks
line-clock test        loss_cycles 689, 32,523 cycles, 0 errors
reset-x test           0 cycles with an unknown control output, both clock cases
BER test               random, test windows and long windows: BER PASS
reject test            pass
gate activity          28 enables within their limits
SRAM activity          30 ports, fill check of every partition write port
hand-off               every view written and read back, 0 failures
=====================  ===================================================================

Not run in R009: make line-clock-faults, whose planted fault bip was not
caught on the release (line-clock test document, section 6; after the run a
test-only change, a092452, made the test catch it, and make line-clock-faults
then detected all 28 faults), make line-clock-two-state, which fails since
the top's clock gates because its zero start never lets the reset fall for
the gated registers (line-clock test document, section 5), and make ci, which passed
from a clean clone of 09e5967 with an empty HOME in 20 min 26 s while other
runs shared the machine. Commit 09e5967 differs from the release commit only
in the hand-off's scan chain trace and in documents. make ci passed again
from a clean clone of 963bf37, which holds the release commit and later
documents, with an empty HOME in 16 min 11 s, and from a clean clone of
d3d61d8, which adds the line-clock test's fix, in 20 min 18 s.
