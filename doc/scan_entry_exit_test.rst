=======================================
Avesta-VTSEL Scan Entry and Exit Test
=======================================

1 Test Bench
============

The scan entry and exit test runs the tester's procedure of the integration
notes (Integration Notes, sections 4 and 8.1) on the final netlists of both
levels, the top with four copies of the partition, from functional traffic
into scan mode and back. Both netlists run with the kit's functional cell and
SRAM models in the simulator's four-state mode, without delays, and every
register and SRAM word starts unknown. The bench top is
vtsel_scan_entry_exit_tb. It includes the files it shares with the held
testbench (tb/vtsel_tb.sv): the run settings, the design instance and its
signals, the release timing probe and line drive of each port, the tasks,
monitors and models, the watchdog and the summary lines (tb/vtsel_tb_*.svh).
It keeps its own clock generators and checks, and replaces the runs with one
run built around the scan session. +seed=N draws every random choice,
+patterns=N sets the number of capture patterns (8 by default), and
+period_ns=N sets the sys_clk period (8.573 ns by default).

The bench's sys_clk and line clocks can be stopped and restarted. sys_clk stops
after a full low phase. Each line clock stops at a level that the bench sets:
rx_clk1 and rx_clk2 stop high, and rx_clk0 and rx_clk3 stop low, so that the
change of scan_mode at exit meets clocks stopped at both levels. The line
generators use the compact frames of the held bench's short runs.

1.1 Reference
-------------

The expected capture comes from the pre-scan netlists of both levels, as in
the scan capture test (Scan Capture Test, section 1.1). A generator
(tests/scan_entry_exit/scan_setup.py) reads both synthesis netlists with the
capture test's own reader, replaces each flop with a model flop whose state the
bench sets and reads by index, and pairs every chained flop of the final
netlists with its reference flop by instance name. It stops on a chained flop
that the reference lacks, on a clock mux that is no mux2 cell, and when the
ports of the two netlists differ. It lists every reference flop that is on no
chain, which the bench prints.

The reference takes the same data inputs, rst_n and scan_en as the netlist
under test, holds scan_mode at 1 and its functional clocks at 0, and gets a
scan clock of its own that pulses only at the capture edge. Its model flops
follow their RESET_B pins, so an rst_n pulse clears the same flops on both
sides. Before each capture its flops take the bits that the load shifted in,
and its SRAM read registers take the words that the netlist's SRAMs held when
the clocks stopped. Its state is read just before the first unload edge, after
any rst_n pulse of the capture cycle.

1.2 Checks
----------

The held bench's checks run whenever sys_clk runs: the post-all sweep and the
initialization window after every reset, every post and visit against the
selector model, every response against the request model, the line models'
status and context checks, and unknown control outputs at each sys_clk edge.
The checks that the test adds are listed below. Each failure is counted, the
first ten of each kind are printed, and any kind with a failure fails the run.

======================  ==============================================================
Check                   Fails when
======================  ==============================================================
load                    a chained flop's Q after a load differs from the bit shifted in
clock                   the clock edges at a flop in the capture cycle differ in number
                        from those of its reference flop
unknown                 an unloaded bit is X or Z
reference unknown       a reference flop captures X or Z
mismatch                an unloaded bit differs from the reference's capture
SRAM read data          an SRAM port's read register differs from its word when the
                        clocks stopped, checked after entry, after every capture and
                        at the release of rst_n after exit
SRAM enable             an SRAM port is clocked with MEN not 0 between the fall of
                        rst_n at entry and its release after exit
SRAM array              an SRAM entry differs from its word when the clocks stopped,
                        checked at the release of rst_n after exit
out of reset            a flop that rst_n clears in functional mode is clocked with
                        RESET_B at 1 between the end of the last unload and the
                        release of rst_n after exit
clock pulse             a high or low phase at the output of one of the five clock
                        muxes at the top is shorter than half the sys_clk period
control output unknown  cfg_in_ready, cfg_out_valid, xc_valid, xc_pair or xc_select
                        is X or Z 0.2 ns after any change, from 1 ns after the first
                        fall of rst_n to the end of the run
======================  ==============================================================

The flops that rst_n clears are found during the first chip reset, four
sys_clk cycles after its fall, as those whose RESET_B is 0. A run passes with
"BENCH PASS" and "SCAN ENTRY EXIT PASS" and a zero exit. make
scan-entry-exit-test fails otherwise, and when an input file is missing or
the generator stops.

2 Sequence
==========

The steps of a run are listed below, with the run of section 3. Cycles are
sys_clk cycles counted by the bench, which stand still while sys_clk is
stopped. Pin changes in the scan session lie 3 ns after a scan_clk rising edge,
inside the tester's window of 2.4 to 10.9 ns (Integration Notes, section 8.2),
and scan_clk has a period of 20 ns and a duty cycle of 50%.

====  ================  ===========================================================  ===============
Step  Name              Action                                                       Length
====  ================  ===========================================================  ===============
1     first reset       rst_n low for 8 cycles at a random phase, the                8 cycles
                        initialization sweep and the post-all sweep
2     traffic           TICK_FRAMES and WTR_TICKS written, WRITE_PORT to every       to cycle 30,007
                        port, a provisioning write and a forced switch, traffic on
                        all four line clocks for two multiframes a port, with a
                        drain of the log and model-checked reads after each
3     stop              sys_clk stopped low, then the four line clocks at their      one rx_clk
                        levels                                                       period
4     entry             rst_n low, 20 ns later scan_mode to 1, 20 ns later rst_n     80 ns
                        high, 20 ns later scan_en to 1
5     patterns          a load of random bits, then for each of 8 patterns: the      3,041 scan_clk
                        load checked, scan_en to 0 and random data inputs, one       cycles
                        capture pulse one period after the last load edge, scan_en
                        to 1, and the unload with the next load, compared with
                        the reference
6     exit              scan_en to 0 3 ns after the last unload edge, scan_clk       60 ns
                        low, rst_n low and the data inputs idle 20 ns after that
                        edge, scan_mode to 0 20 ns later, every clock restarted
                        20 ns later
7     chip reset        rst_n held low for 10 sys_clk cycles (85.7 ns) after the     10 cycles
                        first sys_clk edge, then released
8     traffic           as step 2 after the initialization and post-all sweeps,      to cycle 60,595
                        then status and state reads and every register
====  ================  ===========================================================  ===============

The patterns take rst_n in four ways, in turn, as listed below. Times are from
the last load edge (L) and from the capture edge (C), which lies at L + 20 ns.

=======  ========================================  ==========================
Pattern  rst_n                                     Low
=======  ========================================  ==========================
0, 4     high                                      never
1, 5     low across the capture edge               L + 4 ns to C + 4 ns
2, 6     pulse before the capture edge             L + 4 ns to L + 9 ns
3, 7     pulse after the capture edge              C + 4 ns to C + 9 ns
=======  ========================================  ==========================

3 Results
=========

make scan-entry-exit-test and make scan-entry-exit-faults were run at commit
a561fb5, at 2 threads (SCAN_EXIT_THREADS) and seed 1. They read the final netlists of both levels
laid out from the RTL of release 1.5, whose SHA-256 sums (first 16 digits) are
listed below with their chains.

==========  ==================  ======  ===================================
Level       final.v             Chains  Chained flops
==========  ==================  ======  ===================================
vtsel_line  4a89452d218dd80b    8       431
vtsel_top   b97de929d0d1f5d9    40      4,415 with the four partitions
==========  ==================  ======  ===================================

The figures of the run are listed below. The wall time includes the
generator and the simulator's build, with the simulator's cache folder kept
from earlier runs. A reference flop clock is one flop
pulsed in one capture, and a changed bit is a capture that differs from the bit
loaded.

======================================================  ================
Figure                                                  Run
======================================================  ================
sys_clk cycles of the run                               60,595
sys_clk cycles before the clocks stop                   30,007
scan_clk cycles from the first load to the last unload  3,041
session from the stop of the clocks to the release      61.0 us
of rst_n
chained flops that rst_n clears                         4,406 of 4,415
bits compared at the unloads                            35,320
reference flop clocks in the 8 captures                 14,929
captured bits that differ from the bit loaded           15,103
flop clock edges from the last unload to the release    13,104
of rst_n, all with the flop in reset
control output checks                                   49,081
SRAM read registers unknown at entry                    12 of 30
failures of any check                                   0
wall time of make scan-entry-exit-test                  37 s
======================================================  ================

Every check of section 1.2 passed, and the bench's own checks passed before
entry and after exit. Of the 30 SRAM read registers, the 12 of the
partitions' write ports (port A of each two-port SRAM) were unknown at entry,
since a write port never reads. Their outputs drive nothing, and no flop
captured an unknown. The 9 flops that rst_n does not clear are the nine enable
observation registers, which have no reset. On the earlier layout below,
which lacked them, rst_n cleared all 4,406 chained flops. The top's final
netlist holds u_sys_clock_mux.u_mux as sg13g2_mux2_1, where the pre-scan
netlist holds sg13g2_mux2_2.

A run at the 136.08 MHz grade, make scan-entry-exit-test
SCAN_EXIT_ARGS=+period_ns=7.349 SCAN_EXIT_DIR=$PWD/build/scan_entry_exit_136,
passed with the same checks in 70,675 cycles and 48 s, with
35,320 bits compared and 15,101 captured bits that differ from the bit loaded.

Both targets passed as well with the files of commit 15ce74b on an earlier
layout of both
levels (final.v 6cbce1f4c785a5d7 and 664c75514ef48300), from which the nine
enable observation registers of release 1.5 were missing. That test compared
4,406 chained flops, and the generator listed the nine reference flops as on no
chain.

Both targets would fit in the time of make ci, but make ci lays out no top,
so make signoff runs them, after the capture test.

4 Wrong Orders and Faults
=========================

make scan-entry-exit-faults runs the bench once for each wrong order of the
tester's procedure (+order) and each bench fault (+fault), and each must fail
with the messages that the target lists. Three orders that the integration
notes required are not seen to matter (section 5). The notes now recommend
two of them and no longer require the third, and the target requires all
three to pass, so that a change which makes one matter is seen. The target took
7 min 0 s on 2 threads, and every item behaved as listed below.

===========================  ============================================  ==========================================
Run                          Change                                        Result
===========================  ============================================  ==========================================
clock_entry                  sys_clk and the line clocks running when      fails: clock pulse 1, a high phase of
                             scan_mode rises, 1 ns after a sys_clk         1.000 ns at u_sys_clock_mux.u_mux
                             rising edge with rst_n low, and stopped
                             20 ns later
clock_exit                   the clocks restarted with rst_n low, and      fails: clock pulse 1, a high phase of
                             scan_mode falling 1 ns after a sys_clk        3.286 ns at u_sys_clock_mux.u_mux
                             rising edge
exit_reset_high              scan_mode falls with rst_n high, 20 ns        fails: out of reset 611, SRAM enable 5,
                             before rst_n falls, with the clocks           SRAM array 3 (entries written at loaded
                             stopped                                       addresses), SRAM read data 1
no_exit_reset                rst_n kept high at exit, while the bench      fails: out of reset 5,740, SRAM enable 59,
                             expects the chip reset                        SRAM array 6, SRAM read data 1, no post-all
                                                                           sweep after the reset
shift_reset_low              rst_n left low through the first load and     fails: load 2,174, clock 310,
                             raised at the first capture                   mismatch 1,885
scan_en_left                 scan_en left at 1 after exit                  fails: no post-all sweep after the reset,
                                                                           51,827 bench errors up to the watchdog
sram_unknown (fault)         every SRAM read register unknown at entry,    fails: unknown 1,440, reference unknown
                             in both netlists                              1,440, control output unknown 76
entry_reset_high             rst_n kept high at entry                      passes, listed
exit_reset_clocks_stopped    the exit reset held for 10 sys_clk periods    passes, listed
                             with the clocks stopped, and released 20 ns
                             before they restart
scan_clk_high                scan_clk high from 10 ns before to 10 ns      passes, listed
                             after each change of scan_mode
===========================  ============================================  ==========================================

In clock_entry and clock_exit the clock pulse check is the only one that
fails. At entry the runt ends a high phase early and makes no rising edge. At
exit the switch makes a rising edge 1 ns after that of sys_clk, while rst_n
holds every flop with a reset in reset and every SRAM enable at 0, and the
enable observation registers, which have no reset, sample 0. No state that
the checks see changes. exit_reset_high fails because rx_clk1 and rx_clk2 are
stopped high. The fall of scan_mode then switches their muxes to a high input,
which is a rising edge at the rx-domain flops of two partitions while their
resets follow the loaded state of their synchronizers. With every clock
stopped low no edge would reach a flop before rst_n falls, so the order would
not be seen. That case was not run.

5 Findings for the Integration Notes
====================================

The runs of section 4 bear on the procedure of the integration notes
(Integration Notes, sections 4 and 8.1) as listed below. The notes now carry
each correction of the last column, and their table of orders in section 8.1
names the run behind each required or recommended order.

==================================  ===================================================  ============================================
Order in the notes before           Finding                                              Integration notes now
==================================  ===================================================  ============================================
step 1: rst_n low when scan_mode    Not seen to matter (entry_reset_high). With the      Recommended, because rst_n low holds every
rises                               functional clocks stopped and scan_clk at 0 the      flop with a reset in reset and every SRAM
                                    change of scan_mode raises no mux output, so         enable at 0 while the change makes an edge
                                    nothing is clocked, and the load replaces every      (scan_clk_high).
                                    chained flop.
steps 1 and 8: scan_clk at 0        Not seen to matter with rst_n low (scan_clk_high).   Recommended, since scan_clk high makes the
                                    The change of scan_mode with scan_clk high is a      change at entry a rising edge at the flops
                                    rising edge at the flops whose clock is stopped      whose clock is stopped low. The case with
                                    low, and scan_clk's own edges come while rst_n is    rst_n also high at entry is named as not
                                    low, which holds every flop with a reset in reset    run.
                                    and every SRAM enable at 0. The phases stay 10 ns
                                    long, so no runt is seen either.
step 8: rst_n low "with the clocks  Not seen to matter (exit_reset_clocks_stopped).      Not required. The exit reset may be held
running", and the reason "covers    Every synchronizer's clear follows rst_n in every    with the clocks stopped or running, and
the two-stage reset synchronizers   mode since release 1.5, so the reset completes       release 1.4's reason is gone. The 68.6 ns
of every domain"                    with the clocks stopped, and each domain releases    stays as the specification's minimum for a
                                    at its first two edges after the restart. The        functional reset, which this test does not
                                    reason is release 1.4's.                             try to shorten.
step 8: no return of scan_en to 0   With scan_en left at 1 the chip fails after exit     Required. Step 8 sets scan_en to 0 in the
                                    (scan_en_left: no post-all sweep).                   window after the last unload edge, before
                                                                                         scan_mode falls. That placing is given as a
                                                                                         timing rule, since only the capture
                                                                                         constraints time a change of scan_en, and
                                                                                         is not simulated.
every clock stopped across a        Seen only as runt pulses at the clock mux outputs    Required, with the runt pulse as the shown
change of scan_mode, "because the   (clock_entry, clock_exit). rst_n low across the      reason and its effect at flops, clock gates
clock muxes (sg13g2_mux2_2) are     change keeps every state in the simulation. The      and SRAM clock pins named as not simulated.
not glitch-free"                    top's final netlist holds u_sys_clock_mux.u_mux as   The sys_clk mux is named as sg13g2_mux2_1.
                                    sg13g2_mux2_1.
step 8: rst_n low when scan_mode    Seen to matter with a line clock stopped high        Required, with the clock stopped high as
falls                               (exit_reset_high), a reason the notes did not        its reason, and the case with every clock
                                    give.                                                stopped low named as not run.
section 4, after shift or capture:  Still required (no_exit_reset), because every        Section 4 gives that reason, and section
the chip reset                      domain holds the last loaded state, since scan_mode  8.1 names the run.
                                    no longer holds the resets inactive.
step 1: rst_n and scan_en high one  Not a simulated order. The test keeps to it and      Required and marked as a timing rule, since
scan_clk period before the first    has no wrong order for it, and without delays it     the shift constraints hold both at 1 and
load edge                           could not show it.                                   no timed check covers their rise.
==================================  ===================================================  ============================================

Section 8.2 (the rst_n row) and section 8.5 of the notes were read, not
tested. Both describe rst_n as driving every reset pin in scan mode and as
held at 1 in shift, and neither says that scan_mode holds the resets
inactive, so they were left as they are.

6 Not Covered
=============

The items below are outside this test.

==================================  ===================================================================
Item                                Reason
==================================  ===================================================================
timing, glitches and skew           The netlists run without delays. The runt pulses are measured at
                                    the mux outputs only, and their effect on a flop held in reset,
                                    a clock gate or an SRAM clock pin with MEN at 0 is not simulated.
                                    The skew of scan_mode between the muxes and the SRAM enable gates
                                    is not modelled.
fault coverage                      Eight random patterns are no ATPG pattern set and give no
                                    coverage figure.
stop levels and phases              One set of stop levels (section 1) and one seed. Orders that a
                                    clock stopped high makes visible are not seen with every clock
                                    stopped low.
minimum reset time                  The chip reset after exit is 85.7 ns. No shorter low time is
                                    tried.
changes at a clock edge             Every pin change lies 3 ns after a scan_clk edge. rst_n at the
                                    capture edge itself is a race in a simulation without delays and
                                    is not tried.
partition copies                    The top runs one partition netlist in four copies.
==================================  ===================================================================
