=======================================
Avesta-VTSEL Short-Stop Test
=======================================

1 Test Bench
============

From release 1.6 every line-clock stop of at least one whole rx_clk period is
declared a loss. From the declaration every VT of the port reads the failed
word and then LOP-V until its pointer is acquired again, and the top takes
the failed word as well for reads made between the clock's return and the
declaration (specification, sections 3.3, 5.4, 5.5 and 5.8). Release 1.5
declared a stop only where the activity toggle held still for 8 sys_clk
cycles, so a stop of one or two periods passed unseen and the port went on
reading its words from before the stop.

The short-stop test runs vtsel_top from its pins, with the kit's functional
SRAM models and cell models, in the simulator's four-state mode, on rtl/ and
on the final netlists (the top's with the partition's netlist in its four
instances). Four line sources drive full STS-12 traffic, those of the
line-clock test, while each line clock is stopped for 1, 2, 3, 4, 5, 6, 8 and
200 rx_clk periods at random phase, at a write of its status SRAM and inside
the fill. The bench top is vtsel_short_stop_tb. A run ends with "short-stop
test: PASS" or with a non-zero exit.

The stimulus is listed in the table below.

================  ==============================================================
Input             Stimulus
================  ==============================================================
sys_clk           8.573 ns, or 7.349 ns for the 136.08 MHz grade (+period_ns),
                  high for half the period unless +sys_duty sets it
rx_clk0..3        77.76 MHz (12,860.082 ps) with an offset of its own per port,
                  drawn from -20 to +20 ppm in steps of 0.1 ppm, and a random
                  start phase. Edges are placed at absolute times rounded to
                  1 ps, so the offset holds over the run.
line data         STS-12 frames from the line-clock test's sources, every VT
                  with a normal pointer of its own (0 to 103), its own label
                  (1 to 7), V5 with BIP-2 and random payload
configuration     reset value (no label check, SD-V and SF-V disabled), then
                  READ_REG of REJECT_COUNT and PORT_STATE
xc_frame          one pulse every 14,580 cycles
================  ==============================================================

The bench reads the options below.

=================  =================  ==============================================
Plusarg            Default            Meaning
=================  =================  ==============================================
+seed=N            1                  every random choice
+period_ns=P       8.573              sys_clk period
+sys_duty=D        50                 sys_clk high time in percent of the period
+mode=M            stops              stops, or clean for the run of section 4
+lengths=L         1,2,3,4,5,6,8,200  stop lengths in rx_clk periods
+write_stops=N     1                  0 leaves out the stops at a status write
+fill_stops=N      1                  0 leaves out the stops inside the fill
+cycles=N          1,000,000          length of the clean run
+fault=F           none               a deliberate fault of section 5
=================  =================  ==============================================

1.1 Start State
---------------

As in the line-clock test, the bench writes the acquired state of every VT
(NORM pointer, accepted label, clear status word) into the partitions' SRAM
models once the post-all sweep and every port's fill have ended, and the pair
states stay at their default. The sources start within 600 cycles of each
other. The port configuration stays at its reset value, so no
resynchronization starts.

1.2 Rules of the Release
------------------------

Release 1.6 takes the entry's address into the status parity (interface
document, section 3), and its top replaces a port's word where port_lost is 1
at the edge that captures the read. Release 1.5 did neither. The fill word of
entry 1 tells which release runs (16'h8002 or 16'h0002), and every word that
the bench writes or expects follows that release's rules. Any other word
there fails the run.

The selector reference of the line-clock test takes release 1.5's rules. Under
release 1.6's rules the bench shows it each word with the address parity
moved onto bit 15, and port_lost at the partition pin joins port_override.
The reference then accepts and replaces exactly the words that the top does.

2 Stops
=======

A stop of n periods holds rx_clk at its level after an edge, so that exactly
n rising edges are missing, plus a random 0 to 0.999 of a period. The gap
between the last rising edge before the stop and the first after it (the
return) is therefore between (n + 1) and (n + 2) periods, at least 25.72 ns,
above the band in which the specification leaves a stretched period
undecided. The kinds of stop are listed below.

=================================  ============================================================
Kind                               Placement
=================================  ============================================================
random phase                       after a rising or a falling edge drawn at random
at a status write, clock high      right after a rising edge at which the status SRAM's write
                                   enable (MEN of the macro's write port) was 1, so the write
                                   is taken and the clock stops in its cycle
at a status write, clock low       after a falling edge with that enable at 1, so the write
                                   waits through the stop
inside the fill                    a stop of 8 periods, then 20 to 400 rx_clk cycles into the
                                   fill after its restart, a stop of one period at an edge
                                   with that enable at 1
=================================  ============================================================

Each ring runs its own stops, and both rings run at once. A ring stops each
of its two ports once for every length at random phase and once inside the
fill, 18 stops with the default lengths. The next stop is drawn from those of
the port that the ring selects, while that port has stops left, so that every
declared stop moves the 336 pairs of the ring to the other port. The first
status writes after a source starts are the V2 refresh of the second frame,
about 14,600 cycles later, so each ring's first stop is the stop at a status
write, on its working port (ports 0 and 2). Ring 0 stops with the clock low
and ring 1 with the clock high at odd seeds, and the other way round at even
seeds. A run of the default list holds 38 stops.

Each stop follows the steps below.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      wait 50 to 400 cycles, and note the pairs of the ring that select
       the port
2      stop the clock as its kind asks, and restart it after the stop
3      wait for port_lost of the stopped port
4      wait for the post of every pair noted in step 1
5      after the override clears, hold until every VT of the port has
       been read with LOP-V, for at least 700 cycles
6      idle the port's source for 550 cycles, write the acquired state
       of the port again, restart the source on a new multiframe and
       wait 300 cycles
=====  ==================================================================

3 Checks
========

The status reads are taken at the partition's pins: status_rd and
status_addr one cycle late, where the SRAM read enable has them, and
status_data, port_override and port_lost one cycle after that, where the top
captures the word. A read reaches the selector as the failed word where
port_override is 1, or under release 1.6's rules port_lost, and otherwise as
status_data. The checks are listed in the table below. A failure of any check
ends the run with a non-zero exit.

==================================  ========================================================
Check                               Rule
==================================  ========================================================
declaration                         port_lost of the stopped port rises within 8 cycles
                                    of the last rising rx_clk edge before the stop (the
                                    loss declared, specification, section 5.5), and the
                                    first overridden read comes within 17 cycles of that
                                    edge, as in the line-clock test. A stop whose port_lost
                                    has not risen after 17 cycles counts as undeclared. A
                                    stop inside the fill is seen at port_lost alone, since
                                    the override is already set.
before the return                   until the clock returns, a read that reaches the
                                    selector as status_data returns the VT's word from
                                    before the stop, never a disturbed word
stale status                        no read after the clock's return, and no read more
                                    than 17 cycles after the last rising edge, reaches
                                    the selector as status_data before the override clears
failed word, then LOP-V             the override holds until the fill has run 512 rx_clk
                                    cycles after the last restart. When it clears, every
                                    status entry holds the fill word of its address and
                                    every pointer context is LOP, and every read then
                                    returns the fill word until the reload, every VT
                                    at least once.
loss bound                          every pair that selected the stopped port posts the
                                    other member within 1,500 cycles of the last rising
                                    edge, and FIGURE loss_cycles gives the worst stop
other ports                         every read of a port that is not stopped returns its
                                    word without override, and no pair posts unless its
                                    ring has a stopped port and it selected that port,
                                    at most once a stop
selection reference                 the line-clock test's reference rebuilds every visit
                                    from the reads (section 1.2), takes each member's reads
                                    or grades it from its kept grade, and predicts every post
                                    by pair, select and cycle, with a read-to-pin latency
                                    of exactly 6 cycles
unknown outputs                     cfg_in_ready, cfg_out_valid and xc_valid known on
                                    every cycle from reset, xc_pair and xc_select with
                                    xc_valid, cfg_out_data with cfg_out_valid, and
                                    port_lost of every port after the first init done
counters and state                  REJECT_COUNT rises by the reference's visits that are
                                    not full, and PORT_STATE ends at 0
==================================  ========================================================

4 Clean Run
===========

With +mode=clean no clock is stopped. Ports 0 and 2 run at +20 ppm and ports
1 and 3 at -20 ppm (the other way round at even seeds), for 1,000,000 sys_clk
cycles from reset. port_lost must never rise after the first init done, and
the checks of section 3 for ports that are not stopped apply to all four:
every read returns the VT's word without override, and no pair posts after
the post-all sweep.

The simulation has no delays, so the falling-edge sample of the toggle is
taken exactly the sys_clk high time after the rising-edge one. The
specification allows that offset between 20% and 80% of the period (section
5.5), and make short-stop-duty runs the stops and the clean run with sys_clk
high for 20% and for 80% of it.

5 Targets
=========

The make targets are listed below. SHORT_STOP_SEED (default 1) sets the seed,
SHORT_STOP_LEVELS the levels (rtl, gate) and SHORT_STOP_NETLISTS the two
netlists of the gate level.

=================================  ============================================================
Target                             Runs
=================================  ============================================================
short-stop-test                    the stops on rtl/ and on both final netlists, each at
                                   8.573 and 7.349 ns, and fails if any run fails or did not
                                   apply its period
short-stop-test-rtl                the same on rtl/ alone (make ci)
short-stop-clean                   the clean run on rtl/ and on both final netlists at both
                                   periods
short-stop-duty                    the stops and the clean run on rtl/ at both periods, with
                                   sys_clk high for 20% and for 80% of the period
short-stop-faults                  the faults below on rtl/ at 8.573 ns, each of which must
                                   fail with its message, after a run with stops of 8 periods
                                   alone and no fault, which must pass
short-stop-test-release-1-5        the stops on a git export of rtl/ at commit 2fb83e6
                                   (release 1.5) at both periods. It passes only where every
                                   run fails, every stop of one period at random phase goes
                                   undeclared and so does at least one of two periods
                                   (make ci).
=================================  ============================================================

The deliberate faults are listed below. All but lost_ignored and clean_lost
run stops of 8 periods alone.

============  ==============================================================
Fault         Effect
============  ==============================================================
bound         loss bound of 100 cycles
declare       declaration bound of 2 cycles for port_lost and the first
              overridden read
lost_bound    bound of 3 cycles for port_lost
stale         the words from before the stop written back when init done is
              seen
x_output      cfg_in_ready unknown for two cycles
other_port    port_override of a running port forced to 1 for a sweep
lost_ignored  release 1.5's rules in the bench on release 1.6's RTL, so a read
              that only port_lost replaces counts as the SRAM's word (stops
              of one period)
clean_lost    port_lost of port 1 forced to 1 for three cycles in a clean run
              of 20,000 cycles
============  ==============================================================

6 Results on Release 1.8
========================

make short-stop-test-rtl passed on the release 1.8 RTL (commit d7152f5) with
the bench of commit 8d0e391 at both periods, in 66,749 and 71,839 cycles with
every stop declared, loss_cycles of 681, no stale read, and 34 and 40 visits
not full, matched by REJECT_COUNT, where release 1.6 had 51 and 61 rejected
visits. The lost member's LOP-V word and the failed word are now taken
together, so fewer visits leave a member untaken. On the release 1.7 RTL
(commit 5bb13ba) the test fails at both periods on REJECT_COUNT, which rises
by 51 and 61 against the reference's 34 and 40. The netlist level was not
run for release 1.8.

7 Results on Release 1.6
========================

make short-stop-test at commit c06eca0 (seed 1), with the final netlists laid
out from that commit's rtl/ by make gds THREADS=4, passed on rtl/ and on both
netlists at both periods. The figures of the four runs are listed below.
rtl/ and the netlists gave the same figures, and so did make short-stop-test
at commit 4ba7c84, whose rtl/ clears the pointer state at the SRAM pins in
scan mode, on rtl/ and on netlists laid out from it.

=====================================  ==========  ==========  ================================
Figure                                 8.573 ns    7.349 ns    Note
=====================================  ==========  ==========  ================================
run length                             66,749      71,839      sys_clk cycles
stops declared                         38 of 38    38 of 38    every kind and length
port_lost after the last rising edge   4.5         4.5         cycles, worst stop, limit 8
first overridden read                  5.5         5.5         cycles, worst stop, limit 17
reads replaced on port_lost alone      76          76          two a stop
stale reads                            0           0
loss_cycles                            681         681         limit 1,500
read-to-pin latency                    6           6           cycles, on every post
posts checked                          12,768      12,768      38 stops of 336 pairs
visits checked                         65,700      70,790
rejected visits                        51          61          matched by REJECT_COUNT
run time, rtl/ and netlists            2 and 16 s  4 and 15 s  wall time
=====================================  ==========  ==========  ================================

make short-stop-clean at the same commit passed on rtl/ and on both netlists
at both periods, with ports 0 and 2 at +20 ppm and ports 1 and 3 at -20 ppm.
Each run held 1,000,485 cycles with no port_lost rise and every one of
4,000,472 reads without override, in 22 and 20 seconds on rtl/ and 205 and
197 seconds on the netlists (8.573 and 7.349 ns).

At the same commit, make short-stop-test-rtl passed with seeds 2 to 8 at both
periods (67,027 to 72,989 cycles), with port_lost at most 4.5 cycles and the
first overridden read at most 5.5 cycles after the last rising edge. make
short-stop-duty passed at both periods, with the worst port_lost at 4.7 and
4.8 cycles (20% high, 8.573 and 7.349 ns) and 4.2 and 4.1 cycles (80% high)
against the specification's 4.8S + a, and with no port_lost rise in its
clean runs. make short-stop-faults detected all eight faults.

8 Results on Release 1.5
========================

make short-stop-test-release-1-5 at commits 0ef662a and c06eca0 ran the bench
on rtl/ of 2fb83e6, and every run failed as expected, with the same figures
at both commits. The stops declared at port_lost, and the stops
after which a word from before the stop reached the selector, are listed
below by kind (declared, stale).

===================================  ================  ================
Stops                                8.573 ns          7.349 ns
===================================  ================  ================
1 period, random phase               0 of 4, 4 stale   0 of 4, 4 stale
1 period, status write, clock high   0 of 1, 1 stale   0 of 1, 1 stale
1 period, status write, clock low    0 of 1, 1 stale   0 of 1, 1 stale
1 period, inside the fill            0 of 4            0 of 4
2 periods                            0 of 4, 4 stale   1 of 4, 4 stale
3 periods                            1 of 4, 4 stale   4 of 4, 4 stale
4 periods                            4 of 4, 4 stale   4 of 4, 4 stale
5 periods                            4 of 4, 1 stale   4 of 4
6, 8 and 200 periods                 12 of 12          12 of 12
===================================  ================  ================

An undeclared stop left its port reading its words from before the stop for
the rest of the hold. Each reported lines like the following (time stamps
and the file name removed).

.. code-block:: text

   stop 0: port 2, 1 rx_clk period at a status write, clock high: loss not declared at port_lost within 17 cycles of the last rising edge
   stop 0: port 2, 1 rx_clk period at a status write, clock high: 0 of 336 pairs posted within 1500 cycles of the last rx_clk edge
   stop 0: port 2, 1 rx_clk period at a status write, clock high: 2222 reads of words from before the stop after the clock's return or the declaration bound (stale status)

A declared stop of 3 to 5 periods still let the words read between the
return and the override through, since release 1.5's top does not look at
port_lost. The declared stops raised port_lost 8.6 to 10.9 cycles (8.573 ns)
and 8.3 to 10.8 cycles (7.349 ns) after the last rising edge, so each of them
failed the bound of 8 cycles too. A stop of one period inside the fill went
undeclared as well. The fill of the first stop ran on, and the override
cleared 167 to 489 rx_clk cycles after the second restart, before a fill of
512 cycles could have run ("override dropped 167.1 rx cycles after the
restart, before the fill"). The pairs had already moved at the first stop,
so the loss bound held there.

The same bench at commit 0ef662a on the final netlists of release 1.5's RTL,
laid out with make gds THREADS=4 from commit f30fdc5 (whose rtl/ equals
2fb83e6's), failed with the same figures, declared counts and cycle counts at
both periods, in 18 and 12 seconds. It was run as

.. code-block:: text

   make short-stop-test SHORT_STOP_LEVELS=gate SHORT_STOP_NETLISTS="LINE_FINAL TOP_FINAL"

with the two final netlists of that layout kept aside. It is not a make
target, because release 1.5's layouts are not kept in the build folder. The
clean run on the same netlists (make short-stop-clean with
SHORT_STOP_CLEAN_LEVELS=gate and those netlists) passed at both periods, with
1,000,485 cycles a run and no port_lost rise, in 206 and 205 seconds.

9 Limits
========

The simulation has no delays, so a toggle change is never sampled within its
aperture (specification, section 5.5), and the test shows the loss logic's
counting at the ends of the sampling window, not its margin to
metastability.

The functional SRAM model completes or skips a write whole, so a stop at a
status write cannot leave a disturbed word in the array. The check for
disturbed words can only catch logic that writes a wrong word. Only ports 0
and 2 are stopped at a V2 status write, since the first such writes come a
frame after a source starts. Ports 1 and 3 are stopped at status writes
inside the fill alone. No restarted port reacquires its pointers within the
run, and the reload of the acquired state is a bench shortcut, as in the
line-clock test. The clean run on the final netlists is the longest part of
the test, about 3 minutes at each period.
