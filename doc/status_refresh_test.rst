=======================================
Avesta-VTSEL Status-Refresh Test
=======================================

1 Test Bench
============

Release 1.1 wrote a partition's status entry only where the VT's status word
changed. An entry that a line-clock stop too short to be declared or an upset
had disturbed kept its wrong word until then, so a pair whose protection entry
failed parity had every visit rejected (specification, sections 5.7 and 5.8)
and stayed on a failed working member.
Release 1.2 also writes every entry once a VT multiframe, at the VT's V2 byte,
so a disturbed entry holds its computed word again within one multiframe
(500 us) of the disturbance. Release 1.6 declares every line-clock stop of a
whole period a loss and forms the parity over the word and the entry's
address (specification, sections 5.4 and 5.5), so the cases are upsets of the
array, and stops are run by the short-stop test. Release 1.8 grades a member
whose reads are not taken from its kept grade for three visits running and
as failed from the fourth (specification, section 5.8). A working failure
that reaches one of the first three visits after the disturbance therefore
switches the pair at once, and a later one waits for the rewrite, as in every
case of the case file.

The status-refresh test runs vtsel_top from its pins, with the kit's
functional SRAM models and cell models, in the simulator's four-state mode.
Four line sources drive full STS-12 traffic, as in the line-clock test. In
each case the bench disturbs the status entry of the protection member of one
pair on working, then fails the working member with AIS-V, and checks that the
entry, the pair and REJECT_COUNT recover within the bounds of section 3. The
bench top is vtsel_status_refresh_tb. +cases=FILE names the case file, +case=N
selects its line N, and +seed=N is mixed with the case's own seed, so seed 1
runs the committed seeds unchanged. A case ends with "status-refresh test:
case N PASS" or with a non-zero exit.

The stimulus is listed in the table below.

================  ==============================================================
Input             Stimulus
================  ==============================================================
sys_clk           8.573 ns
rx_clk0..3        12.858 to 12.860 ns, random start phase per port
line data         STS-12 frames from the line-clock test's sources, every VT
                  with a normal pointer of its own (0 to 103), its own label
                  (1 to 7), V5 with BIP-2 and random payload
working VT        every byte of the VT forced to 8'hFF at the top's line input
                  from the first V1 of a chosen multiframe (AIS-V)
configuration     reset value (no label check, SD-V and SF-V disabled), then
                  READ_REG and READ_STATE packets
xc_frame          one pulse every 14,580 cycles
================  ==============================================================

1.1 Start State
---------------

As in the line-clock test, the bench writes the acquired state of every VT
(NORM pointer, accepted label, clear status word) into the partitions' SRAM
models once the post-all sweep and every port's fill have ended. The pair
states stay at their default (working, no request). The port configuration
stays at its reset value, so no resynchronization starts and no bare
multiframe starts are needed. The protection port of the case's ring starts
first, the other ring's ports within 600 cycles of it, and the working port
half a multiframe later (the lag of the case file), so it is idle only before
any disturbance. The working VT's AIS-V is then declared about half a multiframe
after the protection VT's V2 byte, and the disturbance is placed between the
two, so that the refresh of the protection entry comes after the working
member has failed.

1.2 Case File
-------------

The cases are read with $readmemh from tests/cases/status_refresh.hex, one
case a line. The fields are listed below.

=========  ===================================================================
Field      Meaning
=========  ===================================================================
kind       1 single-bit upset, 2 two-bit upset with good parity
ring, VT   pair 2 x VT + ring: working VT of port 2 x ring, protection VT of
           port 2 x ring + 1
pointer    the protection VT's pointer, which sets its V5 position (3ff: drawn)
lag        rx_clk cycles from the protection source's start to the working
           source's
ais        working multiframe of the first AIS pointer
mf         protection multiframe whose V2 byte precedes the disturbance
mask       bits flipped (kind 2), 0 to draw one bit (kind 1)
low, high  window of the upset in rx_clk cycles after the V2 byte
seed       the case's draws, mixed with +seed
=========  ===================================================================

The committed cases are listed below. Cases 1 and 2 disturb in protection
multiframe 2 and case 3 in multiframe 3, so the refreshes that matter fall in
multiframes of both parities of the port's multiframe count.

======  ======================  =====  =====  =======  ==========  =====  ====
Case    Kind                    Ring   VT     Pair     Pointer     mf     Seed
======  ======================  =====  =====  =======  ==========  =====  ====
1       single-bit upset        0      37     74       12          2      1
2       single-bit upset        1      250    501      drawn       2      2
3       two-bit upset           0      301    602      drawn       3      3
======  ======================  =====  =====  =======  ==========  =====  ====

2 Sequence
==========

The steps of a case are listed in the table below.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      chip reset for 20 cycles, initialization sweep, post-all sweep and
       the fill of every port
2      acquired state written, sources started, AIS from working
       multiframe ais
3      at the protection VT's V2 byte of multiframe mf, REJECT_COUNT read
4      disturbance of the protection entry (section 2.1)
5      at the refresh bound, the entry and the working failure checked
6      at the switch bound, the post of the pair checked, REJECT_COUNT read
7      four sweeps later, REJECT_COUNT read again
8      PORT_STATE, READ_STATE of six untouched pairs, REJECT_COUNT against
       the reference, READ_STATE of the case pair
=====  ==================================================================

READ_STATE of the case pair comes last, once both members' reads are taken
again.

2.1 Disturbances
----------------

The SRAM model completes every write and never corrupts an entry by itself,
so each disturbed word is planted in the model's array by the bench, and the
log says so.

The bench flips bits of the entry just after a rising edge of the
protection port's rx_clk, a random number of cycles (1,000 to 18,000) after
the V2 byte. Cases 1 and 2 flip one drawn bit, so parity fails. Case 3 flips
LOP-V and reserved bit 14, so parity holds and the protection member reads as
failed. Without the refresh the selector then sees two failed members once the
working VT reaches AIS-V and keeps the pair on working.

3 Bounds
========

The V2 bytes of a VT are 4 frames of 9 x 1,080 bytes apart, 38,880 rx_clk
cycles. The write of a V2 byte is made at the eighth rising edge after the
byte is driven (specification, section 5.4), and the test fails a case whose
FIGURE v2_write_rx_cycles is not 8. The entry must therefore hold its computed
word again within 38,880 + 8 = 38,888 rising edges of the protection port's
rx_clk after the disturbance, counted from the edge of the plant. At 12.860 ns
this is 500.1 us.

Once the word is rewritten, the next visit of the pair whose first read is
after the write takes the protection member's reads. A visit whose two reads
straddle the write does not take them, and the next one is a sweep later. The post of the switch must
therefore reach the pins within 672 (sweep) + 4 (reads) + 7 (read-to-pin
limit, specification, section 5.8) = 683 sys_clk cycles after the refresh
bound. From the disturbance this was 59,008 to 59,020 cycles in the runs.

REJECT_COUNT is read at the switch bound and again exactly four sweeps
(2,688 cycles) later. Each visit of a disturbed pair that is not full adds one
a sweep, so a count that still rises shows a disturbed entry.


4 Checks
========

The checks are listed in the table below. A failure of any check ends the
case with a non-zero exit.

===========================  =======================================================
Check                        Rule
===========================  =======================================================
refresh                      the entry holds the acquired clear word within 38,888
                             rx_clk cycles, and keeps it to the end, and the V2
                             write comes at the eighth rising edge
switch                       the pair posts protection within 683 cycles of the
                             refresh bound. In the parity cases it posts within
                             683 cycles of the working failure where that comes
                             less than 1,336 cycles after the disturbance, and
                             not before the entry was rewritten where it comes
                             more than 2,024 cycles after it
REJECT_COUNT                 rose between the read before the disturbance and the
                             switch bound (parity cases), is equal in the reads
                             four sweeps apart, and at the end has risen by the
                             visits of the selection reference that are not full
other pairs and ports        no post after the post-all sweep but the case pair's
                             one switch, every read of every other VT returns its
                             clear word, port_override stays 0 on every port (no
                             loss is declared), PORT_STATE is 0 at the end, and
                             READ_STATE of six untouched pairs is 0 and equal to
                             the reference
case pair                    READ_STATE protection on SF (32'h00000013)
unknown outputs              cfg_in_ready, cfg_out_valid and xc_valid known on
                             every cycle from reset, xc_pair and xc_select known
                             with xc_valid, cfg_out_data known with cfg_out_valid
selection reference          every visit rebuilt from the partition pins and every
                             post predicted, as in the line-clock test
scenario                     the case line is complete and usable, a single upset
                             fails parity, a two-bit upset keeps it with another
                             grade, and the working member fails after the
                             disturbance and within the refresh bound
===========================  =======================================================

5 Results
=========

5.1 Release 1.8
---------------

make status-refresh-test ran the three cases on the release 1.8 RTL (commit
d7152f5) with the bench of commit 8d0e391, and every case passed. Each case
fails the working member more than four sweeps after the disturbance (2,913,
25,614 and 12,338 cycles), so every switch waited for the rewrite and came
431, 571 and 198 cycles after it, as in release 1.6. The visits that were not
full while the entry was disturbed were 48, 82 and 0, and the case pair's
READ_STATE returned 32'h01000013, with the working member's kept grade
failed. make status-refresh-faults detected every fault. On the release 1.7
RTL (commit 5bb13ba) case 1 fails on that READ_STATE, which returns the state
without the kept grades (32'h00000013).

5.2 Release 1.6
---------------

make status-refresh-test ran every case on the release 1.6 RTL (commit
094644d) with seed 1, and every case passed. The V2 write came at the eighth
rising edge in every case. The figures are listed below, in sys_clk cycles
after the disturbance unless noted.

==============================  ========  ========  ========
Figure                          Case 1    Case 2    Case 3
==============================  ========  ========  ========
planted word (over)             8082      0280      c042
                                (8080)    (0080)    (8040)
refresh_rx_cycles (rx_clk)      21,383    36,516    27,677
working_fail_cycles             2,913     25,614    12,338
switch_cycles                   32,507    55,338    41,715
switch_after_rewrite            431       571       198
rejected_while_disturbed        48        82        0
run_cycles                      223,546   200,453   271,786
visits checked                  222,503   199,410   270,743
reads of other VTs checked      888,604   796,372   1,081,280
==============================  ========  ========  ========

make status-refresh-base failed every case on the same RTL without the
refresh, as it must: the entry was never rewritten, the pair was never
switched, and in cases 1 and 2 REJECT_COUNT kept rising by one a sweep. make
status-refresh-faults detected every fault of section 6 with its message.

5.3 Release 1.2
---------------

The runs of this section and the next used the case file of commit ab0becd,
whose case 1 stopped the protection port's rx_clk for 2 periods at the V5
write with RDI-V and planted a mixture of the old and the new word.

make status-refresh-test runs every case on the release 1.2 RTL copy that make
builds in the build folder. With seed 1 at commit ab0becd every case passed, in
21 s for the three cases on four threads. The figures are listed below, in
sys_clk cycles after the disturbance unless noted.

==============================  ========  ========  ========
Figure                          Case 1    Case 2    Case 3
==============================  ========  ========  ========
planted word (over)             0280      0280      4042
                                (0080)    (0080)    (0040)
refresh_rx_cycles (rx_clk)      34,212    36,516    27,677
working_fail_cycles             22,157    25,614    12,338
switch_cycles                   51,751    55,338    41,715
switch_after_rewrite            428       571       198
rejected_while_disturbed        77        82        0
run_cycles                      203,386   200,453   271,786
visits checked                  202,343   199,410   270,743
reads of other VTs checked      808,084   796,372   1,081,280
==============================  ========  ========  ========

At the same commit, seeds 2 to 5 (TEST_SEED) passed every case as well, with
refresh_rx_cycles of 23,835 to 36,568 and switch_cycles of 35,986 to 55,416,
in 26 to 30 s a seed. Case 1 rewrites after 34,212 cycles with every seed,
since its disturbance is tied to the V5 of a fixed pointer. The same bench in
the simulator's two-state mode, built as make line-clock-two-state builds its
bench, passed the three cases with seed 1 from an all-ones and from an
all-zeros start, with the figures of the four-state run. No make target runs
it in two states.

5.4 Release 1.1
---------------

make status-refresh-base runs the same cases on rtl/, whose RTL last changed at
commit afccf6f (unchanged at ab0becd). It passes only when every case fails
with its messages, and it took 22 s. With seed 1 (case seeds 1 to 3) at commit
ab0becd every case failed. The entry was never rewritten, the pair was never
switched, and in cases 1 and 2 REJECT_COUNT kept rising by one a sweep. The
excerpt below is from case 1.

.. code-block:: text

   cycle 139537: port 1 line clock stopped for 2 rx_clk cycles at the write of VT 37 (8280 over 0080)
   cycle 139537: bench planted the mixture 0280 in the SRAM model's array (bits 7fff of the new word)
   cycle 161694: port 0 VT 37 holds AIS-V
   port 1 VT 37: status entry not rewritten to 8280 within 38888 rx_clk cycles of the disturbance (holds 0280)
   pair 74 not switched to protection within 59020 cycles of the disturbance
   REJECT_COUNT rose from 005b to 005f over 4 sweeps after the refresh bound and the switch
   no response to opcode 5 within 3000 cycles
   status-refresh test: case 1 failed, 6 errors

Case 3 failed on the entry (16'h4042), on the switch of pair 602 and on its
READ_STATE, which returned 32'h00000000 (working, no request), with no rejected
visit, because its disturbed word holds parity and the selector acted on it.

6 Deliberate Faults
===================

make status-refresh-faults requires every fault below to end the test with a
non-zero exit and its check's message. RTL faults are patches applied to a
scratch copy of rtl/ and run on every case. Bench faults run one case on rtl/
with +fault=NAME. The faults are listed below.

==================  ======  ===============================================================
Fault               Case    Bad input
==================  ======  ===============================================================
refresh_v1          all     refresh at the V1 byte, which reads no overhead context, so no
                            refresh write is made
refresh_odd         all     refresh only in multiframes of an odd count (cases 1 and 2
                            fail)
refresh_even        all     refresh only in multiframes of an even count (case 3 fails)
refresh_dropped     all     refresh removed, as release 1.1
missing_case        1       a case line that is not in the file
bad_case            1       a kind of 0
no_flip             1       no bit flipped
no_flip             2       no bit flipped
no_flip             3       no bit flipped
refresh_bound       1       refresh bound of 1,000 rx_clk cycles
write_edge          1       V2 write expected at the ninth rising edge
second_upset        2       the entry flipped again 100 cycles after its rewrite
no_ais              2       no AIS on the working VT
early_ais           3       AIS from working multiframe 0, so the working member fails
                            before the disturbance
switch_bound        2       switch bound of 1,000 cycles from the disturbance
rewrite_time        1       rewrite taken as 5,000 cycles later than seen
reject_window       1       REJECT_COUNT compared from before the disturbance
lost                1       protection clock held for 8 periods after the upset, which
                            is declared
read_entry          2       port 1 status read address forced to 400 for a cycle
other_pair          1       LOP-V with good parity planted on another working VT
switch_back         1       after the switch, working entry cleared and protection entry
                            failed, so the pair switches back
post_all            1       post-all sweep expected to select protection
x_output            1       xc_valid forced unknown for two cycles
header              1       response header expected with another tag
port_state          1       PORT_STATE expected 16'h0001 at the end
pair_state          3       one request bit of an untouched pair's expected state inverted
reject_reference    1       REJECT_COUNT expected one above the reference
switched_state      2       one request bit of the case pair's expected state inverted
cycle_limit         1       cycle limit of 20,000
==================  ======  ===============================================================

On the release 1.6 RTL (commit 094644d) every fault was detected with its
message, the refresh_odd patch by cases 1 and 2 and refresh_even by case 3.

7 Limits
========

The test writes the protection member's entry only, on three pairs, and
checks the refresh bound of the disturbed entry alone. Other entries are
checked by their reads, which in releases 1.2 and 1.6 show every refreshed
word equal to its clear word. Line-clock stops are not run here, since
release 1.6 declares each of them a loss. AIS-V is forced at the top's
line input rather than sent by the line source, and SD-V, SF-V and the label
check stay disabled. A refresh write that changes a word can leave one visit
not full when it falls between the visit's two reads (section 3). Every case
of the case file fails the working member more than four sweeps after the
disturbance, so the switch at once on the protection member's kept grade is
left to the reject test. The odd and even
refresh faults are caught only because the cases disturb in multiframes of both
parities. A case file without that spread would miss one of them. Stops of
the framer's signals, which hold the refresh back (specification, section
5.4), are not run.
