=======================================
Avesta-VTSEL Collision Test
=======================================

1 Test Bench
============

From release 1.8 the selector takes the two reads of each member of a pair
on their own (specification, section 5.8). A status write of one member's
entry between the two reads of a visit leaves that member graded from its
kept grade, and the override's release between the two reads of a lost
member gives the failed word and the LOP-V fill word, which are taken
together. Neither adds a visit to the loss bound of section 5.5, whose
analysis puts the last post 683 cycles after the line clock's last edge
against the limit of 1,500. In release 1.7 either disturbance left the
whole visit without a decision, which added a sweep of 672 cycles.

The collision test stops the line clock of a pair's active member while the
other member is good, places the collisions at the visits that decide the
switch and the override's release at the first visit after them that it can
reach (section 2.3), and times each pair's post at the cross-connect pins.
It also checks REJECT_COUNT and the target pairs' state against the reads
that each visit received. It runs
vtsel_top from its pins with the kit's functional SRAM and cell models, in
the simulator's four-state mode, on rtl/ and on the final netlists (the
top's with the partition's netlist in its four instances). The harness, line
sources, SRAM access, configuration requests and output check are those of
the line-clock test (tests/common). The bench top is vtsel_collision_tb, and
a run ends with "collision test: PASS" or with a non-zero exit.

The stimulus is listed in the table below.

================  ==============================================================
Input             Stimulus
================  ==============================================================
sys_clk           8.573 ns, or 7.349 ns for the 136.08 MHz grade (+period_ns),
                  high for half the period
rx_clk0..3        77.76 MHz with an offset of its own per port, drawn from -20
                  to +20 ppm in steps of 0.1 ppm, and a random start phase.
                  Edges lie at whole half periods from the start or the last
                  return, rounded to 1 ps.
line data         STS-12 frames from the line-clock test's sources, every VT
                  with a normal pointer and its own label
start state       acquired state of every VT written into the partitions' SRAM
                  models after the post-all sweep and every port's fill, as in
                  the line-clock test
configuration     reset values (hold-off 0, revertive, no exchange, no label
                  check), READ_STATE, READ_PROV and READ_REG of REJECT_COUNT
xc_frame          one pulse every 14,580 cycles
================  ==============================================================

The bench reads the options below.

===============  =========================  ==========================================
Plusarg          Default                    Meaning
===============  =========================  ==========================================
+seed=N          1                          every random choice
+period_ns=P     8.573                      sys_clk period
+collisions=N    1 at 8.573 ns, 2 below     visits running with a collision
                 8 ns
+fault=F         none                       a deliberate fault of section 4
===============  =========================  ==========================================

2 Stops
=======

A stop holds rx_clk low after a falling edge, chosen 50 to 400 cycles after
the previous step. Times are counted from the last rising edge before the
stop. After every stop the port's source is idled, the acquired state is
written again and the source restarts, as in the short-stop test, and the
bench waits two sweeps. The stops of a run are listed below in their order.

===========  ====  ======================================  =======================================
Stop         Port  Pairs of its ring                       Disturbance
===========  ====  ======================================  =======================================
calibration  1     select port 0                           none, clock returns after 300 cycles
calibration  3     select port 2                           none, clock returns after 300 cycles
collision    0     select port 0, port 1 good              collisions on port 1's entries of two
                                                           pairs, clock held until every post
both         1     select port 1 (since the collision      collisions on port 0's entries of two
                   stop), port 0 good                      pairs, release on port 1 at the next
                                                           visit of the first
plain        2     select port 2, port 3 good              none, clock held until every post
release      3     select port 3 (since the plain stop),   release on port 3 at the second visit
                   port 2 good                             of one pair
===========  ====  ======================================  =======================================

2.1 Target Pairs
----------------

When port_lost of the stopped port rises, the bench takes the pairs of the
ring whose last visit read the port at least 4 cycles before, latest first.
Their next visit is the first with the failed word in both reads of the lost
member, and it comes about 670 cycles after the last rising edge, near the
end of the analysis. With collisions, a pair is a target only where a rising
edge of the other port falls at least 1 ns inside each sys_clk cycle between
its two reads at the visits concerned. A stop with collisions has two target
pairs, and the other stops one.

2.2 Collisions
--------------

The line stream cannot place a status write of a chosen VT within one
sys_clk cycle, so the bench forces the write port of the status SRAM macro
(A_MEN, A_ADDR and A_DIN) for one rising rx_clk edge, from a quarter period
before it to a quarter period after it. The macro's pins are the same in
rtl/ and in the netlists, where the wrapper is flattened. At the first
visit the entry's word is rewritten with RDI-V set, which keeps the member
good, and at the second visit (7.349 ns) it is rewritten with its own word.
After a single collision the entry's own word is written back half a sweep
later, away from any visit of the pair. A sweep lasts 384 rx_clk cycles at
136.08 MHz, the distance of a VT's bytes across a row boundary, so only there
the collision repeats at the next visit (specification, section 5.5).

The sources only rewrite unchanged words, so a write of the design that a
force displaces loses nothing. The run counts such writes.

2.3 Override Release
--------------------

A calibration stop of a port that no pair selects returns the clock at a
random phase and notes the first read of that port with port_override at 0.
A return whole sys_clk periods later meets sys_clk at the same phases and
moves that read by as many cycles, so the bench returns the clock of a later
stop of the same port such that the first read without the override is the
second read of the target's chosen visit. In the runs of section 5 the
override cleared 784.0 to 785.8 cycles after the return at 8.573 ns and
913.7 to 914.1 cycles at 7.349 ns, and the clocks of the stops with a
release returned 431 to 1,102 cycles after their last rising edge.

The release cannot fall on the visit that decides the switch. That visit
comes within 677 cycles of the last rising edge (specification, section
5.5), while the clock returns no earlier than two periods after that edge
and the override then holds for the rx reset and the fill of 512 rx_clk
cycles, about 784 cycles or more as measured above. The release is
therefore placed at the next visit, where the lost member is already graded
failed, and the test checks that this visit takes both members' reads.

3 Checks
========

The reads are taken at the status SRAM macro (B_MEN and B_ADDR before the
read edge, B_DOUT after it) and at the partition pins (status_data and
port_override a cycle later). The checks are listed in the table below. A
failure of any check ends the run with a non-zero exit.

=====================  ==================================================================
Check                  Rule
=====================  ==================================================================
loss bound             every pair that selected the stopped port posts the other member
                       once, within 1,500 cycles of the last rising edge. Each target
                       pair's figure, each stop's worst and the run's worst are printed.
first failed visit     the target's visit before the first failed one read the lost
                       member without the override, and the first failed one read it
                       with the override twice
collision landed       at each collision visit the other member's two reads at B_DOUT
                       are the old word and then the new word, and they differ
release landed         at the release visit the lost member's first read has
                       port_override 1 and its second 0
hold-off               the target pair is provisioned with a hold-off of 0 and no exchange
other ports            no pair posts unless it selected the stopped port, the state of
                       four pairs of the other ring (VTs 3, 97, 181 and 333) is the same
                       before and after the stop, and every entry of the other member's
                       port holds its own word after the stop
unknown outputs        cfg_in_ready, cfg_out_valid and xc_valid known on every cycle from
                       reset, xc_pair and xc_select with xc_valid, cfg_out_data with
                       cfg_out_valid
loss and release       port_lost rises within 40 cycles of the stop, the override clears
                       within 3,000 cycles of the return, and a return can be placed for
                       the release
REJECT_COUNT           the rise over each stop equals the number of visits with a member
                       not taken by the bench's rule, every landed collision is such a
                       visit, the release visit is not, and at most two others occur
release state          READ_STATE sent half a sweep before the release visit, and so
                       served by it, returns the other member active on SF, the lost
                       member's kept grade failed and both untaken counts 0
target state           READ_STATE of every target pair after the stop's visits returns
                       the same state
=====================  ==================================================================

The bench judges each visit of a pair from the words and port_override and
port_lost of both ports at the partition pins, as the top captures them,
with the rule of the specification (section 5.8). A replaced word is the
failed word and holds parity. Besides the collisions, a stop leaves at most
two visits with a member not taken: the visit whose first read precedes the
declaration and whose second read is replaced, and the visit whose two reads
straddle the bench's rewrite of the port's entries after the stop.

4 Targets
=========

The make targets are listed below. COLLISION_SEED (default 1) sets the seed,
COLLISION_LEVELS the levels (rtl, gate) and COLLISION_NETLISTS the two final
netlists of the gate level.

==========================  ============================================================
Target                      Runs
==========================  ============================================================
collision-test              the stops on rtl/ and on both final netlists at 8.573 and
                            7.349 ns, failing if any run fails or did not apply its period
                            (make signoff)
collision-test-rtl          the same on rtl/ alone (make ci)
collision-faults            the faults below on rtl/ at 7.349 ns, each of which must
                            fail with its message, after a run without a fault, which
                            must pass (make signoff)
collision-test-release-1-7  the stops on a git export of rtl/ at commit 5bb13ba (release
                            1.7) at both periods. It passes only where both runs fail,
                            every collision and release landed, and the limit is missed
                            in the both stop at 8.573 ns and in the collision and both
                            stops at 7.349 ns (make ci and make signoff).
==========================  ============================================================

The deliberate faults are listed below.

=============  ==============================================================
Fault          Effect
=============  ==============================================================
no_collision   the forces are left out, so no collision lands
release_late   the return one sys_clk period late
bound          loss bound of 100 cycles
x_output       cfg_in_ready unknown for two cycles
other_port     port_override of port 2 forced to 1 for a sweep during the
               collision stop
reject_count   one visit more expected in REJECT_COUNT
release_state  the untaken count 1 expected at the release visit
target_state   the lost member's kept grade expected good
lop_rule       LOP-V left out of the words that the bench's rule compares, so
               the release visit counts as not taken
rdi_rule       RDI-V and the parity bit left out of the words compared, so a
               collision visit counts as taken
other_limit    no visit with a member not taken allowed besides the collisions
=============  ==============================================================

5 Results on Release 1.8
========================

make collision-test at commit 0c1ff12 (seed 1), whose rtl/ is that of
commit d7152f5, passed on rtl/ and on both final netlists at both periods.
The netlists were laid out from that rtl/ by make gds THREADS=4 (sha256
c3b27d62... for the partition and fdd03e90... for the top). rtl/ and the
netlists gave the same figures, listed below in sys_clk cycles after the
last rising rx_clk edge with the pair in parentheses. Every collision and
release landed, and no design write was displaced.

===========================  ===============  ===============  ===============
Stop, pair                   Disturbance      8.573 ns         7.349 ns
===========================  ===============  ===============  ===============
collision, first pair        collisions       675.9 (224)      677.2 (226)
collision, second pair       collisions       673.9 (222)      675.2 (224)
both, first pair             collisions and   676.9 (180)      677.2 (180)
                             release
both, second pair            collisions       674.9 (178)      675.2 (178)
plain                        none             676.7 (111)      677.0 (111)
release                      release          677.3 (81)       678.4 (81)
worst target pair                             677.3            678.4
worst of all pairs                            679.9            680.4
port_lost, worst stop                         4.3              4.4
run length                                    37,338           39,354
run time, rtl/ and netlists                   2 and 8 s        2 and 6 s
===========================  ===============  ===============  ===============

The worst figures lie below the analysis's 683 cycles and far below the
limit. At the same commit make collision-test-rtl passed at seeds 2 and 3
too, with the worst pair at 679.9 and 679.7 cycles (seed 2) and 679.9 and
680.0 cycles (seed 3, 8.573 and 7.349 ns), and make collision-faults
detected all five faults.

5.1 REJECT_COUNT and Target State
---------------------------------

The checks of REJECT_COUNT and of the target pairs' state were added at
commit b9919ac. Their READ_STATE requests move the later stops by a few
hundred cycles, so the figures differ slightly from those above. make
collision-test-rtl at commit 5d02e86 (seed 1) passed at both periods, with
the figures below. The final netlists were not run with these checks, since
no layout of this commit was made.

======================  ===============  ===============
Stop, pair              8.573 ns         7.349 ns
======================  ===============  ===============
collision, first pair   675.9 (224)      677.2 (226)
collision, second pair  673.9 (222)      675.2 (224)
both, first pair        676.8 (180)      677.3 (180)
both, second pair       674.8 (178)      675.3 (178)
plain                   676.6 (111)      677.2 (111)
release                 677.2 (81)       676.8 (81)
worst of all pairs      679.9            679.3
run length              41,370           43,386
======================  ===============  ===============

The REJECT_COUNT rise of each stop matched the bench's count of visits with
a member not taken, as listed below (rise, of which collisions). Every other
visit was one of the two kinds of section 3.

=====================  ===============  ===============
Stop                   8.573 ns         7.349 ns
=====================  ===============  ===============
calibration, port 1    1, 0             1, 0
calibration, port 3    0, 0             2, 0
collision              3, 2             4, 4
both                   2, 2             4, 4
plain                  0, 0             0, 0
release                0, 0             0, 0
=====================  ===============  ===============

READ_STATE at the release visit returned 32'h04000010 for pair 180 (the
both stop, port 1 lost) and pair 81 (the release stop, port 3 lost): the
working member active on SF, the protection member's kept grade failed and
both untaken counts 0. At the same commit make collision-test-rtl passed at
seeds 2 and 3 (worst pair 679.8 and 679.7 cycles, 680.4 and 680.1 cycles),
and make collision-faults detected all eleven faults.

Selector mutants applied to a scratch copy of rtl/ were run with this
bench. The one that leaves LOP-V out of the defects that take two different
words together failed at both periods, on REJECT_COUNT and on the untaken
count 1 in READ_STATE at the release visit (32'h24000010), where the
earlier bench passed it at 8.573 ns. The one that leaves AIS-V out passes
this test, as no collision here involves AIS-V. The reject test catches it
(Verification, section 6.11).

6 Results on Release 1.7
========================

make collision-test-release-1-7 at commit 0c1ff12 passed: both runs on
rtl/ of 5bb13ba failed, with every collision and release landed. A visit
with a collision or a release was rejected, so every disturbed visit added
a sweep, as listed below. make collision-test with COLLISION_LEVELS=gate on
release 1.7's final netlists (top sha256 5e7a2c06...) failed with the same
figures.

======================  ===============  ===============
Stop, pair              8.573 ns         7.349 ns
======================  ===============  ===============
collision, first pair   1,347.9          2,021.2
collision, second pair  1,345.9          2,019.2
both, first pair        2,020.9          2,693.2
both, second pair       1,346.9          2,019.2
plain                   676.7            677.0
release                 677.3            676.6
======================  ===============  ===============

At 8.573 ns one collision adds one sweep and stays inside the limit, and the
collision followed by the release misses it. At 7.349 ns the two collisions
alone miss it. The runs reported lines like the following (time stamps and
the file name removed).

.. code-block:: text

   both: pair 180 posted 2020.9 cycles after the last rx_clk edge, limit 1500
   collision: pair 224 posted 2019.2 cycles after the last rx_clk edge, limit 1500

7 Limits
========

The collisions are forced at the SRAM macro's write port, not made by the
line stream, so the path from a VT's byte to its status write is not part of
this test. The functional SRAM model takes a write whole between the two
reads, so the test does not show a read of a mixture. The release is placed
from a calibration in the same run, which holds only because the simulation
has no delays. A return of the clock is tried at one phase a stop, and the
release only after the switch, since the fill of 512 rx_clk cycles keeps
the override from clearing before the first failed visit (specification,
section 5.5).

REJECT_COUNT is compared with the bench's own reading of the visits, which
takes the rule from the line benches' shared package, so an error common to
that rule and the design is not seen here. The two kinds of other visits are
bounded by count, not matched to their cycles. The target pairs' state is
read at the release visit and at one later visit, not at the collision
visits, so the other member's untaken count after a collision is not read
here. The reject test reads it after a write between the reads
(Verification, section 6.11).
