=======================================
R017 Release 1.8 Sign-off
=======================================

Release 1.8 was built in a fresh clone of commit 920c762 with an empty build
folder, by make signoff SIGNOFF_ARGS=--record THREADS=8 and then make
handoff THREADS=8, from 2026-12-27T10:59Z. make signoff rebuilt release 1.7
and release 1.6 from their commits and found their final DEFs, partition
abstracts and final netlists equal to eco/release_1_7.sha256 and
eco/release_1_6.sha256, laid out both levels from rtl/ with all layers, and
ran the sign-off command on the partition and then on the top. Both levels
gave SIGNOFF PASS in func, func136, shift and capture, the lock check
included, make own-checks passed all seven checks, and every later target
of make signoff passed, so make signoff ran to its end (13:54Z, 2 hours 54 minutes). make handoff
wrote and read back every view of the four modes (13:55Z, views check: PASS, 0 failures). make ci passed
from a clean clone of 385ad24 with an empty HOME beside the run (2,595 s);
the commits after it change the partition's [frozen] start and the
documents.

A first run from a clean clone of commit 385ad24, from 10:37Z, stopped at
the partition's sign-off at 10:55Z with one item failed. Its log was
overwritten by the second run, and the lines below were read from it
before:

::

    ERROR frozen       0 of 1 items passed, 19 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL vtsel_line (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Release 1.8 changes neither the partition's RTL nor its flow, so its final
DEF is release 1.7's byte for byte, and the frozen check refuses a start
that equals the final layout. The partition's [frozen] table now starts
from release 1.6's final DEF, whose ports, pins, pin order and outline
release 1.7 kept (R016), and make signoff rebuilds release 1.6 beside
release 1.7 (commit 920c762). The top's table starts from release 1.7's
final DEF. Every other item of the partition's sign-off had passed in that
run, whose figures line gave the same power (10.046 mW), setup slack
(+0.229 ns) and hold slack (+0.064 ns) as this one.

The final files are listed below. The hashes are the first 16 hexadecimal
digits of each file's SHA-256. The partition's final DEF and netlist equal
release 1.7's (R016). The GDS files differ from R016's, since each holds the
time it was written. The tests print "with uncommitted changes" beside the
commit, because make signoff --record writes runs/signoff.csv in the clone,
its only change.

==========  =========  ==================
Level       File       SHA-256 (first 16)
==========  =========  ==================
vtsel_line  final.def  6aa05ab7a1fa8dce
vtsel_line  final.gds  24bc612f9121b34f
vtsel_line  final.v    c3b27d62a3709959
vtsel_top   final.def  7e7d422898b9a165
vtsel_top   final.gds  e279d1eb4080306b
vtsel_top   final.v    31d2926a1b65b361
==========  =========  ==================

The lines below are taken from the run.

::

    release-1-7-check: PASS
    release-1-6-check: PASS
    SIGNOFF PASS vtsel_line: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vtsel_top: 32 passed; not applicable: rebuilt, record
    RESULT utilization 53.43% (limit 52 +- 2.0), aspect 1.504 (limit 1.50 +- 0.03)
    PASS check-flat-timing
    PASS check-clock-tree
    PASS check-utilization
    PASS check-tm2-spacing
    PASS check-grade-parity
    PASS check-clock-slew
    PASS scan-shift-sim
    collision test: PASS
    collision-test-release-1-7: PASS, release 1.7 misses the limit as expected
    capture-test-faults: PASS, every planted fault fails the test and every listed miss ends as listed
    capture-fault-gates-fault: detected
    lef compare: PASS, size and 80 pins equal the reference's
    equivalence release 1.7: PASS, the partition's final netlist and every module but vtsel_selector vtsel_status_capture vtsel_top equal to release 1.7
    bench-136: PASS, 16 of 16 runs
    grade-power: PASS
    mutant-proofs: PASS
    mutant-proofs-fault: PASS
    views check: PASS, 0 failures

1 The Change
============

Release 1.8 takes each member's two status reads on their own (Avesta-VTSEL
Specification, sections 5.5, 5.8 and 5.10). The reads of a member are taken
where both hold parity and the two words are equal or both fail the member
whatever the pair's label, and a member that is not taken is graded from
its kept grade in the pair state for three visits running and failed from
the fourth. Every visit evaluates the rules, COMMAND and READ_STATE are
served at the pair's next visit and READ_STATUS at the next visit whose two
reads of its port are equal. The hold-off and WTR counts share one field of
the pair state, which leaves room for each port's kept grade and untaken
count (interface, section 4.1). In release 1.7 a write of the other
member's entry between a visit's two reads rejected the visit as a whole,
and by analysis the post of a lost port's pairs could come about 2,025
cycles after the line clock's last edge at 116.64 MHz and about 2,697 at
136.08 MHz. In release 1.8 the lost member is graded failed at the first
visit whose two reads of it come after the declaration, whatever the other
member's reads give, and the analysis gives 683 cycles at both grades.

The plan was reviewed before the RTL (design review, section 13, P1 to P8)
and the finished change after it (N1 to N8). The RTL changes
vtsel_selector, vtsel_status_capture and vtsel_top, and vtsel_config gains
one output. make equivalence-release-1-7 proves the partition's final
netlist and every other module equal to release 1.7's. The reference model,
the held bench and the own tests follow the new rule (verification,
sections 6.10 to 6.12), make collision-test places status writes between a
visit's two reads and the override's release between the lost member's
reads at both grades (Collision Test document), and the reject test gained
the cases that the change's review asked for. The capture test's planted
faults find their gates by connection (Scan Capture Test, section 4.2).

The top's repair works every path up to 0.3 ns of setup slack
(Avesta-VTSEL Floorplan, section 2.6). In R016 the pair-state and
provisioning reads had fallen to +0.426 and +0.039 ns at 7.349 ns, against
+0.752 and +0.139 ns in R015, because the repair stopped at zero slack with
an sg13g2_buf_1 driving the wire from a state bank's data pin to its
register. The partition's layout is unchanged.

The top's cell area by class is given below in um2 (R016 against R017), for
the classes that changed. The partition's classes are those of R016.

===========  ==============================  =========  ==========  =========  ==========
Level        Class                           R016       R016 area   R017       R017 area
===========  ==============================  =========  ==========  =========  ==========
vtsel_top    Tie cells elsewhere             2          14.5        3          21.8
vtsel_top    Clock tree buffers              1,260      14,457.1    1,232      15,270.0
vtsel_top    Scan clock legs                 20         493.5       19         479.0
vtsel_top    Hold buffers                    57         791.1       87         981.6
vtsel_top    Repair: rebuffer                1,604      11,624.9    1,594      11,425.3
vtsel_top    Repair: remapped logic          0          0.0         19         130.6
vtsel_top    Repair: fanout                  152        1,123.1     139        1,021.5
vtsel_top    Repair: load and slew           104        1,498.7     87         1,261.0
vtsel_top    Repair: load limit              19         161.5       27         212.3
vtsel_top    Input port buffers              95         925.3       97         1,014.2
vtsel_top    Output port buffers             55         442.7       56         448.2
vtsel_top    Scan flops                      2,699      171,435.4   2,700      171,493.5
vtsel_top    Logic                           3,516      34,488.1    3,641      35,783.6
vtsel_top    Antenna diodes, repair          1          5.4         0          0.0
vtsel_top    Total                           10,626     248,442.2   10,743     250,523.3
===========  ==============================  =========  ==========  =========  ==========

The new rule takes 125 logic cells and 1,296 um2, and one flop
(pending_is_status). The partition's utilization stays at 53.425% (53.43%
by the own check).

2 Slacks by Mode and Corner
===========================

The sign-off slacks of R017 are listed below in ns, setup and hold, from
both levels' report.json.

=========  ================  ================  ================  ================
Mode       Partition slow    Partition fast    Top slow          Top fast
=========  ================  ================  ================  ================
func       +1.416, +0.205    +2.640, +0.064    +1.389, +0.277    +2.429, +0.079
func136    +0.229, +0.205    +1.453, +0.064    +0.202, +0.277    +1.242, +0.079
shift      +7.224, +0.322    +8.563, +0.107    +5.749, +0.219    +8.018, +0.053
capture    +5.614, +0.322    +7.602, +0.102    +4.218, +0.219    +7.345, +0.053
=========  ================  ================  ================  ================

The worst path of each level and mode is listed below, setup at the slow
corner and hold at the fast one, as the sign-off command's reports give it
(register names without the synthesis suffix).

==========  =======  =====  ========  ==============================================================
Level       Mode     Check  Slack ns  Start and end
==========  =======  =====  ========  ==============================================================
vtsel_line  func     setup    +1.416  u_status_ram.u_macro to u_status_port.status_data[8]
vtsel_line  func     hold     +0.064  u_rx_pipeline.status_write_addr[6] to u_status_ram.u_macro
vtsel_line  func136  setup    +0.229  u_status_ram.u_macro to u_status_port.status_data[8]
vtsel_line  func136  hold     +0.064  u_rx_pipeline.status_write_addr[6] to u_status_ram.u_macro
vtsel_line  shift    setup    +7.224  u_rx_pipeline.pointer_context[13] to scan_out[2]
vtsel_line  shift    hold     +0.107  u_toggle_fall_sync.stage1 to u_toggle_fall_sync.stage2
vtsel_line  capture  setup    +5.614  rst_n to u_rx_enable_observe.observed
vtsel_line  capture  hold     +0.102  u_activity.toggle to scan_out[7]
vtsel_top   func     setup    +1.389  u_prov_bank0.u_macro to u_pair_banks.provision_read[7]
vtsel_top   func     hold     +0.079  u_sweep.stage1_pair[4] to u_state_bank2.u_macro
vtsel_top   func136  setup    +0.202  u_prov_bank0.u_macro to u_pair_banks.provision_read[7]
vtsel_top   func136  hold     +0.079  u_sweep.stage1_pair[4] to u_state_bank2.u_macro
vtsel_top   shift    setup    +5.749  scan_in[25] to u_line3
vtsel_top   shift    hold     +0.053  xc_frame to u_xc_port.frame_pulse
vtsel_top   capture  setup    +4.218  rst_n to u_event_log.entries[1776] (recovery)
vtsel_top   capture  hold     +0.053  xc_frame to u_xc_port.frame_pulse
==========  =======  =====  ========  ==============================================================

The top's func136 setup rose from +0.046 to +0.202 ns, its worst path still
a provisioning read (bit 7, bit 3 in R016), and its hold in shift and capture is now the frame strobe
into the cross-connect port's register at +0.053 ns (+0.057 ns in R016,
from scan_in[36] into a state bank read register).

3 Margins against Release 1.7
=============================

make margin-compare read the margin reports of R016's layouts, rebuilt by
make release-1-7 with the first 16 digits of R016's hashes, and R017's, setup at 7.349 ns and hold
in every mode at both corners, class by class. No class misses. The SRAM
read classes of the top are back above R015's, as listed below in ns
(func136, slow corner).

============  ======  ======  ======
Class         R015    R016    R017
============  ======  ======  ======
provisioning  +0.139  +0.039  +0.206
pair_state    +0.752  +0.426  +0.795
status_sram   n/a     +0.240  +0.240
============  ======  ======  ======

The classes that lost more than 0.05 ns are listed below with their worst
path in R017. Each keeps at least +1.388 ns in setup and +0.224 ns in
hold. The top's placement changed with
the new selector logic and the repair to 0.3 ns, so each class's worst
path is another path or the same path with another clock arrival.

=============  ======================  ======  ======  ======  ========================================================================
Class          Check and mode          Corner  R016    R017    Worst path in R017 and cause
=============  ======================  ======  ======  ======  ========================================================================
scan_chain     setup func136           slow    +5.346  +5.028  u_pair_banks.provision_read[15] to the scan input of state_read[30], a
                                                               chain order of the new placement
scan_chain     setup func136           fast    +6.491  +6.364  the same path
status_cross   setup func136           slow    +4.111  +3.155  u_sweep.issue_valid to u_line3/u_status_port.ram_read_enable: the read
                                                               enable drives 0.12 pF from an sg13g2_sdfrbpq_1 and crosses to the
                                                               north partition through four inverters (2.64 ns)
status_cross   setup func136           fast    +6.046  +5.745  the same path
pcfg           setup func136           slow    +3.747  +3.494  u_config.pcfg_data[0] to u_line3/u_config_shadow.shadow[0]
event_log      setup func136           slow    +1.561  +1.388  u_config.parser_state[3] to the gate of event log entry 63
ports          hold func, func136      slow    +0.369  +0.280  xc_frame to u_xc_port.frame_pulse, the east port register's clock
                                                               arrival in the new tree
status_cross   hold func, func136,     slow    +0.988  +0.865  u_line1/u_status_port.status_data[13] to
               capture                                         u_status_capture.captured_data[29]
config         hold func, func136,     slow    +0.625  +0.500  u_config.in_data[13] to u_config.word1[13]
               capture
config         hold shift              slow    +1.096  +0.924  u_config.word_index[1] to the gate of u_word2_clock_gate
config         hold shift              fast    +0.394  +0.327  the same path
reset_pins     hold capture            slow    +0.320  +0.231  rst_n to u_sys_reset_sync.stage2, the same path
ports          hold capture            slow    +0.322  +0.224  xc_frame to u_xc_port.frame_pulse, the same path
=============  ======================  ======  ======  ======  ========================================================================

4 Loss Bound
============

The analysis gives 683 cycles from a line clock's last edge to the last
post of its pairs at both grades (Avesta-VTSEL Specification, section 5.5).
The analysis and the tests of R017 give the figures below in sys_clk
cycles. The collision test places its writes at the visits that decide the
switch, and the override's release, which can only fall at the visit after
(Collision Test, section 2), where the test shows that it changes nothing.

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
IR drop below, against R016 and R015, with the top's clock and sequential
power.

==========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                      R015 116.64  R016 116.64  R017 116.64  R015 136.08  R016 136.08  R017 136.08
==========================  ===========  ===========  ===========  ===========  ===========  ===========
Partition power, mW         10.043       10.046       10.046       10.478       10.479       10.479
Top power, mW               51.562       51.325       51.252       55.181       54.895       54.806
Top sequential and clock    5.275        5.050        4.940        n/a          5.879        5.751
IR drop, partition and top  0.022%,      0.025%,      0.025%,      0.024%,      0.029%,      0.029%,
                            0.034%       0.033%       0.040%       0.040%       0.038%       0.047%
==========================  ===========  ===========  ===========  ===========  ===========  ===========

The partition's figures equal R016's, since its layout is R016's, and the
partition-power row stays open. The top's power fell by 0.073 mW at 116.64
MHz and 0.089 mW at 136.08 MHz, and its clock and sequential power by 0.110
mW at 116.64 MHz (4.940 against 5.050 mW). Its static IR drop rose from
0.033% to 0.040% and from 0.038% to 0.047%, far below the limit of 1.5%.
The cause of that rise was not examined.

make atpg-coverage-listed gave a stuck-at test coverage of 89.34% for the
partition and 92.75% for the top (89.34% and 92.79% in R016). Both stay
below 95%, a listed miss (row atpg-coverage; Stuck-At Test Coverage,
section 3).

6 Targets after the Sign-off
============================

Every target of make signoff after the two sign-off runs passed in the run
itself, with the figures below.

===================================  ======================================================
Target                               Result
===================================  ======================================================
own-checks                           7 of 7 passed, utilization 53.43%
area-report, area-report-fault       PASS; detected
tie-keep-fault, tie-check-fault      detected; detected
eco-limit-fault                      detected
grade-report, grade-report-fault     PASS (toggle sample off half a period 1.193 to 1.208
                                     ns, smaller toggle delay 0.361 ns); detected
mtbf, mtbf-fault                     PASS (2.99e15 and 7.76e10 years); detected
line-clock-test                      32,529 and 33,201 cycles, 0 errors, loss 681 and 680
                                     cycles
short-stop tests and faults          every stop declared at both periods on rtl/ and both
                                     final netlists, the clean run without a loss, release
                                     1.5 fails as expected
collision-test, collision-faults     PASS on rtl/ and both final netlists at both periods;
                                     every fault detected
collision-test-release-1-7           release 1.7 misses the limit (2,020.8 and 2,693.3
                                     cycles)
reset-x-test, ber-test, reject-test  PASS
activity and SRAM activity, faults   PASS
status-parity, status-refresh        PASS, bases and faults as expected
capture-test, capture-test-faults    PASS on both final netlists; 28 planted faults caught, 8 listed misses as listed (1,558 s)
capture-fault-gates-fault            detected (no gate found, or two)
scan-entry-exit-test, faults         PASS; 6 wrong orders and 1 fault detected, 3 orders listed
atpg-coverage-listed, atpg-fault     below 95% as listed; PASS
lef-compare                          PASS, size and 80 pins equal release 1.7's
equivalence-release-1-5, fault       PASS, 19 modules proved; faults detected
equivalence-release-1-7, fault       PASS, the partition's final netlist and 26 modules proved; faults detected
bench-136-faults, bench-136          PASS, 16 of 16 runs; every fault detected
grade-power                          PASS at both grades (section 5)
mutant-proofs, fault                 PASS, five survivors proved equivalent; five planted mutants disproved
===================================  ======================================================

7 Not Checked
=============

- The partition's layout is release 1.7's, so the partition-power row stays
  open at 10.046 and 10.479 mW, 0.003 and 0.001 mW above R015. No third
  layout of the partition was made in this release.
- The frozen check of the partition compares with release 1.6's final DEF;
  that release 1.7 kept its ports, pins, pin order and outline rests on
  R016's frozen check and on make lef-compare against release 1.7's
  abstract.
- make ci ran on commit 385ad24, before the partition's [frozen] start
  changed; make signoff ran on 920c762.
- The mutant proofs of the write-back valid and of post_now rest on the
  premise that ports 0 and 1 keep their override until pair 0's first visit
  (verification, section 6.12); no run at a line clock far above 77.76 MHz
  was made.
- The collision test forces its writes at the status SRAM's write port; a
  collision made by the line stream itself within one sys_clk cycle was not
  run (Collision Test document).
