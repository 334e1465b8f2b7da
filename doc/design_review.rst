=======================================
Avesta-VTSEL Design Review
=======================================

1 Scope
=======

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding was shown with a failing
case. A second reading of the plan found five further cases (S1 to S5). The
specification carries every fix. No requirement was eased.

2 Findings
==========

The table lists each finding with its severity, its fix and the test or run
that covers it. Test names are the testbench runs (+test=NAME), the project's
own test targets (make NAME) and sign-off checks.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Failing case                                 Severity  Fix                                              Covered by
=====  ===========================================  ========  ===============================================  ==============================
R1     A VT turns AIS-V and its first read is       serious   Each visit reads the entry twice on consecutive  line-clock-test (latency
       ignored, so the pins change 678 cycles                 cycles and uses it when both reads agree and     assertion), +test=review
       later against a limit of 7                             parity holds; latency 6 cycles from the first
                                                              read
R2     Acquisition needs 116,640 cycles, so a       serious   The test starts from the acquired state written  line-clock-test, +test=workload
       test under 50,000 cycles sees every VT                 into the SRAM models; a line-lost bit shows the  (acquisition)
       LOP-V and measures no loss                             declaration where both members are failed
R3     After an odd number of loads a stop resets   serious   init done is a level cleared by the rx reset;    +test=review
       only the rx toggle, so the restart load is             sys ends of both toggles held at 0 while lost;
       lost and the port runs on defaults                     the restart load is sent after init done
R4     Top SRAMs and status entries are read        serious   Initialization sweep of the six top SRAMs with   reset-x-test, +test=reset_traffic
       before anything wrote them, so xc outputs              xc_valid and cfg_in_ready at 0; a chip reset
       go X                                                   counts as a loss until init done
R5     A stop under the 32-cycle timeout is never   serious   Toggle every 2 rx_clk cycles, timeout 8 sys_clk  +test=line_restart
       reset, and a status word from a runt pulse             cycles; every status word rewritten at every
       is kept                                                VT byte
R6     A reset in the cycle after a switch clears   serious   The first full sweep after the initialization    +test=reset_cross
       the post, so the cross-connect disagrees               sweep posts every pair
       with the pair state
R7     The die arithmetic left 45 um unassigned     minor     Channels and strip add up to the die             make floorplan-check
R8     The SRAM Liberty exists at m55C, not m40C    minor     The fast corner pairs the SRAM m55C view with    sign-off timing (corners)
                                                              the cells' m40C view
R9     Port budgets ignore the 5% derate on the     minor     Stated in the budgets                            sign-off timing (ports)
       port registers' clock insertion
R10    Leaving shift lets a functional edge write   minor     MEN gated by shift and by the released reset;    +test=reset_cross
       scan-loaded data into an SRAM                          a chip reset is required after shift
R11    A packet sized by its opcode alone can       minor     Header carries the word count; unknown opcodes   +test=config
       desynchronize the parser; pair 672 holds               and out-of-range values discarded with an error
       cfg_in_ready low for good
R12    A raw status or state read returns a         minor     Both are served at the pair's accepted visit     +test=review, +test=config
       collision mixture or a state before an
       update in flight
S1     An exchange of roles moves the selected      serious   xc_select is the physical port; the pair state   +test=sncp
       line without a post, so a later post                   keeps the last posted port and a visit posts
       moves traffic to the failed port                       whenever the selected port differs
S2     A visit rejected for disagreeing reads       serious   A request stays pending until an accepted        +test=review
       loses a pending command and the post-all               visit; a rejected visit still posts in the
       post                                                   post-all sweep and counts its timer tick
S3     One expected label per port gives false      serious   Each pair's provisioning holds its own expected  +test=sncp
       PLM-V on ports with mixed VT mappings                  label, and the selector declares PLM from the
                                                              reported label; 000 falls back to the port's
S4     The line-clock test cannot see stale status  minor     After each restart check the test reloads the    line-clock-test
       on a second restart, because the first                 port's acquired contexts and clear status words
       fill left LOP-V everywhere                             before the next stop
S5     A pcfg load and the init-done load meet      serious   One outstanding load of any kind; a load         +test=review
       within one sys_clk cycle, the toggle pulse             requested at init done while one is outstanding
       is missed and writes stall                             is sent after the acknowledge
=====  ===========================================  ========  ===============================================  ==============================

3 Changes After Review
======================

The changes below altered the plan after its review. They were then reviewed
together by a reader who had only the requirements and the current
specification (section 4).

=====  ===========================================  ===============================================  ==============================
Ref    Change                                       Reason                                           Checked by
=====  ===========================================  ===============================================  ==============================
C1     Partition core 1,108.80 x 737.10 um and top  First synthesis gave 1,146 partition cells       make check-utilization,
       die 1,643.52 x 3,103.38 um, in place of      against 13,000 planned, since the VT state is    make floorplan-check
       1,395 x 930 and 1,920 x 3,845 um             in the SRAMs; 52% and 1.5:1 kept
C2     EVENT_LOG_DEPTH 64                           The deepest log the requirements accept, since   +test=config (full log of 64)
                                                    a port failure overflows any depth in the range
                                                    (finding V5)
C3     Top SRAM stacks 450 um from mid-height       Global routing of the depth-64 netlist           router, sign-off routing
                                                    overflowed round the selector
C4     SD-V and SF-V as BER detectors with          The 16-V5 window could measure only a BER near   make ber-test, +test=sncp,
       thresholds 10^-3 to 10^-9, windows of 2^k    10^-3 (finding I1)                               +test=workload
       multiframes and per-setting counts
=====  ===========================================  ===============================================  ==============================

4 Review of the Changes
=======================

The reader recomputed the BER table, the floorplan arithmetic and the wire
delays round the moved SRAM stacks, and checked the event log against a port
failure. The findings with a failing case are listed below. The table of
section 5.3.1 of the specification, the floorplan sizes, the SRAM positions
and the log's register widths were recomputed and found consistent.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Failing case                                 Severity  Fix                                              Covered by
=====  ===========================================  ========  ===============================================  ==============================
V1     A threshold change mid-window judges the     serious   A change of either setting or of the test bit    make ber-test (test_windows),
       old window's count against the new T: SD               resynchronizes the port for three multiframe     ber-faults resync and
       1E-7 to 1E-5 at 0.9 of the window, BER                 starts; counts restart and the partial window    partial-window patches
       3e-8, declares with probability 0.0585 a               after it only declares
       VT
V2     "An error ratio between the settings does    minor     Text corrected: hysteresis holds the state at    specification 5.3.1
       not make it come and go" is false; worst               the threshold and at a tenth of it
       case one change in about eight windows
V3     Random errors reach T = 29 or 30 in a test   minor     Specification says so; tests raise the defects   make ber-test (test_windows)
       window with probability 0.81 at best                   with planted errors
V4     Unspecified whether an unjudged V5 ends a    minor     Window ends are checked at every V5 found in     make ber-test
       window; a justification can put two V5s                NORM; a window may gain or lose a multiframe
       or none into one multiframe
V5     One lost port switches 336 pairs in one      minor     Depth 64 kept as the deepest accepted; the       +test=config (full log, drops)
       sweep, and a log of 64 drops about 139                 specification states the overflow and the
       events; the depth's reason named a cell                host's recovery by READ_STATE
       count
V6     Top cell count given as 11,727 and 11,717    minor     One figure from the current synthesis            documents
V7     The band of the old stack placement          minor     Figure corrected to 852.79 to 2,250.59 um        floorplan document
       (852 to 2,310 um) does not follow from
       the stack geometry
V8     Utilization 52.35% placed, above the 52%     minor     Kept: the locked outline fixes the die, and the  make check-utilization
       nominal; 196 rows would give 52.09%                    own check allows 52 +- 2%
V9     The partition sizing predates C4             minor     Figures re-derived from the final layout         make check-utilization
=====  ===========================================  ========  ===============================================  ==============================

Detection times were not checked against GR-253 or G.806, of which no copy
was at hand. The worst declaration time is two windows, from 64 ms at SF
1E-3 to 18.6 h at SD 1E-9.

5 Faults Found in the Implementation
====================================

A reading of the implementation found the faults listed below. Each was shown
on the design as it stood before its fix.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Failing case                                 Severity  Fix                                              Covered by
=====  ===========================================  ========  ===============================================  ==============================
I1     SD-V and SF-V used a window of 16 V5 bytes   serious   BER detectors (C4, specification 5.3.1)          make ber-test (random run:
       (13,312 bits): at 1E-5 a window sees 0.13                                                               SF 1E-3 and SD 1E-5 at full
       errors, so any SD threshold below 1E-3                                                                  length), +test=sncp
       sets on one error and clears in the next
       window
I2     Flat timing missed shift-mode hold at        minor     The flat check resolves the constraints on the   make check-flat-timing;
       xc_pair[9] by 0.266 ns: its output budget              top with the partition's views, so budgets       fault xc_pair_hold
       counted from a clock pin inside u_line0                count from the top's registers, as sign-off's
                                                              do; the hold was not real
I3     Surviving mutants visible at ports (status   minor     Bench tests of pcfg_busy and the override's      sign-off mutants, make
       parity, pcfg_busy, REJECT_COUNT                        release; own tests that plant a bad-parity       reject-test, make ber-test
       saturation, activity divider reset)                    status word, REJECT_COUNT at its top and a
                                                              counter load across bit 15
I4     The sign-off faults check had no entry and   minor     [[fault]] entries for the line-clock test, flat  sign-off faults
       read N/A                                               timing, clock slew, four-state and scan shift
                                                              checks
I5     The partition's timing views read nominal    minor     Capacitance scaled per corner as sign-off        make handoff (load check)
       wire capacitance at every corner                       scales it
=====  ===========================================  ========  ===============================================  ==============================

6 Release Review
================

The review of release 1.0 found the cases listed below.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Failing case                                 Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
F1     The top's sign-off times shift with the      minor     The partition's views are written from the       make views-line
       partition's func view, since it reads one              constraints of both modes without case           (check-view-modes), sign-off
       view a corner. The load check with the                 analysis (Timing Constraints, section 9) and     timing of both levels, make
       shift views read the top's shift setup up              checked against a view of each mode. The         view-timers (Integration
       to 146.6 ps lower, cause not settled                   difference is the timers' clock arrival at the   Notes, sections 1.5 and 1.6)
                                                              reference pin, not the view
F2     The README's open list does not name F1      minor     The README names F1 in its closed list and the   README (release 1.1)
                                                              timer difference of the port paths in its open
                                                              list
F3     The BER test's SD window mean at 1.25E-5     minor     Within chance, no change. Seeds 5 to 104 give    make ber-seeds (seeds 5 to
       came out 1.75 standard errors low over                 42.39 against an exact 42.38 (z = +0.33), the    104), make ber-replica; BER
       seeds 1 to 4 (41.99 against 42.38)                     other ratios agree and a replica of the          Detector Test, section 6
                                                              injection agrees. The mean is the bench's own
                                                              count, which the partition cannot move
F4     The clock gate wrapper is used by nothing    minor     84 gates at the top and 6 in the partition       make signoff (R009), make
                                                              clock rarely loaded banks through it             equivalence-line and
                                                              (Specification, sections 3.4 and 3.5)            equivalence-top, make
                                                                                                               scan-shift-sim
=====  ===========================================  ========  ===============================================  ==============================

7 Release 1.2 Change
====================

7.1 Fault
---------

The fault below was found in the release 1.1 layouts after tape-out and is
mended by release 1.2 as a metal-only change (Avesta-VTSEL Metal-Only Change).

=====  ===========================================  ========  ===============================================  ==============================
Ref    Failing case                                 Severity  Fix                                              Covered by
=====  ===========================================  ========  ===============================================  ==============================
E1     A status entry disturbed by a line-clock     serious   Every status entry is also written at its VT's   make status-refresh-test
       stop too short to be declared a loss, or               V2 byte once a multiframe (specification,        (fails on release 1.1 by make
       upset, keeps its word until the VT's word              section 5.4), wired in metal on two spare        status-refresh-base),
       changes. With bad parity on the protection             gates of the release 1.1 partition               make status-refresh-faults,
       member, every visit of the pair is                                                                      sign-off of both levels
       rejected, REJECT_COUNT rises once a sweep                                                               with [frozen]
       and a failure of the working member is
       never acted on. With good parity the
       selector acts on a status the VT does not
       have
=====  ===========================================  ========  ===============================================  ==============================

7.2 Review of the Change
------------------------

The change was reviewed by a reader who had no part in it and had only the
requirements, the changed sections of the specification and the interface
document, and the RTL patch with the file it applies to. The reader found
the RTL term correct in every pointer state and found no added write
position. The findings and what was done with each are listed below.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
G1     No test can see the change, since a          major     Directed test that plants a mixed word at a      make status-refresh-test,
       refresh of an undisturbed entry stores                 short clock stop and a single-bit upset in the   make status-refresh-base,
       the word it holds, so its mutant survives              SRAM model's array, under full traffic for       make status-refresh-faults
                                                              more than one multiframe
G2     The bound holds only while the byte          major     Specification 5.4 states the condition and       Documents only. No test stops
       locator passes the VT's V2 byte                        that the refresh resumes at the first V2 byte    the framer's signals while an
                                                              after the framer's signals are in step again     entry is disturbed
G3     Only the status SRAM is refreshed, and a     major     Specification 5.4 narrows the claim to the       Open: no recovery bound is
       disturbed context word is written back                 status entry, states that an entry overwritten   given for the context words,
       faithfully; an upset status address writes             through an upset address is refreshed at its     and parity does not cover the
       a good-parity word into another entry                  own V2 byte, and leaves the contexts to the      entry's address (a full-layer
                                                              interpreter's and monitor's own rules            change)
G4     The 5.7 argument depends on the SRAM's       minor     No change. Section 5.7 assumes a colliding       Specification 5.7
       collision window, and gives 300 and 348                read returns the old word, the new word or a
       cycles                                                 mixture. 348 is the regular frame's spacing
                                                              and 300 the bound the argument needs
G5     The bound is not given in cycles             minor     38,880 rx_clk cycles (one multiframe) plus       Specification 5.4, make
                                                              eight to the write. The SPE is aligned to the    status-refresh-test
                                                              transport frame (section 5.1), so no STS
                                                              justification moves it
G6     No end-to-end figure for the selector's      minor     Interface section 3 gives it as the rewrite,     Interface document, section 3;
       response                                               the next accepted visit and its post             make status-refresh-test
G7     A wrong word with good parity can switch a   minor     Interface section 3 says so, with the WTR        Interface document, section 3
       pair, and in revertive mode the pair                   return in revertive mode
       returns only after WTR
G8     REJECT_COUNT baseline and unknown reads      minor     A refresh of an unchanged word gives a           Specification 5.7; make
       on collisions                                          colliding read the same word, so it adds no      status-refresh-test and make
                                                              reject. The four-state tests run full traffic    line-clock-test (no unknown
                                                              over the refresh with no unknown control         control output)
                                                              output
G9     Interface section 3's rule on bits 2 to 5    minor     Corrected: the failed word is the exception      Interface document, section 3
       and 9 contradicts the failed word
G10    "Held word" is not defined                   minor     Specification 2.2 defines it as the word         Specification 2.2
                                                              formed from the two contexts read for the byte
G11    The new row of interface section 7 is a      minor     The row is replaced by a read that meets a       Interface document, section 7
       fault, not two requests meeting                        refresh of an unchanged word
G12    PLM-V in overhead bit 31                     note      No fault found                                   none needed
G13    A stale context written back at the end of   note      VT addresses run from 0 to 335, so it cannot     Interface document, section 2
       the fill if addresses reached 509 to 511               happen
G14    Metal-only change needs spares near the      minor     The term enters at the last OR before the        Sign-off of both levels, make
       request register; timing, equivalence and              register; both levels signed off again,          eco-paths, make
       views again                                            equivalence proved, views written again          equivalence-line-eco, make
                                                                                                               handoff
G15    Power                                        note      Measured: partition power 10.733 mW against      Sign-off power (run R010)
                                                              10.655 mW for release 1.1
G16    An RTL comment gives 48 cycles               note      No change: 48 is the least spacing of two        Specification 2.2
                                                              bytes of a VT after a frame start out of step,
                                                              348 that of a regular frame. The release 1.1
                                                              RTL stays as it was frozen
G17    Row-boundary spacing                         note      No change: the VT's columns lie at STS columns   Specification 5.7
                                                              j + 4, j + 33 and j + 62 of a 90-column row,
                                                              so the spacing across a row is 32 columns
G18    5.5 says LOP-V until NORM, wrong for a VT    note      Corrected to "until its pointer interpreter      Specification 5.5
       receiving AIS-V                                        leaves LOP"
=====  ===========================================  ========  ===============================================  ==============================

8 Release 1.3 Capture Mode and Scan Clock
=========================================

The capture mode and the scan clock structure of release 1.3 change the
clocking architecture. They were reviewed by a reader who had no part in
them and had only the requirements, the changed sections of the
specification, the interface document, the integration notes, the timing
constraints document and the floorplan, and the two capture constraint
files. Nothing had been laid out with them at the time of reading, so the
reader worked from the release 1.1 and 1.2 figures and the kit's Liberty
tables. The findings and what was done with each are listed below. Run R012
is the release 1.3 sign-off run.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
H1     The window in which the top delivers         serious   make check-clock-tree reads the window from      make check-clock-tree
       scan_clk to a partition's two clock pins               the partition's capture constraints and fails    (seen to fail on the 0.350 ns
       is assumed by the partition and checked                where the delivered difference, with the         window, run R012 record),
       nowhere, so a mis-sized leg passes both                derates, lies outside it at either corner.       make check-flat-timing in
       levels' sign-off                                       The flat check also times capture at both        capture
                                                              corners across the hierarchy
H2     The derates on the unshared part of the      serious   The delivered difference is judged with the      make check-clock-tree (run
       legs use up the window's margin                        derates. The first layout read 0.532 ns early    R012)
                                                              with them, outside the first window (0.350 ns),
                                                              so the window was widened to 0.600 ns before
                                                              and 0.100 ns after sys_clk, and the legs are
                                                              timed on a global route, not on placement
H3     The fast-corner lead is asserted, not        major     Measured at both corners and stated from the     make check-clock-tree (run
       measured                                               run; "about a third" removed                     R012)
H4     Capture hold on the crossings is never       serious   Not so in the flow: the repair on the routed     Sign-off slack of the
       repaired in layout                                     database runs once for each mode's constraints,  partition in capture; make
                                                              capture included, and mended the partition's     check-flat-timing
                                                              capture hold from -0.288 ns to +0.088 ns.
                                                              The constraints document now says so
H5     The scan_en budget counts from the           major     The integration notes give the budget at the     Integration notes, section
       registers' mean clock arrival, which a                 scan_clk pin at both corners, from the mean      8.2 (run R012)
       tester cannot see                                      arrival of run R012
H6     The hand-off has no view to time capture     major     make handoff writes the capture constraints      make handoff (run R012)
       with                                                   and capture timing views of both levels
H7     Scan entry and exit let the design run       major     The procedure holds rst_n low and the            Integration notes, section
       from scan state with SRAM enables live,                functional clocks stopped across every change    8.1
       and the clock muxes can glitch                         of scan_mode
H8     The 0.5 ns clock-path slew limit is not      major     make check-clock-slew measures every clock       make check-clock-slew in make
       measured, and the partition clock pins                 tree pin, flat, with the real drivers at the     signoff; sign-off electrical
       are checked against an assumed driver                  partition pins, in each mode at both corners,    check (run R012)
                                                              and fails over the limit or where a mode sets
                                                              none
H9     The reset network cannot be tested in        major     Open. The reset bypass is in the RTL, which      tb/pending row reset-test;
       capture, since scan_mode holds every                   release 1.3 may change only by the fold of       integration notes, section 8
       reset inactive                                         release 1.2's patch. The untested fault
                                                              classes are listed
H10    Release 1.3 claims have no run behind        major     Every figure names run R012; no ATPG rule        Run R012; tb/pending row
       them; no coverage figure                               check or coverage count is run, since no ATPG    atpg-coverage
                                                              tool is installed, and that is stated
H11    SRAM read data: the procedure and the        minor     The test runs once with known values, as a       make capture-test and make
       test disagree                                          read before scan entry would leave them, and     capture-test-faults
                                                              once with the read registers left unknown,
                                                              which counts the flops that capture SRAM data;
                                                              the procedure masks them
H12    The capture waveform is not specified        minor     Stated: off-state 0, rising leading edge, the    Integration notes, section
                                                              shift waveform's widths, and at least one        8.1
                                                              period on each side of the capture edge
H13    The partition counts its rx-side ports       minor     Tried and undone: counted from scan_clk_rx,      Timing constraints, section
       from the sys_clk tree's mean arrival                   the timer gave each rx port's reference no       5.4
                                                              common-path credit and charged it the whole
                                                              window, 0.7 ns of hold on 18 ports. The top's
                                                              budgets count from the same register tree, and
                                                              the flat check times these paths
H14    The documents contradict each other in       minor     Aligned: scan_clk_rx in the tables, the lead     Specification 3.2; timing
       several places                                         against the mean of the four sys_clk pins,       constraints 2 and 5.4;
                                                              delay on the sys_clk leg only where an rx leg    integration notes 8.2 and 8.4
                                                              is late, rst_n's capture budget explained,
                                                              and "scan_en held at 0" in the sign-off
                                                              configuration limited to the equivalence and
                                                              bench
=====  ===========================================  ========  ===============================================  ==============================

9 Speed Grade of 136.08 MHz
===========================

The grade of 136.08 MHz (sys_clk 7.349 ns, mode func136) beside that of
116.64 MHz on one layout per level was reviewed by a reader who had no part
in it. The reader had the requirements, sections 2, 4, 6.3, 7 and 8 of the
specification, the constraints of every mode, the timing constraints
document, the floorplan, the sign-off configurations, the layout settings
and the kit's SRAM Liberty and datasheets at the slow and fast corners.

The reader also timed the working layouts of both levels, which were laid
out on the func136 constraints and carry partition views written from the
view constraints. The runs were make check-flat-timing and make
grade-report (both levels flat, every mode and both corners), signoff run
--only timing and --only crossings at both levels, make bench at 7.349 ns,
and a copy of the line-clock test with the sys_clk period set to 7,349 ps.
The clock arrivals at each SRAM and its capture registers were read from the
flat design with the timer. Figures without a run named come from these runs
on these layouts, not from a release run.

The findings and the fix proposed for each are listed below. Refs K1 to K13
follow on from H14.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
K1     The top's sign-off fails in func136 on the   serious   Write the views with sys_clk at 7.349 ns, which  signoff run
       minimum period that the partition's timing             serves both grades, then write them again (make  signoff/vtsel_top.toml --only
       view gives its sys_clk pin: 7.487 ns                   views-line) and time the top in both functional  timing (fails now, minimum
       against 7.349 ns, a slack of -0.138 ns at              modes                                            period in func136 at the slow
       all four copies at the slow corner. The                                                                 corner), make
       change "partition views at 7.349 ns" of                                                                 check-grade-parity (fails now)
       section 8.3 of the specification is not in
       the repository, since the views are still
       written from the view constraints with
       sys_clk at 8.573 ns
K2     The crossing check fails in func136 at both  serious   Add func136 to the modes of these five entries,  signoff run
       levels. The [[crossing]] entries of rst_n              so that each functional mode carries the same    signoff/vtsel_line.toml --only
       and of the line loss into u_rx_reset_sync              crossings                                        crossings and the same for
       in the partition, and of rst_n and scan_in                                                              vtsel_top (both fail now on
       at the top, name mode func alone, so in                                                                 crossings unlisted in
       func136 the partition has 8 crossings and                                                               func136), make
       the top 38 with no entry                                                                                check-grade-parity (fails now)
K3     The function at the new ratio of sys_clk to  serious   Give both benches the period as a run argument,  make bench BENCH_PERIOD=7.349
       rx_clk is run nowhere. The sign-off bench              make the workload's probes follow it, and run    (fails now). Open: the
       and make bench run at 8.573 ns, and the                the bench, the line-clock test and the           line-clock test at 7.349 ns
       line-clock test has the sys_clk period                 four-state reset test at both periods in make    needs the period as an
       fixed at 8,573 ps in its package. At 7.349             signoff                                          argument
       ns the loss monitor sees the activity
       toggle every 3.5 sys_clk cycles in place of
       3, and the bench's windows counted in
       sys_clk cycles move against the line
       clocks. make bench at 7.349 ns fails the
       workload run on its own count ("too few
       release or busy probes were judged", 6
       release probes judged against 7), and the
       other seven runs pass. A copy of the
       line-clock test set to 7,349 ps passes
       (33,195 cycles, loss declared within 689
       cycles, no error)
K4     The hand-off writes func, shift and capture  minor     Add func136 to the hand-off modes once K1 is     make check-grade-parity (fails
       only, so an integrator of the 136.08 MHz               mended                                           now), make handoff
       grade gets neither its constraints nor
       views that time it. The partition views it
       hands over carry the minimum period of
       7.487 ns of K1
K5     The read budget of section 8.1 takes t(CQ)   minor     Give one set of t(CQ) figures in sections 2 and  make grade-report
       at the Liberty table's least clock slew and            8.1, taken at the built tree's clock slew and    (provisioning SRAM reads),
       load, 6.250 ns for the provisioning SRAM,              the capture pin's load                           sign-off setup of the top in
       while section 2 gives the datasheet's 6.31                                                              func136
       ns. The routed read of u_prov_bank0 takes
       6.601 ns with the derate (0.076 ns clock
       slew, 5 fF), 38 ps more than the table's
       6.563 ns, so 0.527 ns is left in place of
       0.566 ns. After the capture flop's setup
       (0.318 ns) and the clock difference the
       flat check reads +0.151 ns, and sign-off
       +0.127 ns
K6     No sink is clocked apart by constraint, but  minor     Hold the tree builder to no skew on purpose in   Sign-off hold in shift and
       the tree builder may spend skew on purpose             the layout settings, and report the clock        capture at the fast corner.
       within its 0.4 ns bound and now builds on              difference between each SRAM and its capture     Open: no check reports the
       the func136 setup. Its log says that it                registers in the grade report                    SRAM-to-capture clock
       found nothing to gain within 291 ps in this                                                             difference
       layout, a choice made afresh at each run.
       The capture registers of u_prov_bank1 are
       clocked 0.218 to 0.260 ns after their SRAM,
       those of the status SRAMs 0.17 ns after.
       The top's worst hold in shift and capture
       at the fast corner is +0.049 ns, from
       scan_in[34] into
       u_pair_banks.state_read[101], a pair-state
       capture register at the head of chain 34
       (R012: +0.068 ns). A capture register
       clocked later to help a read loses that
       hold first
K7     The documents do not carry the grade. The    minor     Add func136 to these sections with its budgets,  Documents only
       timing constraints document lists three                bounds and settings
       modes, says that placement and the clock
       tree read func and that the routed repair
       runs in func, shift and capture, gives the
       port budgets of func only and a crossing
       bound of 8.573 ns. The inside budgets at
       7.349 ns are 2.841 ns for the configuration
       port and 1.555 ns for the cross-connect,
       against about 2.7 ns that the requirements
       expect for the latter. Specification 3.2
       lists no func136 and 6.3 gives 60% outside
       for the east ports, which is 70.0% of 7.349
       ns. The integration notes bound the route
       of rst_n at 8.573 ns
K8     rst_n must be low for 8 sys_clk cycles,      minor     State the minimum in ns (68.6 ns, which is 10    make bench BENCH_PERIOD=7.349
       given as 68.6 ns and said to cover five                cycles at 7.349 ns), or derive the cycle count   (reset_traffic passes). Open:
       rx_clk periods (64.3 ns). At 7.349 ns the 8            from what the reset must clear                   a reset of 58.8 ns across a
       cycles are 58.8 ns and cover no five rx_clk                                                             line-clock stop
       periods. No fault was seen, since the
       bench's reset_traffic run (rst_n of 8 and 9
       cycles) passes at 7.349 ns
K9     The loss timing of section 5.5 and the       note      No change but the documents                      A copy of the line-clock test
       crossing argument of the constraints                                                                    at 7,349 ps (689 cycles
       document were derived at 8.573 ns. At 7.349                                                             against 1,500), see K3
       ns a bound of one period lets two seen
       toggles lie 25.72 + 7.349 = 33.07 ns apart,
       at most 5 cycles, and 6 with sampling,
       below the timeout of 8. A loss is declared
       within 17 cycles in place of 16
K10    The port delays agree with the sign-off      note      Give the top's func136 budgets in ns, as the     Sign-off sdc check, make
       entries: configuration 4.287 ns against                partition's are, so the entries state the        check-grade-parity (port
       58.33% of 7.349 ns (4.2867 ns),                        outside time that the plan keeps                 delays equal in ns to func)
       cross-connect 5.573 ns against 75.83%
       (5.5727 ns). The percentages were rounded
       up, so the SDC passes with 0.3 ps or less
       to spare. Every budget is met at the slow
       corner in func136: cross-connect outputs
       +0.755 ns, xc_frame +0.594 ns,
       configuration outputs +0.348 ns and inputs
       +0.510 ns (flat), partition east outputs
       +0.795 ns (sign-off)
K11    The synchronizers into sys_clk settle for    note      Give the MTBF at both grades from the flop's     make grade-report (settling).
       6.40 to 6.43 ns at 7.349 ns against 7.59 to            resolution constant at the slow corner, or       Open: MTBF
       7.62 ns at 8.573 ns. The specification                 state the assumption
       gives no MTBF and no resolution constant of
       the flop, so the figures show less settling
       time but not that it suffices
K12    The two reads of a visit lie 7.349 ns apart  note      State the assumption with the grade's spacing    Open: the SRAM models have no
       in place of 8.573 ns, while a read takes                                                                collision window
       6.36 ns to its output at the slow corner.
       Section 5.7 assumes that one write disturbs
       at most one read, which rests on a
       collision window that the kit's views do
       not give. No failing case was found
K13    The SRAM Liberty has no minimum period,      note      None needed                                      Sign-off slack (pulse width,
       only a minimum pulse width of 0.4 ns, met                                                               hold) of both levels in
       with 3.256 ns to spare at the status SRAM                                                               func136
       at 7.349 ns. At the fast corner t(CQ) is
       1.88 to 2.39 ns, and the hold at every SRAM
       capture register in func136 is at least
       +0.148 ns
=====  ===========================================  ========  ===============================================  ==============================

make check-grade-parity compares func136 with func at both levels and
fails where a line differs in anything but the sys_clk period, its setup
uncertainty of 3% and the bounds of one period, where the view constraints
set sys_clk slower than the grade, where a sign-off entry covers func with no
func136 counterpart, or where the hand-off leaves out func136. On the
repository as reviewed it fails with seven faults, those of K1, K2 and K4.
On a copy with these three mended it passes. make check-grade-parity-fault
plants a cross-connect output delay scaled with the period and a crossing
bound left at 8.573 ns, and the check reports both.

9.1 Status of the Findings
--------------------------

What was done for each finding after the review, and the run that shows it,
is listed in the table below. R013 is the release run of release 1.4.

=====  ==========================================================================  ==============================================
Ref    Done                                                                        Shown by
=====  ==========================================================================  ==============================================
K1     The view's minimum period came from scan_clk, which the view constraints    R013, sign-off timing of the top
       put on the sys_clk pin with 0.600 ns of uncertainty. The views are now      (min_period in func136); make
       written with sys_clk at 7.349 ns and the scan clocks at the uncertainty     check-view-modes and make
       of the functional clock on their pin (timing constraints document,          check-grade-parity in make signoff
       section 9)
K2     func136 added to the five crossing entries of both levels                   R013, sign-off crossings at both levels
K3     make bench-136 runs the held bench's eight runs at 7.349 ns on the RTL      R013, make bench-136 and
       and the final netlists. Seven pass on both, and the workload run is a       bench-136-faults; make line-clock-test
       listed miss (tb/pending, bench-136-workload). The line-clock test takes     and line-clock-faults
       the period as an argument and runs at both periods. In release 1.5 the
       workload run's probes were mended at their cause, and all eight runs
       pass at both periods on rtl/ and the final netlists (verification
       document, section 7)
K4     The hand-off writes and reads back func136 at both levels                   R013, make handoff
K5     Specification 8.1 gives the routed read beside the table's figure           Documents only
K6     No offset is introduced. Shift and capture hold at the fast corner is       R013, sign-off slack of the top
       judged by sign-off at both levels
K7     Timing constraints document sections 1, 2 and 9, specification 3.2,         Documents only
       6.3 and 8, integration notes section 10
K8     The minimum reset is stated as 68.6 ns, 10 sys_clk cycles at 136.08 MHz     Documents only; make bench-136
       (specification 3.3, integration notes section 4)                            (reset_traffic passes)
K9     None                                                                        make line-clock-test at both periods
K10    None                                                                        R013, sign-off sdc at both levels
K11    Given in release 1.6 (specification 8.4.1)                                  make mtbf, make mtbf-fault
K12    Open, no collision window is known                                          Open
K13    None                                                                        R013, sign-off slack
=====  ==========================================================================  ==============================================

10 Release 1.5 Review
=====================

Release 1.5 puts every asynchronous reset under test control in scan mode
and adds the SRAM enable observation registers. It was reviewed by a reader
who had no part in it. The reader had the requirements, section 3 of the
specification (clocks, resets, modes and the enable observation) and the
integration notes, and ran nothing. Each finding below was worked through a
concrete sequence. Refs L1 to L9 follow on from K13.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
L1     A capture pulse cannot show a reset pin      serious   A reset pattern that pulses rst_n low after the  make capture-test and
       stuck inactive where the register's next               capture edge and releases it before the unload,  capture-test-faults (the
       value equals its reset value. With stage 2             so that every register shows its reset value     second stage's clear)
       of a synchronizer loaded with 1 and its                whatever it captured, and the procedure allows
       clear stuck, rst_n low clears stage 1, the             that pulse (integration notes 8.1)
       capture edge loads stage 1's 0 into stage
       2 in the good and the faulty circuit alike,
       and the unload cannot tell them apart
L2     A line-clock stop of one or two rx_clk       serious   None in release 1.5. The loss monitor's          Closed in release 1.6
       periods stretches one activity interval to             timeout is a functional change outside a test    (section 11, make
                                                                                                               short-stop-test)
       4.5 to 6 sys_clk cycles, below the loss                logic release. The disturbed status entry is
       timeout, so no rx reset and no LOP-V fill              rewritten within one VT multiframe (release
       follow, and the disturbed entry reads                  1.2's refresh), which the requirements do not
       neither LOP-V nor the right status for up              allow. It predates release 1.5
       to one multiframe
L3     In capture rst_n is low for far less than    minor     The 68.6 ns minimum applies with scan_mode at    Documents only
       the specification's 68.6 ns minimum, and               0. In capture rst_n changes only in the input
       integration notes 8.1 said both changes of             window, so it is low at least 11.5 ns at the
       rst_n are timed, though the assertion is               pin, against the flop's reset pulse width of
       asynchronous                                           0.176 to 4.138 ns (slow Liberty); only the
                                                              release is timed (recovery), and the level at
                                                              the capture edge (removal)
L4     At scan entry rst_n rises with scan_clk at   minor     rst_n and scan_en are high at least one          Documents only (a timing rule,
       0, tied to no edge, so a first load pulse              scan_clk period before the first load edge
       soon after can miss the first flop of each             (integration notes 8.1)                          which make
       chain                                                                                                   scan-entry-exit-test follows
                                                                                                               but never breaks)
L5     The specification and integration notes      minor     The notes follow the RTL and the specification   Documents only
       1.5 disagreed on u_rx_reset_sync's clear               (rst_n and not lost, or scan_mode)
L6     The top's capture sign-off reads a           minor     The views keep rst_n's recovery and removal      make views-line
       partition view whose rst_n arcs had no                 arcs, and make check-view-modes compares them    (check-view-modes), sign-off
       documented source in capture                           with the capture view too                        timing of the top in capture
L7     The scan_clk window figures of integration   minor     Recomputed from the table (slow corner: 0.225    Documents only; make
       notes 8.4 contradicted their own table                 ns early and 0.035 ns late to spare)             integration-figures
L8     Flop, sink and chain counts left out the     minor     Counts renewed from the release 1.5 layouts      make scan-shift-sim, make
       observation registers                                  (430 a partition, 2,695 at the top, 4,415 in     floorplan-check
                                                              all)
L9     The capture budgets' reference had no row    minor     A capture row, with the reference of shift       Documents only
       in integration notes 2.3                               (the mean scan_clk arrival)
=====  ===========================================  ========  ===============================================  ==============================

11 Release 1.6 Review
=====================

Release 1.6 declares every line-clock stop a loss, puts the status entry's
address under its parity and reads the overhead context only where it is
needed. The plan (specification sections 2.2, 3.3, 5.4, 5.5 and 5.8, and
interface section 3) was reviewed before the RTL was written, by a reader
who had no part in it, with the requirements and the integration notes. The
reader worked each case below through a sequence of clock edges, and
checked the sampling bounds with a model of random phases (rx_clk at 77.76
MHz plus or minus 20 ppm, sys_clk duty cycle 40% to 60%, both grades). Refs
M1 to M9 follow on from L9.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
M1     The bounds of 4 and 5 samples hold only if   minor     Specification 5.5 says so, and the monitor       make short-stop-test (one
       the sample that shows a change is the                  counts it so, with the fifth sample of the run   missing period at both
       first of its run. Counted from 0, as                   declaring the loss even where the next sample    grades)
       release 1.5's monitor counted, 1,922 of                changes
       20,000 one-period stops at 8.573 ns went
       undeclared in the model
M2     A clock that returns part-way through the    minor     A stop is a whole missing period (a gap of at    Documents only; make
       next period leaves a gap between T and 2T,             least 2T). Specification 5.5 gives the band      short-stop-test draws whole
       declared or not by phase (0% at 1.2T and               that may go either way (2S - 2a to 2.8S + 2a)    periods at random phase
       80% at 1.6T at 8.573 ns)                               and why a stretched period writes nothing wrong
M3     After a stop of one period the clock is      minor     The top also takes the failed word where         make short-stop-test (reads
       back about 25.7 ns after its last edge,                port_lost is 1 at the edge that captures a       after the return on rtl/ and
       and the override covers reads only from                word, and the loss is declared at most 4.8S +    both final netlists)
       about 53 ns, so two or three reads between             a after the last edge, so every read after the
       return the stored words unflagged                      return is replaced. The falling-edge sample is
                                                              read at the next rising edge, half a cycle
                                                              earlier than a retimed one
M4     At 136.08 MHz a sweep (4,938.27 ns) equals   serious   Not fixed: release 1.7 makes no functional       Open (tb/pending,
       the 384 rx_clk cycles between a VT's bytes             change (row status-collision). By analysis the   status-collision)
       across a row boundary, so a status write               post reaches the pins about 2,025 cycles after
       that collides with one visit can collide               the last edge: 5 to declare, 670 to the first
       with the next, and a post can reach the                visit that reads the failed word twice (the
       pins about 2,027 cycles after a loss,                  finding took 672), 1,344 for two rejected
       beyond 1,500                                           visits and 6 to the pins. Where the clock
                                                              returns and the override clears between the
                                                              reads of the next visit, it is about 2,697.
                                                              Without a port configuration load a word in
                                                              NORM changes at V2 only by leaving NORM, which
                                                              fails the member, so two rejected visits hold
                                                              up a switch only where a load changes the other
                                                              member's PLM-V at one of the two bytes. At
                                                              116.64 MHz one collision and that release give
                                                              about 2,025. The collision rule is that of
                                                              release 1.0
M5     With the parity formed from the write        minor     The address parity is formed once, in the        make status-parity-test
       address register, an upset of that                     overhead capture stage, and travels with the
       register gives a word and parity that                  byte to the status write (specification 5.4).
       agree, and the wrong entry reads good                  An earlier upset moves the byte's reads and
                                                              writes alike and stays undetected
M6     An entry with bad parity whose VT gets no    minor     Stated in interface section 3. A bound on the    Documents only
       V bytes (framer out of step) is never                  pending wait is not built
       rewritten, so its pair stays rejected and a
       pending COMMAND or READ_STATE for it holds
       cfg_in_ready at 0
M7     Specification 2.2 gave release 1.5's         minor     The table is labelled release 1.5, and release   make sram-activity
       figures as this design's, against its own              1.6's figures come from the SRAM activity test
       text                                                   on its RTL
M8     The ppm signs of the two bounds in 5.5 were  minor     Corrected (the longest period at -20 ppm), and   Documents only
       swapped, and section 3.1 said plus 20 ppm              section 3.1 says plus or minus 20 ppm
M9     The integration notes and the constraints    minor     Renewed with release 1.6's loss detection and    Documents only
       document still described release 1.5's                 the crossing table
       loss detection
=====  ===========================================  ========  ===============================================  ==============================

The finished change was reviewed again by a reader who had no part in it,
with the requirements, the changed sections of the specification and
interface document, the integration notes, the short-stop test document and
the RTL. The reader modelled the loss monitor's next state over the phase of
a one-period stop in 5 ps steps and read the grade and margin reports, and
ran no simulator. Refs M10 to M19 follow.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
M10    A flipped bit of the capture stage's or the  minor     Not fixed: a check of each context write         Open (tb/pending,
       overhead write's address sends the context             against the carried parity does not fit the      address-parity-scope)
       writes to another VT with nothing to show              partition's outline at 52% +- 2 (53.99% now)
       it, and that VT later writes a wrong status
       with good parity
M11    An upset of the read stage's address, ahead  minor     Specification 5.4 now says an earlier upset      Open (tb/pending,
       of the parity, sends every write of the                goes undetected; forming the parity at the       address-parity-scope)
       byte to another entry with that entry's                byte locator needs two more flip-flops and a
       parity, undetected, where the text said                second parity tree, which do not fit either
       reads and writes move alike
M12    The MTBF figures still counted 29            minor     Renewed from make grade-report and make mtbf     make mtbf (R015)
       synchronizers, without the falling-edge one            on the release 1.6 layouts (33 synchronizers)
M13    Specification 2.2 pointed to a section 2.3   minor     Section 2.3 gives release 1.6's figures from     make sram-activity (R015)
       that did not exist                                     the SRAM activity test
M14    tb/pending, the README and review L2 still   minor     Renewed with this release                        Documents only
       described release 1.5
M15    The declaration bound left out the toggle's  minor     The bound is 4.8S + a + d with d the smaller     make grade-report (delay under
       delay to the first stages (up to 4 ns by               delay, and the grade report holds d under 1 ns   1 ns)
       the constraints)
M16    Integration notes 1.9 said sys_clk is        minor     Corrected                                        Documents only
       sampled on both edges
M17    The measured falling-edge offset was in no   minor     Given in specification 5.5 from R015             make grade-report (R015)
       document
M18    One bound of 5.5 was rounded up              minor     Rounded down (2.571 ns)                          Documents only
M19    A comment said the SRAM output reaches no    minor     The comment names the enables and their          Documents only
       register in scan mode, though the context              observation register
       registers take it (and are masked)
=====  ===========================================  ========  ===============================================  ==============================

12 Release 1.7 Review
=====================

Release 1.7 recovers cell area at both levels and keeps release 1.6's
function, ports, pins and outline. The SRAMs' tied pins share tie cells,
the scan_en tree and the partition's clock tree take fewer buffers, and the
area report classes every cell (floorplan, section 4). A reader who had no
part in the change reviewed the flow change, the tie check and its faults,
the area report and the tools notes before the release run, with trial
layouts of the change, their logs and area reports, and read the cells'
timing and electrical figures in capture with the timer. Refs N1 to N14
follow. A second reader reviewed the floorplan's new sections, the tools
notes and the draft of the R016 record against R016's reports while its
later tests ran, and ran no layout or test. Refs N15 to N33 follow.

=====  ===========================================  ========  ===============================================  ==============================
Ref    Finding                                      Severity  Fix or finding                                   Covered by
=====  ===========================================  ========  ===============================================  ==============================
N1     With the scan_en tree cut on whole groups    serious   A partition pin counts as two loads when the     Routed repair logs of R016 (no
       of eight, the four top leaves that reach a             groups are cut, and those leaves keep            limit violation in any mode),
       partition's scan_en pin held nine loads                sg13g2_buf_4. The routed repair now fails the    make eco-limit-fault
       once the antenna step put a diode beside               layout where a slew, load or fanout violation
       the pin, four fanout violations in capture             remains in any mode
       that the tree's dont_touch kept through the
       routed repair, and nothing failed
N2     The figures of the flow change came from     serious   Release 1.7 laid out and signed off from a       Run R016 (sign-off of both
       trial layouts at 3 and 4 threads, and no               clean clone at 8 threads, with the netlist       levels, make equivalence-
       sign-off, equivalence check or test had run            proof against release 1.6                        release-1-6)
       on the release 1.7 netlists
N3     Groups cut by count alone let a shared tie   minor     A shared tie spans at most 60 um of the edge     Tie check of every stage in
       span up to 127.5 um of the edge, and tie               (89 tie cells in the partition and 84 at the     R016
       nets were routed up to 154 um (trial                   top in R016), and the tie check reports the
       layout)                                                longest tie net, 86.9 and 83.1 um routed in
                                                              R016
N4     Enables, BIST controls and delay selects     minor     Not changed: a tie net is held by its tie cell   Sign-off in R016 (electrical,
       share tie nets with BIST data pins, and no             and carries no transition, the SRAM pins of a    structure)
       noise analysis was made                                net take the same value, and the sign-off's
                                                              electrical and timing checks judge these nets
                                                              like every other
N5     The tie sharing took no account of a port    minor     Only ties that drive one SRAM pin alone are      Layout log of R016 (FLW-0941)
       on a tie net or of other loads on the net              merged, others are left with a warning, and the
       it kept, and its message gave the limit,               message gives the largest group
       not the largest group
N6     The tie check passed where no sharing had    minor     The floorplan's count must equal the one that    make tie-check-fault (value
       happened, took a lost dont_touch mark as               the sharing wrote, every tied pin's value is     and count planted in copies of
       information only and did not check the tie             recorded and compared at each later stage, and   the record)
       value of each pin                                      a lost mark fails
N7     The one fault target covered only a parted   minor     make tie-check-fault covers a changed value and  make tie-check-fault, make
       tie, and the check ran without the layout's            a higher count, and the check runs at the        tie-keep-fault
       thread count                                           layout's thread count
N8     Floorplan 3.2 said that the spare count      minor     Section 3.2 says that the share counts every     Layout log of R016 (FLW-0989)
       leaves out tie cells, which the script                 placed cell and states the floor of three and
       never did, and the floor of groups was not             ten groups, and the spare log gives the groups
       stated or logged                                       by the share beside the floor
N9     The scan_en tree's comment gave loads under  minor     Only the leaves that drive scan enables alone    Capture timing in R016 (sign-
       60 fF, where the reviewer measured 0.21 to             are sg13g2_buf_2, the upper levels and the       off slack and electrical)
       0.24 pF and slews of 0.67 to 0.75 ns on                leaves at partition pins keep sg13g2_buf_4, and
       sg13g2_buf_2 at the root and at a partition            each cut divides the loads in proportion to the
       pin, and the cut left groups of one load               groups (9 loads give 4 and 5)
N10    The top's hold buffers rose from 75 to 174   minor     In the trial the rise came from the routed       Area report and routed repair
       in a trial layout, most at scan inputs,                repair in capture, which padded chain links      logs of R016
       with no cause given                                    whose hold had fallen under the repair's floor
                                                              of 50 ps (the flow's own margin is 0.1 ns). In
                                                              R016 the top's routed repair ran in no mode,
                                                              and the top holds 57 hold buffers against
                                                              R015's 75
N11    Floorplan 1.1 and 1.7 and the pending rows   minor     Floorplan 1.1 and 1.7 and the two pending rows   R016 record; floorplan
       of the partition's utilization and the                 renewed from R016                                sections 1 and 4
       stuck-at coverage still described release
       1.6
N12    The README's statements on the router's own  minor     make tie-probe runs the sharing on release       make tie-probe
       tie sharing rested on scratch scripts with             1.6's partition and its log excerpt is kept in   (tools/logs/tie_probe.txt)
       no log kept                                            tools/; the keep_tie_cells statement is marked
                                                              as read from the tool's help
N13    The area report computes its total again     minor     Not changed: the report's total is compared      make area-report, make area-
       rather than with the utilization check's               with the utilization check's formula and fails   report-fault
       code, its logic rule takes any cell with a             on a difference, which is the cross-check; the
       synthesis name, and its fault covers one               logic rule is the last rule and takes only
       branch                                                 names of synthesis
N14    dont_touch keeps the shared ties' nets and   minor     No change: the placer set each shared tie 7 to   Tie check of every stage in
       cells but not their places, and the marks              21 um from the edge in a trial layout, which no  R016
       live in the database only                              check measures, and the tie check reads each
                                                              stage's database; R016's longest routed tie
                                                              nets are 86.9 and 83.1 um
N15    The table of the scan legs' aims gave trial  serious   The 0.185 ns row gives R016's -0.452 to +0.016   Clock tree check of R016
       figures for 0.185 ns, not what the release             ns, and each row names its layout, the 0.220 ns
       delivered, and named no run                            row a trial that was not kept
N16    Floorplan 2.7 called release 1.7's           minor     The text gives R016's insertions and the         Final summary of R016
       partition trees shorter, while sys_clk is              middles' distance, 0.246 against 0.268 ns
       longer and rx_clk ends later than in R012
N17    The routed leads were said to grow by up to  minor     Up to 0.08 ns in the two release runs, and 0.11  Scan legs and clock tree logs
       0.20 ns over the global route's, which no              to 0.20 ns in the trial at 0.220 ns, named as    of both release runs
       kept run shows                                         such
N18    Table 4.2 left out R016's antenna diode, so  serious   Row added                                        Area report of R016
       its 1.7 column did not add up
N19    The argument for keeping the leaf slew aim   serious   Both layouts of the comparison are named as      R016 record, section 3
       rested on a trial whose baseline matched no            trials not kept, and the R016 record explains
       run, and R016's top has the trial's low                the top's func136 slack from its path
       slack for another reason
N20    The hold margin trial rested on the text     minor     Named as two trial layouts of one flow that      Documents only
       alone                                                  were not kept
N21    Floorplan 1.8 put a trial's 149 clock        minor     R015's 134, the trial's 149 and R016's 99 are    Area reports of R015 and R016
       buffers under release 1.6, and the four                named apart, and the leaves' three to five
       sinks a leaf came from no report                       sinks are given as the trial's
N22    The leaf aim of 83.6 ps was cited to a       minor     Cited to the flow's clock tree settings          Documents only
       section that does not give it
N23    938 of 1,285 tree cells took a total that    minor     The text says so                                 Area report of R016
       includes the scan legs and port buffers
N24    Tables 4.2 and 4.3 and the tools README      minor     Commits a55f67d and 5bb13ba given                Documents only
       named runs but not commits
N25    Floorplan 3.2 kept about 1% for the spare    minor     3.2 gives R016's shares (1.28% and 0.94%), and   Spare logs of R016
       share, and the record's draft said that the            the record says that the shared ties took 578
       share left out tie cells                               and 482 cells out of the count
N26    The pending rows of the partition's          serious   The coverage row gives R016's figures. The       R016 (make atpg-coverage-
       utilization and the stuck-at coverage were             utilization row now says that the own check      listed, make check-
       not renewed, and N11 said they were                    passes at 53.43%, and it stays open, since make  utilization)
                                                              signoff of the release commit stopped at
                                                              capture-test-faults on renamed gates (R016
                                                              record)
N27    The record's draft named an aim of 53.7%     minor     Dropped from the record                          Documents only
       that no project file gives
N28    The record's draft cited the design          minor     Cited as design review, section 12, N1, with     Documents only
       review's N1 before section 12 existed                  this section in
N29    The record's draft left out the release 1.6  minor     A paragraph on the checks and documents added    R016 record
       rebuild, the netlist proof, the latency
       document, the area report and the new fault
       targets
N30    N2 named the netlist proof as covered        serious   Covered: equivalence-release-1-6 and its fault   R016 (make equivalence-
       before it had run in R016                              passed on R016's layouts, in the copy of the     release-1-6)
                                                              run's build folder
N31    N3 and N14 leaned on trial figures           minor     R016's tie counts and longest tie nets given,    Tie check of every stage in
                                                              trial figures named as such                      R016
N32    N10's cause could not be confirmed in R016,  minor     N10 gives both runs' figures and says that the   Routed repair logs of R016
       whose top ran no routed repair                         cause rests on the trial
N33    A colon list in 4.5, unwrapped lines in      minor     Reworded and reflowed, and the probe run again   make tie-probe
       3.2, 4.4 and 4.5, and the tie probe at 2               at 4 threads with the same figures
       threads
=====  ===========================================  ========  ===============================================  ==============================

13 Release 1.8 Review
=====================

Release 1.8 changes the selector so that the 1,500-cycle bound from a line
clock's last edge to every pair of that port failed holds at both grades,
whatever status writes collide with the reads (specification, sections 5.5
and 5.8). Each member's two reads are taken on their own, and a member not
taken is graded from its kept grade in the pair state. A reader who had no
part in the plan worked the cases of the changed sections of the
specification and the interface document through it before any RTL, with
the requirements alone beside them. Refs P1 to P8 follow, and the plan was
fixed by them before the RTL was written.

=====  ===========================================  =========  ===============================================  ==============================
Ref    Finding                                      Severity   Fix or finding                                   Covered by
=====  ===========================================  =========  ===============================================  ==============================
P1     With one count field for both timers, the    serious    Section 5.10 states the count per rule: the      Held bench and line-clock test
       text still said that the count is 0 under               hold-off ticks under rule 4, the WTR ticks       on rtl/ (WTR runs), reference
       every rule but 4, so rule 8's WTR load read             under rules 8 and 9, and 0 under the others      model
       as cleared and rule 9 could revert at once
P2     Rule 4 keeps Q, so a pair in WTR whose       serious    The RTL takes the WTR count as 0 while the       Reject test, case E (N3), and
       hold-off starts left the WTR ticks in the               hold-off runs, as release 1.7 did, and section   its fault wtr_count
       shared field undefined; rule 9 could then               5.10 states that the pair returns to W at the
       read 5, 1,925 or 0 ticks                                next visit that finds both members good
P3     A request waiting for a visit with all four  serious    COMMAND and READ_STATE are served at the         Reject test (READ_STATE at
       reads taken could wait without bound behind             pair's next visit, and READ_STATUS at the next   untaken visits, READ_STATUS of
       an entry with bad parity that is never                  visit whose two reads of its port are equal,     an entry with bad parity),
       rewritten, holding cfg_in_ready at 0 for                at most three visits later under collisions      status-parity test, held bench
       every other request
P4     A READ_STATUS served where two different     minor      READ_STATUS waits for two equal reads, so it     Held bench (status reads)
       failing words were taken together could                 returns a word as written, with its parity bit
       return a mixture with good parity that was              as read
       never written
P5     Interface section 7 took reads only where    minor      The outcome rows give the rule of section 5.8    Documents only
       they agree, against section 5.8's rule for              and the member's outcome at a line loss
       two failing words, and its line-loss row
       gave no outcome for the member
P6     The bound table added the read-to-pin        editorial  The table counts from the next visit's first     Collision test, 673.9 to
       latency to the evaluation edge: 690 stated              read at 677, graded at 681 and at the pins at    680.4 cycles at both grades
       against 683                                             683, a margin of 817
P7     Section 5.5 said the pair state records      editorial  Only the lost member's kept grade becomes        Documents only
       both members failed, where an untaken                   failed, and section 5.5 says so
       member keeps its kept grade
P8     An upset of the active member's entry now    minor      Kept as the outcome of an unreadable entry and   Reject test, case E (N5),
       switches a pair with a hold-off of 0 from               stated in section 5.8 and the interface          status-parity test
       the fourth visit and reverts after WTR,                 document: a hold-off of two ticks outlasts the
       where release 1.7 kept the state                        rewrite, so no switch follows
=====  ===========================================  =========  ===============================================  ==============================

A second reader, who had no part in the change, read the finished RTL
against release 1.7, the model and the held bench, the changed sections of
the specification and the interface document, the collision test and the
changed own tests, and ran eight mutants of the new rule in a copy of the
repository. Of these, m1 (failed at the third untaken visit), m4 (kept
grade stored when untaken), m5 (count not cleared when taken), m6
(READ_STATUS served on unequal reads) and m7 (LOP-V left out of the failing
set) failed a test, and m2 (AIS-V left out), m3 (the second read's parity
ignored) and m8 (the WTR count read while the hold-off runs) passed every
test run. The reader found no fault of the RTL against the specification.
Refs N1 to N8 follow.

=====  ===========================================  =========  ===============================================  ==============================
Ref    Finding                                      Severity   Fix or finding                                   Covered by
=====  ===========================================  =========  ===============================================  ==============================
N1     No test wrote a word with bad parity         minor      Reject test case D writes AIS-V and then LOP-V   make reject-test, make
       between a member's two reads, so the                    with bad parity between the reads of each        reject-faults (fault
       second read's parity check could go                     member: no switch, untaken count 1, and          second_parity); m3 fails the
       (mutant m3 passed)                                      REJECT_COUNT up by one                           reject test
N2     No test made two failing words collide, so   minor      Reject test case D collides UNEQ-V with AIS-V,   make reject-faults (faults
       AIS-V, UNEQ-V or SF-V could leave the                   AIS-V with LOP-V and SF-V with LOP-V: taken,     failing_ais, failing_uneq,
       failing set (mutant m2 passed)                          failed at that visit, REJECT_COUNT unchanged     failing_sf); m2 fails
N3     P2's fix had no test: no bench provisions a  minor      Reject test case E puts a pair in WTR on P,      make reject-faults (fault
       hold-off while a pair is in WTR (mutant m8              starts a hold-off of 5 by SD-V on P and clears   wtr_count); m8 fails
       passed)                                                 it: rule 9 returns the pair to W
N4     P3 named the collision test, which sends no  minor      P3's column names the reject and status-parity   Documents only
       request to a lost pair                                  tests, which serve requests at untaken visits
N5     P8 named the status-refresh test, which      minor      Reject test case E upsets the active member:     make reject-test; a real 100 ms
       upsets only the protection member, and no               with a hold-off of 5 no switch through the       tick against the rewrite is
       test showed the hold-off or the return                  rewrite, with 0 the switch at the fourth visit   not run (the hold-off holds
       after WTR                                               and the return after a WTR of 2 ticks            without a tick)
N6     The collision test's release falls a visit   minor      The test checks each stop's REJECT_COUNT rise    make collision-test, make
       after the deciding one and checked nothing              against the untaken visits it sees and the       collision-faults (11 faults);
       there (mutant m7 passed at 8.573 ns)                    target pairs' state at the release visit, and    m7 fails at both periods
                                                               its document says why the release comes later
N7     The specification's section 8.5, the README  minor      Section 8.5 gives 683 cycles by analysis and     R017 (README, tb/pending)
       and tb/pending still stated release 1.7's               681 and 680 from the line-clock test, and the
       miss of the bound                                       README and tb/pending follow run R017
N8     The section's opening paragraph was garbled  editorial  Retyped                                          Documents only
=====  ===========================================  =========  ===============================================  ==============================

A third reader, who had no part in the work, checked the draft of the R017
record and the README's changes against the run's log, reports and margin
comparison while the run's last targets ran. Refs Q1 to Q9 follow, with the
editorial findings Q10 to Q24 (wording, reflow, repeated sentences) fixed
in the documents and not listed.

=====  ===========================================  =========  ===============================================  ==============================
Ref    Finding                                      Severity   Fix or finding                                   Covered by
=====  ===========================================  =========  ===============================================  ==============================
Q1     The draft said make signoff ran to its end   serious    The record and the README were finished after    Run R017 (make signoff and
       before the run had ended                                the run's last target and make handoff           make handoff logs)
Q2     The draft gave results of targets still      serious    Each figure was taken from the run's own log     Run R017
       running (handoff, equivalence, mutant                   once its target had passed
       proofs, bench at 7.349 ns)
Q3     The power figures came from a copy of the    serious    Replaced by the run's own make grade-power,      Run R017 (grade-power)
       run's build folder                                      which gave the same figures
Q4     The stuck-at coverage came from a run on     serious    Replaced by the run's own atpg-coverage-listed   Run R017 (atpg-coverage-
       the main build folder                                                                                    listed)
Q5     tb/pending still held R016's rows, and its   serious    Rows renewed from R017 after the run's end,      tb/pending
       draft change would close partition-                     partition-utilization removed then
       utilization before the run ended
Q6     "The partition's layout is release 1.7's     minor      The final DEF and netlist are, the GDS differs   R017 record (file hashes)
       byte for byte" does not hold for the GDS                by its write time, and the texts say so
Q7     The top's func136 setup was said to be on    minor      Named as bit 7, bit 3 in R016                    R017 record, section 2
       the same path as in R016
Q8     The first run's log was overwritten, so its  minor      The record says so and quotes only what was      R017 record
       quoted lines cannot be checked                          read from it
Q9     The collision figures were said to cover     minor      The README and the record say that the release   Collision Test, section 2
       the override's release, which can only                  falls a visit after the deciding one, where the
       fall after the deciding visit                           test shows that it changes nothing
=====  ===========================================  =========  ===============================================  ==============================

14 Release 1.9 Review
=====================

Release 1.9 mends three faults of the line side and the selector against
GR-253-CORE, SONET Transport Systems: Common Generic Criteria, and the
interface document. Refs F1 to F4 give them, each with the bench run that
fails on release 1.8's RTL (make bench-release-1-8) and passes on release
1.9's. A reader who had no part in the change then worked the finished RTL
through line-level and selector benches of their own, with every
justification from every old offset class, missing V bytes, NDF, AIS and LOP
around a justification, the SD count at 5 bits against 6, and the selector's
WTR cases. Refs R1 and R2 follow, and both were fixed before the layouts of
run R018.

=====  ===========================================  =========  ===============================================  ==============================
Ref    Finding                                      Severity   Fix or finding                                   Covered by
=====  ===========================================  =========  ===============================================  ==============================
F1     The pointer moved at the V2 of a             serious    Section 5.3 places V5 by the pointer from        Bench run justification,
       justification, and the V5 monitor took the              before the justification ahead of V3 and by the  make bench-release-1-8
       byte at the new pointer in the same                     new one after it, with the three edge cases;
       superframe. A VT with its V5 at offsets 0               the stuff byte of an increment is left out of
       to 25 took a data byte as V5 at every                   BIP-2 and the V3 byte of a decrement counted,
       justification, read RDI-V where none was                so a justification no longer restarts BIP-2
       sent and counted false BIP-2 errors, so at
       about one justification a second SD-V was
       declared on a path without errors
F2     A label field of 000 after the fill read as  serious    The overhead context keeps a label-accepted      Bench run uneq_fill (after the
       an accepted label 000, so every VT was                  bit (bit 30), set at the first acceptance and    chip reset and after a line
       declared UNEQ-V for about four superframes              cleared only by the fill, and UNEQ-V needs it;   clock stop), make
       after each chip reset or line-clock stop,               the SD count is kept at 5 bits to free it        bench-release-1-8
       and the selector failed the member
F3     Rule 9 had no revertive condition, so a      serious    Rule 9 applies to revertive pairs only, and a    Bench run wtr_revert, make
       pair whose revertive bit was cleared while              non-revertive pair in WTR keeps its selection    bench-release-1-8
       its WTR count ran returned to working at                by rule 10
       the end of the count, with a hit on its
       traffic
F4     The partition's view constraints said that   editorial  The comment and the constraints document give    Documents only
       their crossing bounds are those of the                  the 7.349 ns bound of every crossing
       func136 file, which bounds the activity
       toggle at 4.000 ns
R1     The record of a justification held until     minor      The first payload byte past position 26 clears   Bench run justification, whose
       the next V1 or V2 was processed, so a VT                the record (interface document, section 5), at   VTs lose their V1 and V2 after
       whose V1 and V2 of the next multiframe were             the cost of one pointer write a justification    a justification
       both lost took V5 at the old offset again,
       read RDI-V (entry 16'h0280) and counted a
       false BIP-2 error
R2     The comment above the overhead context's     editorial  The comment names the V3 read after a            Documents only
       read enable left out the V3 read after a                decrement
       decrement
=====  ===========================================  =========  ===============================================  ==============================
