=======================================
Avesta-VTSEL Scan Capture Test
=======================================

1 Test Bench
============

The capture test checks that each level's final netlist captures, in one
scan_clk pulse with scan_en low, what its pre-scan netlist computes from the
same state and inputs. It runs the partition vtsel_line alone and the top
vtsel_top with its four partition copies. Each level is taken from its routed
netlist, with scan flops, chains, clock trees and repair buffers, and runs on
the kit's functional cell and SRAM models in the simulator's four-state mode,
without delays. The chains are those of each level's chain description, which
lists every flop from scan_in to scan_out by instance name. The bench top is
capture_test_tb, +patterns=N sets the number of patterns and +seed=N draws
every random bit.

Each pattern takes the steps listed below.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      every chain loaded with random bits (scan_en 1), while the previous
       pattern's captures are unloaded
2      every loaded flop read at its Q pin and compared with the bit shifted
       in
3      random values applied to every functional data input and held
4      the read data of every SRAM model set to a random word (section 1.2),
       and every reference flop set to the state loaded in step 1
5      scan_en 0, then one scan_clk pulse of 10 ns in a 20 ns period
       (50 MHz), with the clock edges counted at every flop's clock pin
6      scan_en 1, and the captures unloaded with the next load (step 1)
=====  ======================================================================

The pins are held as listed below for the whole run.

======================  ====================================  ======================================
Pin                     vtsel_line                            vtsel_top
======================  ====================================  ======================================
scan_mode               1                                     1, so the five scan clock muxes pass
                                                              scan_clk
rst_n                   1                                     1
scan_en                 1 in shift, 0 for the capture pulse   1 in shift, 0 for the capture pulse
clocks                  rx_clk and sys_clk from one scan      scan_clk; sys_clk and rx_clk0..3 at 0
                        clock
data inputs             random, drawn again each pattern      random, drawn again each pattern
======================  ====================================  ======================================

1.1 Reference
-------------

The reference is the level's pre-scan netlist, the synthesis netlist of the
level, and at the top also of its four partition copies. A generator
(checks/capture_reference.py) writes a copy of it in which every flop cell
(sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2) is replaced by a model flop whose state
the testbench sets and reads by index. Every other cell stays the kit's, the
clock gates and scan clock muxes included, so gating acts as in the design.
The generator stops on any other sequential cell. The reference takes the
same data inputs, scan_en and scan_mode, and a scan clock of its own that
pulses only in the capture cycle, so the shifts leave it alone.

Each chained flop is paired with the reference flop of the same instance
name, in a partition copy under that copy's indices. The generator stops when
a chained flop is no flop of the reference or no scan flop of the final
netlist, or when the two netlists' ports differ. In every run of section 3
all 428 chained flops of the partition and all 4,406 of the top were paired,
and no reference flop was left off a chain. The generated reference and
testbench setup are written to the run's build folder for each run and are
not kept.

A metal-only change leaves synth.v behind the partition's final netlist. The
partition's pre-scan netlist is then named with CAPTURE_LINE_SYNTH, as run P3
(section 3) names that of release 1.2's metal-only change.

1.2 SRAM Read Data
------------------

In scan mode the SRAM wrappers hold MEN low, so the read data of every SRAM
keeps what the last functional read left. The kit's functional models hold
the read data of each port in a register (dr_r of a single-port model, dr_a_r
and dr_b_r of a two-port model), which is written only at a clock edge with
MEN and REN high. Before each capture the testbench writes the same random
word into each of these registers in the netlist and in the reference, as a
read before scan entry would leave them, and after the capture it checks that
each still holds its word. The test states this in its output. No flop is
masked.

The SRAMs and read registers set are listed below.

==========  =====  ==============
Level       SRAMs  Read registers
==========  =====  ==============
vtsel_line  3      6
vtsel_top   18     30
==========  =====  ==============

With the read registers left unknown (faults line_sram_unset and
top_sram_unset of section 4), the flops that captured an unknown numbered 80
a pattern on average in the partition (81,920 in 1,024 patterns) and 397 at
the top (50,848 in 128 patterns). These are the flops that a test without the read data would have
to mask.

2 Checks
========

The checks are listed below. Each failure is counted, and the first ten of
each kind are printed.

==================  ==========================================================
Check               Fails when
==================  ==========================================================
load                a flop's Q after the load differs from the bit shifted in
clock               the clock edges at a flop's clock pin in the capture cycle
                    differ in number from those of its reference flop, as for
                    a flop that is not clocked where the reference is, or is
                    clocked where a closed gate holds the reference
unknown             a captured bit unloaded at scan_out is X or Z
reference unknown   the reference flop captures X or Z
mismatch            an unloaded bit differs from the reference's capture
SRAM hold           an SRAM read register does not hold its word after the
                    capture
==================  ==========================================================

A run ends with "CAPTURE TEST PASS" only when no check failed. A run that
cannot generate its reference, does not compile or ends without that line
fails, and the make target then reports the level as failed.

3 Results
=========

make capture-test runs the partition with 1,024 patterns and the top with
128 (CAPTURE_PATTERNS_line and CAPTURE_PATTERNS_top), seed 1 (CAPTURE_SEED),
on the netlists of build/vtsel_line and build/vtsel_top. The runs are listed
below, P1 to P4 at commit 75ba69b and P5 at commit d5ad2bd, whose changes
since 75ba69b touch only the fault target and documents, all with THREADS=4. R12 stands for a folder that holds a
copy of the release 1.2 layout files of both levels.

====  ================================================  ==============================================
Run   Netlists                                          Command
====  ================================================  ==============================================
P1    this branch's layouts (rtl/ of release 1.3,       make capture-test THREADS=4
      see below)
P2    as P1                                             make capture-test THREADS=4 CAPTURE_SEED=2
                                                        CHECK_DIR=$PWD/build/checks_seed2
P3    release 1.2, the partition against the pre-scan   make capture-test THREADS=4
      netlist of its metal-only change                  CHECK_LINE_DIR=$R12/vtsel_line
                                                        CHECK_TOP_DIR=$R12/vtsel_top
                                                        CAPTURE_LINE_SYNTH=$R12/vtsel_line/synth_eco.v
                                                        CHECK_DIR=$PWD/build/checks_r12
P4    release 1.2 partition against the release 1.1     make capture-test THREADS=4 CAPTURE_LEVELS=line
      pre-scan netlist                                  CHECK_LINE_DIR=$R12/vtsel_line
                                                        CHECK_DIR=$PWD/build/checks_r12_base
P5    as P1, planted faults (section 4)                 make capture-test-faults THREADS=4
====  ================================================  ==============================================

The layouts of P1 were made with make gds THREADS=4 on this branch. It
stopped at the partition's view check (check-view-modes), which found one
rst_n arc to rx_clk in the slow merged view 21.8 ps above the worst mode view,
against a margin of 20 ps. The top was then synthesized and laid out with make
build/vtsel_top/synth.v and make layout-top, both at THREADS=4. The capture
test reads only the netlists and chain descriptions.

The figures of each run are listed below. A flop clock is one flop in one
pattern, and a changed bit is a capture that differs from the bit loaded.
The time is the make target's own for the level, generation, compilation and
simulation on four threads together.

====  ==========  ========  =====  ========  =============  =======  ========  ======
Run   Level       Patterns  Flops  Bits      Clocks pulsed  Changed  Failures  Time s
====  ==========  ========  =====  ========  =============  =======  ========  ======
P1    vtsel_line  1,024     428    438,272   387,575        179,950  0         4
P1    vtsel_top   128       4,406  563,968   255,925        115,510  0         48
P2    vtsel_line  1,024     428    438,272   385,108        178,614  0         5
P2    vtsel_top   128       4,406  563,968   257,229        116,193  0         47
P3    vtsel_line  1,024     428    438,272   385,206        178,894  0         5
P3    vtsel_top   128       4,406  563,968   255,323        115,666  0         52
P4    vtsel_line  1,024     428    438,272   385,206        178,884  48        5
====  ==========  ========  =====  ========  =============  =======  ========  ======

P1, P2 and P3 pass. In P4 every failure is a mismatch at
u_rx_pipeline.status_write_request, which captured 1 where the release 1.1
logic gives 0, in 48 of the 1,024 patterns. The status refresh term that
release 1.2 added in metal only (Metal-Only Change document) enters that
register's next state, so the test sees the logic change between the two
netlists, though random patterns reach it in fewer than 5% of the patterns.

4 Planted Faults
================

make capture-test-faults plants each fault below in a copy of one final
netlist (checks/capture_fault.py ties one cell pin), runs with a plusarg, or
gives the generator a bad chain list. It passes only when the test fails on
every fault, a netlist fault with the test's own summary line and the chain
list with the generator's message. The fault runs use the patterns and seed
of make capture-test. In P5 every fault was caught, with the failures listed
below, in 3 min 20 s.

==================  =====  ===========================================  ====================================
Fault               Level  Bad input                                    Failures seen
==================  =====  ===========================================  ====================================
line_clock_stuck    line   input of the root cell of the rx_clk tree    load 373,760, clock 332,903,
                           (the one cell on the rx_clk pin) tied to 0,  unknown 376,832
                           as a top mux stuck on the held functional
                           clock
line_test_enable    line   SCE of u_config_shadow.u_shadow_clock_gate   clock 9,840, mismatch 4,963
                           tied to 1
line_data_stuck     line   D of u_rx_pipeline.overhead_context[5]       mismatch 511
                           tied to 0
line_sram_enable    line   B_MEN of u_status_ram.u_macro tied to 1      SRAM hold 1,024
line_sram_unset     line   SRAM read registers left unknown             unknown 81,920, reference unknown
                           (+sram_unset)                                81,920
top_mux_select      top    S of u_rx_clock_mux2.u_mux tied to 0         load 46,720, clock 41,373,
                                                                        unknown 47,104
top_test_enable     top    SCE of u_config.u_header_clock_gate          clock 2,000, mismatch 999
                           tied to 1
top_data_stuck      top    D of u_selector.eval_state[31] tied to 0     mismatch 61
top_sram_unset      top    SRAM read registers left unknown             unknown 50,848, reference unknown
                           (+sram_unset)                                50,848
chain_unmatched     line   first flop of a partition chain renamed in   generator stops: the flop is no flop
                           a copy of the chain list                     of the reference and no scan flop of
                                                                        the final netlist
==================  =====  ===========================================  ====================================

Every check of section 2 failed on at least one fault. The two clock path
faults also stop the shift of the flops behind them, so their load check
fails first. The 46,720 load failures of top_mux_select are the 365 rx_clk
flops of u_line2 in each of the 128 patterns. The test enable faults act in the capture cycle alone
and are caught by the clock check, as the gate passes the pulse where the
reference's gate is closed.

5 Not Covered
=============

The items below are outside this test.

==================================  ==============================================================
Item                                Reason
==================================  ==============================================================
fault coverage                      No ATPG tool is in the flow, so no stuck-at coverage is
                                    measured and the random patterns are no ATPG pattern set. P4
                                    shows how sparsely random patterns reach a narrow condition.
capture timing                      The test runs without delays. The hold of a capture cycle,
                                    negative in shift at u_config_shadow.port_config and
                                    u_load_sync.stage1 of every copy (Integration Notes, section
                                    8), is not simulated.
errors common to both netlists      The reference is the synthesis netlist, so a synthesis error
                                    against the RTL is not seen here. The equivalence checks cover
                                    that step.
functional outputs                  Only the chained flops are compared. The levels' data outputs
                                    are not compared, and scan_out is not read in the capture
                                    cycle.
transition and launch-on-capture    One capture pulse a pattern, so no at-speed or two-pulse
                                    pattern is run.
mode and reset changes              scan_mode stays 1 and rst_n stays 1, so leaving scan mode and
                                    the release of the reset synchronizers are not tested.
SRAM arrays                         MEN is low in capture, so the arrays and their write and read
                                    paths are not exercised. Their BIST inputs are tied off.
spare flops                         The 3 spare flops of the partition and 10 of the top are on
                                    no chain and are not compared.
partition copies                    The top runs one partition netlist in four copies.
==================================  ==============================================================
