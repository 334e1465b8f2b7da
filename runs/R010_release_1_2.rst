=======================================
R010 Release 1.2 Sign-off
=======================================

Release 1.2 was built in a fresh clone of commit e4c0ddc with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make handoff
THREADS=8, which took 39 minutes together. make signoff rebuilt the release
1.1 layouts of both levels from rtl/, found their final DEFs equal to release
1.1's recorded checksums (eco-base), made the metal-only change, ran the
sign-off command on the partition and then on the top, and then the own
checks and tests. Both levels gave SIGNOFF PASS, every own check and test
passed, and make handoff wrote and read back every view (views check: PASS,
0 failures). The run's figures renewed runs/signoff.csv (--record).

The change is the status refresh of release 1.2 (design review, section 7,
E1): every status entry is also written at its VT's V2 byte once a
multiframe. Its RTL term is the patch eco/rtl/status_refresh.patch, and the
layout change is Avesta-VTSEL Metal-Only Change. The partition's [frozen]
table starts from the release 1.1 DEF and the top's from the release 1.1
netlist, since the command refused a DEF start equal to the top's final DEF
in a working run ("frozen.start is the final layout itself"). make
eco-top-check showed the top's final DEF, netlist and database equal to
release 1.1's.

The lines below are taken from the two runs.

::

    eco: spare group spare_02 taken (spare_02_and2, spare_02_or2)
    eco: 29131 cells, none added, removed, moved or resized
    PASS spares: 28 gates and 9 tie cells in 3 groups, inputs tied, outputs open
    PASS  frozen       7 of 7 items passed, 18 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vtsel_line: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 19 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 43 s
    SIGNOFF PASS vtsel_top: 32 passed; not applicable: rebuilt, record
    eco-top-check: PASS, final DEF, netlist and database equal release 1.1's

1 Patch
=======

The patch took the AND2 and the OR2 of spare group spare_02, the nearest of
the partition's three groups to the registers of the changed cone. The
sign-off frozen check counted the figures below.

===========================  ==========================================
Figure                       vtsel_line
===========================  ==========================================
Spares taken                 spare_02_and2, spare_02_or2 (group spare_02)
Spares left                  28 gates, 9 tie cells in 3 groups
Cells added                  0
Cells removed                0
Cells resized                0
Cells moved                  0
Nets routed again            6 (_1128_, u_rx_pipeline.valid_capture,
                             u_rx_pipeline.v2_capture,
                             spare_02_tielo1_net, and the new
                             eco_status_refresh_term and
                             eco_status_refresh_request)
Wire length                  144,655 um to 145,859 um (+1,204 um)
Router markers after patch   0
===========================  ==========================================

runs/vtsel_line_eco_patch.png shows the partition with the patched nets in
yellow and the two spares in magenta, and runs/vtsel_line_eco_patch_zoom.png
the patch's box with 25 um around it. The final DEFs of the release clone
equal those of the working build, byte for byte (SHA-256 5213ae54f1b9e001
for the patched partition and eff0222e1cece2b1 for the top).

2 Timing
========

The table gives the sign-off command's worst slack at every mode and corner
before and after. The figures before come from signoff run --only timing on
the release 1.1 layouts, rebuilt from a clean clone of 6a04872 in this
release's session (their final DEFs equal R009's), and the figures after from
R010.

========  ============  ==============  ==============  ==============  ==============
Mode      Corner        Partition       Partition       Top             Top
                        before          after           before          after
========  ============  ==============  ==============  ==============  ==============
func      slow, setup   +1.439 ns       +1.439 ns       +1.334 ns       +1.334 ns
func      slow, hold    +0.169 ns       +0.169 ns       +0.320 ns       +0.320 ns
func      typ, setup    +2.339 ns       +2.339 ns       +1.890 ns       +1.890 ns
func      typ, hold     +0.103 ns       +0.103 ns       +0.164 ns       +0.164 ns
func      fast, setup   +2.631 ns       +2.631 ns       +2.187 ns       +2.187 ns
func      fast, hold    +0.068 ns       +0.068 ns       +0.064 ns       +0.064 ns
shift     slow, setup   +7.768 ns       +7.768 ns       +4.818 ns       +4.818 ns
shift     slow, hold    +0.338 ns       +0.338 ns       +0.270 ns       +0.270 ns
shift     typ, setup    +8.395 ns       +8.395 ns       +6.810 ns       +6.809 ns
shift     typ, hold     +0.180 ns       +0.180 ns       +0.187 ns       +0.187 ns
shift     fast, setup   +8.736 ns       +8.736 ns       +7.844 ns       +7.844 ns
shift     fast, hold    +0.091 ns       +0.091 ns       +0.089 ns       +0.089 ns
========  ============  ==============  ==============  ==============  ==============

No worst path passes through the patch. make eco-paths gave the patched
register's own slack, below.

========  ============  ==============  ==============
Mode      Corner        Before          After
========  ============  ==============  ==============
func      slow, setup   +5.770 ns       +5.186 ns
func      slow, hold    +0.782 ns       +1.121 ns
func      fast, setup   +9.724 ns       +9.495 ns
func      fast, hold    +0.291 ns       +0.424 ns
shift     slow, setup   +12.697 ns      +12.113 ns
shift     slow, hold    +0.782 ns       +1.121 ns
shift     fast, setup   +16.651 ns      +16.422 ns
shift     fast, hold    +0.291 ns       +0.424 ns
========  ============  ==============  ==============

3 Figures
=========

The table gives the sign-off figures of R009 and R010. Power is that of the
workload run (test=workload, seed 1) at the typical corner in func.

===============================  ==============  ==============  ==============  ==============
Figure                           vtsel_line      vtsel_line      vtsel_top       vtsel_top
                                 R009            R010            R009            R010
===============================  ==============  ==============  ==============  ==============
Setup slack                      +1.439 ns       +1.439 ns       +1.334 ns       +1.334 ns
Hold slack                       +0.068 ns       +0.068 ns       +0.064 ns       +0.064 ns
Synthesized cells                1,423           1,419           6,681           6,681
Placed cells                     2,843           2,843           11,454          11,454
Registers                        428             428             2,694           2,694
Cell area                        49,909 um2      49,909 um2      257,603 um2     257,603 um2
Wire length                      144,655 um      145,859 um      1,232,920 um    1,232,920 um
Power                            10.655 mW       10.733 mW       53.824 mW       54.136 mW
Sequential power                 1.255 mW        1.258 mW        2.856 mW        2.856 mW
Clock power, gates included      0.489 mW        0.490 mW        2.230 mW        2.230 mW
SRAM power                       8.754 mW        8.828 mW        5.527 mW        5.527 mW
IR drop                          0.024%          0.024%          0.044%          0.044%
Mutants caught, all              30 of 30        29 of 30        27 of 30        27 of 30
===============================  ==============  ==============  ==============  ==============

The synthesized cells of the partition are those of the release 1.2 RTL,
which the sign-off equivalence compares with the patched netlist. The
partition's power is 10.733 mW against a goal of at most 10.80 mW, the top's
power 54.136 mW against at most 87.0 mW, its sequential plus clock power
5.087 mW against at most 9.0 mW, and its cell area 257,603 um2 against at most
284,362 um2. The top's power counts each partition by its own sign-off
figure, so it rises by four times the partition's 0.078 mW.

4 Own Checks and Tests
======================

The own checks and tests gave the figures below.

=====================  ===================================================================
Check                  R010
=====================  ===================================================================
eco-base               both release 1.1 DEFs equal to their checksums
equivalence, 1.2       release 1.2 netlist equal to its RTL (EQUIVALENT, exit 0)
eco-top-check          top DEF, netlist and database equal to release 1.1's
flat timing, func      setup +1.340 ns (slow), hold +0.069 ns (fast)
flat timing, shift     setup +4.585 ns (slow), hold +0.114 ns (fast)
sys_clk tree           insertion 1.886 ns, skew 0.398 ns (slow), over 2,956 sinks
rx_clk trees           insertion 0.740 ns, skew 0.273 ns (slow)
utilization            53.80%, aspect 1.504
TopMetal2 spacing      pass
clock slew             pass
scan shift             40 chains, 465 cycles
line-clock test        loss_cycles 689, 32,523 cycles, 0 errors
reset-x test           0 cycles with an unknown control output, both clock cases
BER test               random, test windows and long windows: BER PASS
reject test            pass
gate activity          53 probes within their limits, the partitions' 24 gates included
SRAM activity          30 ports, fill check of every partition write port
status-refresh test    3 cases pass; rewrites 34,212, 36,516 and 27,677 rx_clk cycles
                       after the disturbance (bound 38,888), switches 428, 571 and 198
                       sys_clk cycles after the rewrite (bound 683)
status-refresh base    every case fails on release 1.1 as expected
status-refresh faults  30 planted faults detected
eco-top-check fault    detected
hand-off               every view written and read back, 0 failures
=====================  ===================================================================

The sign-off faults check passed 6 of 6 at the top, the new entry
status_refresh_dropped (the RTL patch removed) included. The partition's
mutants check caught 29 of 30 (bar 85%) and 16 of 20 in control logic (bar
70%), against 30 of 30 and 17 of 20 in R009; the sample follows the RTL,
which the patch changed. The survivors change only which cycles write the
status SRAM, which no port shows. After the run, each was applied to a
scratch copy of the release 1.2 RTL and failed the gate activity or SRAM
activity test with the bench passing (verification document, section 6.5):
the held LOP-V survivor at 36.0% of rx_clk cycles on the status data gate
and the inverted V2 term at 79.6%, against a limit of 9%.

make ci passed after the run from a clean clone of 0a91cf6, which holds the
release commit, this record and the two fault targets, with an empty HOME in
22 minutes 10 seconds.

Not run in R010: make ci, make line-clock-faults, make line-clock-two-state
(which still fails from a zero start, line-clock test document, section 5)
and the BER seed sweep. make line-clock-faults and make reset-x-faults ran
before the run in the working build at 2a27328, on the release 1.2 RTL, and
detected every fault. make eco-base-fault and make eco-line-fault were
written after the run and seen to fail their checks on the working build,
whose patched DEF stayed equal to the release run's with the patch script's
fault hook added.
