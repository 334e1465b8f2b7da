=======================================
R018 Release 1.9 Sign-off
=======================================

Release 1.9 was built in a fresh clone of commit c1e0ce2 with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make
handoff THREADS=8, from 2026-12-28T02:13Z. make signoff rebuilt release 1.7
from its commit and found its final DEFs, partition abstract and final
netlists equal to eco/release_1_7.sha256, laid out both levels from rtl/
with all layers, and ran the sign-off command on the partition and then on
the top. Both levels gave SIGNOFF PASS in func, func136, shift and capture,
the lock check included, make own-checks passed all seven checks, and every
later target of make signoff passed, so make signoff ran to its end
(05:25Z, 3 hours 12 minutes). make handoff wrote and read back every view of the
four modes (05:26Z, views check: PASS, 0 failures). make ci passed from a clean clone of c1e0ce2 with
an empty HOME beside the run (2,028 s).

A first run from a clean clone of commit 8f255c6, from 01:34Z, gave SIGNOFF
PASS at the partition with the lock check not applicable, since its clone
had no locked limits beside it, and was stopped in the top's sign-off.
Its make atpg-coverage-listed would have failed on a fault of the project's
stuck-at fault simulator, found meanwhile on the same layouts, and its
commit listed the bench's line_restart at 7.349 ns as a miss of make
bench-136, whose cause in the bench's selector model was found meanwhile
too (section 1). Both were mended in c1e0ce2, the listed miss was taken
off, and this run's clone has the locked limits beside it.

The final files are listed below. The hashes are the first 16 hexadecimal
digits of each file's SHA-256. The GDS files hold the time they were
written. The tests print "with uncommitted changes" beside the commit,
because make signoff --record writes runs/signoff.csv in the clone, its only
change.

==========  =========  ==================
Level       File       SHA-256 (first 16)
==========  =========  ==================
vtsel_line  final.def  24b8831b93582b8a
vtsel_line  final.gds  5071f4592745a1db
vtsel_line  final.v    51b4826fcd7344de
vtsel_top   final.def  b318d12190274056
vtsel_top   final.gds  ac3c093e82527212
vtsel_top   final.v    98f0dd9c5378cabf
==========  =========  ==================

The final DEFs and netlists equal those of the layouts that the development
of the release made in the working tree at 8 threads, from which the margin
reports of section 3 were read. The lines below are taken from the run.

::

    release-1-7-check: PASS
    SIGNOFF PASS vtsel_line: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vtsel_top: 32 passed; not applicable: rebuilt, record
    RESULT utilization 53.47% (limit 52 +- 2.0), aspect 1.504 (limit 1.50 +- 0.03)
    PASS check-flat-timing
    PASS check-clock-tree
    PASS check-utilization
    PASS check-tm2-spacing
    PASS check-grade-parity
    PASS check-clock-slew
    scan-shift-sim: PASS
    collision test: PASS
    bench-release-1-8: PASS, every run of the mends fails on release 1.8's RTL
    sram-activity: PASS, 30 ports and 4 stricter overhead read counts
    capture-test-faults: PASS, every planted fault fails the test and every listed miss ends as listed
    scan-entry-exit: PASS
    atpg-coverage-listed: PASS, below the target as tb/pending lists it (row atpg-coverage)
    lef compare: PASS, size and 80 pins equal the reference's
    equivalence release 1.8: PASS, 24 unchanged modules proved, boxes: vtsel_line_defects vtsel_line_pointer vtsel_line_rx_pipeline vtsel_line_v5_monitor vtsel_selector, no outputs and same source: vtsel_enable_observe
    bench-136: PASS, 22 of 22 runs
    grade-power: PASS
    mutant-proofs: PASS
    mutant-proofs-fault: PASS
    views check: PASS, 0 failures

1 The Change
============

Release 1.9 mends three faults against GR-253-CORE, SONET Transport
Systems: Common Generic Criteria, and the interface document (design review,
section 14, F1 to F4).

- The pointer interpreter moved the active pointer at the V2 of a
  justification, and the V5 monitor took the byte at the new pointer in the
  same superframe, while the SPE moves only at V3. A VT with its V5 at
  offsets 0 to 25 then took a data byte as V5 at every justification, read
  RDI-V where none was sent and counted false BIP-2 errors. The rx pipeline
  now places V5 by the pointer from before the justification ahead of V3
  and by the new one after it, with the three edge cases, and counts BIP-2
  across the justification as GR-253 counts it: the stuff byte of an
  increment adds nothing and the V3 byte of a decrement adds its parity, so
  a justification no longer restarts the BIP-2 check (Avesta-VTSEL
  Specification, sections 5.2 and 5.3). The V2 records the justification in
  pointer context bits 24:23, which hold V1's byte only between V1 and V2,
  and the first payload byte past position 26 clears the record. V3 bytes
  read the pointer context, and the overhead context after a decrement in
  NORM.
- A label field of 000 after the fill read as an accepted label 000, so
  every VT was declared UNEQ-V for about four superframes after each chip
  reset or line-clock stop. Overhead context bit 30 is now a label-accepted
  bit, set at the first acceptance and cleared only by the fill, and UNEQ-V
  needs it. The SD count is kept at 5 bits to free the bit: T is at most 30
  and C at most 17, so every decision is as with 6 bits (interface,
  section 5).
- Rule 9 had no revertive condition, so a pair whose revertive bit was
  cleared while its WTR count ran returned to working. It now applies to
  revertive pairs only, and such a pair keeps its selection by rule 10.

The RTL changes vtsel_line_pointer, vtsel_line_rx_pipeline,
vtsel_line_v5_monitor, vtsel_line_defects and vtsel_selector. make
equivalence-release-1-8 proves the 24 other modules equal to release 1.8's.
The reference models and the bench follow, and the runs justification,
uneq_fill and wtr_revert each fail on release 1.8's RTL (make
bench-release-1-8, verification document, section 6.13). The partition's
sign-off bench takes justification and uneq_fill beside workload and
windows. The own tests that read the context words or judge the SRAM
accesses follow the new fields and reads. A reviewer who had no part in the
change worked it through line-level and selector benches of their own and
found a justification record that a VT reused when its next V1 and V2 were
both lost (R1), which the clearing past position 26 mends and the
justification run now tests.

The documents state the points that the specification left open and the
edge from which a pending request is served (interface, sections 4, 6 and
7; specification, sections 5.1 to 5.11; integration notes, section 1.10).

After the tree is built, the top's six banks have their clock pins moved one
level nearer the root (Avesta-VTSEL Floorplan, section 2.6). A first layout
of the release 1.9 RTL without the move clocked the provisioning bank 0.19
ns after its read registers and gave +0.099 ns at 7.349 ns, and the move
took it to +0.189 ns.

Two faults of the project's own checks were found before the run and mended
in the release commit. The bench's selector model kept each order of the
event log around a drain as a state of its own, and in line_restart at
7.349 ns the reverts after port 0's restart fall on a series of drains of
the full log, which grew the states to 1,764 against the limit of 512; the
model now keeps contents that differ in one position as one. The stuck-at
fault simulator traced SRAM read data through every net that scan mode does
not hold constant, and refused the partition, whose synthesis now blocks the
pointer word at a gate whose side input scan mode holds at 0; it now stops
where the held side inputs block the change, and a copy of the netlist with
that side input rewired to a flop is still refused.

2 Slacks by Mode and Corner
===========================

The sign-off slacks of R018 are listed below in ns, setup and hold, from
both levels' report.json.

=========  ================  ================  ================  ================
Mode       Partition slow    Partition fast    Top slow          Top fast
=========  ================  ================  ================  ================
func       +1.445, +0.207    +2.644, +0.068    +1.376, +0.283    +2.376, +0.088
func136    +0.258, +0.207    +1.457, +0.068    +0.189, +0.283    +1.189, +0.088
shift      +7.247, +0.311    +8.561, +0.104    +5.811, +0.283    +8.019, +0.058
capture    +5.280, +0.296    +7.457, +0.088    +3.363, +0.225    +7.168, +0.058
=========  ================  ================  ================  ================

The worst path of each level and mode is listed below, setup at the slow
corner and hold at the fast one, as the sign-off command's reports give it
(register names without the synthesis suffix).

==========  =======  =====  ========  ==============================================================
Level       Mode     Check  Slack ns  Start and end
==========  =======  =====  ========  ==============================================================
vtsel_line  func     setup    +1.446  u_status_ram.u_macro to u_status_port.status_data[14]
vtsel_line  func     hold     +0.068  u_rx_pipeline.overhead_write_addr[3] to u_overhead_ram.u_macro
vtsel_line  func136  setup    +0.258  u_status_ram.u_macro to u_status_port.status_data[14]
vtsel_line  func136  hold     +0.068  u_rx_pipeline.overhead_write_addr[3] to u_overhead_ram.u_macro
vtsel_line  shift    setup    +7.729  u_toggle_fall_sync.stage2 to u_loss_monitor.restart_count[0]
vtsel_line  shift    hold     +0.104  u_toggle_fall_sync.stage1 to u_toggle_fall_sync.stage2
vtsel_line  capture  setup    +5.424  rst_n to u_rx_enable_observe.observed
vtsel_line  capture  hold     +0.088  status_addr[5] to u_status_port.ram_read_addr[5]
vtsel_top   func     setup    +1.376  u_prov_bank0.u_macro to u_pair_banks.provision_read[14]
vtsel_top   func     hold     +0.088  u_config.word1[7] to u_prov_bank0.u_macro
vtsel_top   func136  setup    +0.189  u_prov_bank0.u_macro to u_pair_banks.provision_read[14]
vtsel_top   func136  hold     +0.088  u_config.word1[7] to u_prov_bank0.u_macro
vtsel_top   shift    setup    +6.245  scan_in[29] to u_line3
vtsel_top   shift    hold     +0.058  scan_in[35] to u_pair_banks.state_read[106]
vtsel_top   capture  setup    +3.363  rst_n to u_line3
vtsel_top   capture  hold     +0.058  scan_in[35] to u_pair_banks.state_read[106]
==========  =======  =====  ========  ==============================================================

The partition gained +0.029 ns at 7.349 ns on R017 and its hold rose to
+0.068 ns. The top's func136 setup is a provisioning read again, at +0.189
ns against +0.202 ns; its hold in shift and capture is a scan input into a
state bank read register at +0.058 ns (+0.053 ns in R017), and in func the
configuration word into the provisioning bank's address at +0.088 ns
(+0.079 ns in R017).

3 Margins against Release 1.8
=============================

make margin-compare read the margin reports of release 1.8's layouts (made
by make gds at commit 3ee2268, whose RTL and flow are release 1.8's, at 8
threads) and of R018's, setup at 7.349 ns and hold in every mode at both
corners, class by class. No class misses. The SRAM read classes of the top
are listed below in ns (func136, slow corner, flat timing of the own check).

============  ======  ======  ======
Class         R016    R017    R018
============  ======  ======  ======
provisioning  +0.039  +0.206  +0.168
pair_state    +0.426  +0.795  +0.646
status_sram   +0.240  +0.240  +0.268
============  ======  ======  ======

The classes that lost more than 0.05 ns are listed below with their worst
path in R018. Each keeps at least +0.512 ns in setup and +0.266 ns in hold
at the corner listed. The partition's placement and clock trees changed
with the new logic, and the top's tree with the partition's views and the
banks' clock pins one level nearer the root, so each class's worst path is
another path or the same path with another clock arrival.

=============  ======================  ======  ======  ======  ========================================================================
Class          Check and mode          Corner  R017    R018    Worst path in R018 and cause
=============  ======================  ======  ======  ======  ========================================================================
top            setup func136           slow    +0.897  +0.641  u_sweep.stage3_pair[0] to u_selector.post_now through 34 gates of the
                                                               rule logic that release 1.9 changes (R017: the same start into
                                                               eval_state[10])
top            setup func136           fast    +4.684  +4.511  the same path
event_log      setup func136           slow    +1.388  +1.108  u_config.parser_state[3] to the gate of event log entry 63, the same
                                                               path with a later launch in the deeper sys_clk tree
event_log      setup func136           fast    +4.985  +4.859  the same path
synchronizers  setup func136           slow    +2.092  +1.827  u_line3/u_activity.toggle to u_line3/u_toggle_sync.stage1, inside the
                                                               partition, whose new placement sets the two farther apart (the own
                                                               check's offset is 1.466 ns against 1.8 ns)
synchronizers  setup func136           fast    +3.241  +3.123  the same path
ports          setup func136           slow    +0.687  +0.512  cfg_out_ready to u_config.cfg_out_data[0], its register later in the
                                                               tree
pair_state     setup func136           slow    +0.795  +0.646  u_state_bank0.u_macro to u_pair_banks.state_read[23]; the bank's clock
                                                               pin one level earlier leaves it behind R017 but 0.3 ns above the
                                                               first layout of the release 1.9 RTL
reset_pins     setup capture           slow    +4.204  +3.395  rst_n to u_line3/u_rx_pipeline.data_read[5], the reset tree of the new
                                                               partition layout
reset_pins     setup capture           fast    +7.358  +7.207  the same path
pair_state     hold func, func136,     slow    +4.705  +4.554  u_state_bank2.u_macro to u_pair_banks.state_read[93], the same path
               capture                                         with the bank clocked one level earlier
pair_state     hold func, func136,     fast    +1.686  +1.635  the same path
               capture
status_sram    hold func, func136,     slow    +5.931  +5.880  u_line2/u_status_ram.u_macro to u_line2/u_status_port.status_data[0]
               capture
scan_chain     hold func, func136      slow    +0.321  +0.266  u_pair_banks.config_read_issued to the scan input of config_read_bank,
                                                               a chain order of the new placement
=============  ======================  ======  ======  ======  ========================================================================

4 Loss Bound
============

Release 1.9 leaves the selector's rules for a lost port as release 1.8 had
them, and the tests of R018 give R017's figures, listed below in sys_clk
cycles (Avesta-VTSEL Specification, section 5.5; Collision Test, section
2).

=====================================================  ================  ================  ======
Figure                                                 8.573 ns          7.349 ns          Limit
=====================================================  ================  ================  ======
analysis (collisions and release add no visit)         683               683               1,500
line-clock test, loss to every pair failed (rtl/)      681               680               1,500
collision test, worst target pair, rtl/ and netlists   677.2             677.3             1,500
collision test, worst pair of the ring                 679.9             679.3             1,500
release 1.7's RTL in the collision test, worst pair     2,020.8           2,693.3
(the test passes only where it misses)
status read to the xc pins                             6                 6                 7
=====================================================  ================  ================  ======

5 Power, Area and Coverage
==========================

make grade-power gave the power on the workload of seed 1 and the static
IR drop below, against R017 and R015, with the top's clock and sequential
power.

==========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                      R015 116.64  R017 116.64  R018 116.64  R015 136.08  R017 136.08  R018 136.08
==========================  ===========  ===========  ===========  ===========  ===========  ===========
Partition power, mW         10.043       10.046       10.082       10.478       10.479       10.480
Top power, mW               51.562       51.252       51.695       55.181       54.806       55.154
Top sequential and clock    5.275        4.940        5.261        n/a          5.751        6.123
IR drop, partition and top  0.022%,      0.025%,      0.025%,      0.024%,      0.029%,      0.029%,
                            0.034%       0.040%       0.064%       0.040%       0.047%       0.074%
==========================  ===========  ===========  ===========  ===========  ===========  ===========

The partition's power rose by 0.036 mW at 116.64 MHz with the new logic (44
more logic cells, 399 um2) and the pointer and overhead reads at V3, and the
partition-power row stays open. The top's clock and sequential power rose by
0.321 mW. Release 1.8's layouts, timed on release 1.9's workload of seed 1
with the same sign-off power check, give 2.046 mW of clock power and 2.881
mW of sequential power (4.928 mW), so the rise is the top's clock tree
(2.365 mW in R018). Rebuilt against release 1.9's partition views, the tree
has 1,243 buffers in 12 levels and 120,060 um of wire, against 1,214 in 10
levels and 118,290 um. The top's static IR drop rose from 0.040% to 0.064%,
far below the limit of 1.5%, its worst point a sys_clk tree buffer beside
the provisioning banks.

The cell area by class is given below in um2 (R017 against R018), for the
classes that changed by more than one cell.

===========  ==============================  =========  ==========  =========  ==========
Level        Class                           R017       R017 area   R018       R018 area
===========  ==============================  =========  ==========  =========  ==========
vtsel_line   Hold buffers                    345        4,058.8     338        4,151.3
vtsel_line   Repair: rebuffer                193        1,531.4     198        1,495.1
vtsel_line   Repair: fanout                  23         188.7       15         117.9
vtsel_line   Logic                           973        9,494.8     1,017      9,893.9
vtsel_line   Total                           2,352      46,862.3    2,388      47,263.3
vtsel_top    Clock tree buffers              1,232      15,270.0    1,241      15,544.0
vtsel_top    Scan clock legs                 19         479.0       21         497.1
vtsel_top    Hold buffers                    87         981.6       96         1,066.9
vtsel_top    Repair: rebuffer                1,594      11,425.3    1,583      11,305.5
vtsel_top    Repair: remapped logic          19         130.6       42         288.5
vtsel_top    Repair: fanout                  139        1,021.5     111        818.3
vtsel_top    Repair: load and slew           87         1,261.0     104        1,438.8
vtsel_top    Repair: load limit              27         212.3       30         255.8
vtsel_top    Logic                           3,641      35,783.6    3,615      35,734.6
vtsel_top    Antenna diodes, repair          0          0.0         4          21.8
vtsel_top    Total                           10,743     250,523.3   10,744     250,862.6
===========  ==============================  =========  ==========  =========  ==========

The partition's utilization is 53.474% (53.47% by the own check, band 50 to
54%).

make atpg-coverage-listed gave a stuck-at test coverage of 89.27% for the
partition and 92.56% for the top (89.34% and 92.75% in R017). Both stay
below 95%, a listed miss (row atpg-coverage; Stuck-At Test Coverage,
section 3).

6 Targets after the Sign-off
============================

Every target of make signoff after the two sign-off runs passed in the run
itself, with the figures below.

===================================  ======================================================
Target                               Result
===================================  ======================================================
own-checks                           7 of 7 passed, utilization 53.47%
area-report, area-report-fault       PASS; detected
tie-keep-fault, tie-check-fault      detected; detected
eco-limit-fault                      detected
grade-report, grade-report-fault     PASS (toggle sample off half a period 1.453 to 1.466
                                     ns, smaller toggle delay 0.354 ns); detected
mtbf, mtbf-fault                     PASS (3.00e15 and 7.40e10 years); detected
line-clock-test                      32,529 and 33,201 cycles, 0 errors, loss 681 and 680
                                     cycles
short-stop tests and faults          every stop declared at both periods on rtl/ and both
                                     final netlists, the clean run without a loss, release
                                     1.5 fails as expected
collision-test, collision-faults     PASS on rtl/ and both final netlists at both periods;
                                     every fault detected
collision-test-release-1-7           release 1.7 misses the limit (2,020.8 and 2,693.3
                                     cycles)
bench-release-1-8                    release 1.8 fails justification (5,684 errors),
                                     uneq_fill (7,084) and wtr_revert (3)
reset-x-test, ber-test, reject-test  PASS
activity and SRAM activity, faults   PASS; the new fault overhead_read_v_bytes detected
                                     (17,124 enabled cycles without a needed read)
status-parity, status-refresh        PASS, bases and faults as expected
capture-test, capture-test-faults    PASS on both final netlists; 28 planted faults caught,
                                     8 listed misses as listed (1,601 s)
capture-fault-gates-fault            detected (no gate found, or two)
scan-entry-exit-test, faults         PASS; 6 wrong orders and 1 fault detected, 3 orders listed
atpg-coverage-listed, atpg-fault     below 95% as listed (89.27% and 92.56%); PASS
lef-compare                          PASS, size and 80 pins equal release 1.7's
equivalence-release-1-5, fault       PASS, 16 modules proved (19 in R017, three of which
                                     release 1.9 changes); faults detected
equivalence-release-1-8, fault       PASS, 24 modules proved, the five changed ones as
                                     boxes; faults detected
bench-136-faults, bench-136          PASS, 22 of 22 runs; every fault detected
grade-power                          PASS at both grades (section 5)
mutant-proofs, fault                 PASS, five survivors proved equivalent; five planted mutants disproved
===================================  ======================================================

7 Not Checked
=============

- The partition's power rose to 10.082 mW at 116.64 MHz (R017 10.046 mW,
  R015 10.043 mW) with the new logic and the V3 reads, on a workload whose
  justification superframes also changed; no layout was made to lower it,
  and the partition-power row stays open.
- The partition's survivor 20 (the NORM change test of the compute stage) is
  argued equivalent at the ports; no test catches it and no proof was run
  (verification, section 6.14).
- The workload run holds no decrement in a multiframe of full rows, so make
  sram-activity cannot see a missing overhead read at a decrement's V3 byte;
  the justification run checks that read's function.
- The justification run does not run an increment from 77 or a decrement
  from 78, and ring 1 carries no traffic in the three new runs.
- The top's static IR drop rose to 0.064% (0.040% in R017), its worst point
  a sys_clk tree buffer beside the provisioning banks (clkbuf_7_0_0__00259_
  at 1,386 by 998 um); the grid there was not examined further.
- The sys_clk skew at the top rose to 0.542 ns (0.437 ns in R017), since the
  banks' clock pins are one level earlier on purpose; the clock-path slew at
  a state bank's clock pin is 0.219 ns against 0.189 ns.
