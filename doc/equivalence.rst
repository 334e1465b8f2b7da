=========================================
Avesta-VTSEL Equivalence with Release 1.4
=========================================

1 Design Change
===============

Release 1.5 puts the reset network under test control. In scan mode every
reset synchronizer passes rst_n straight to its domain, the line-loss term
drops out of the partition's rx reset, and each SRAM enable gate is observed
by a register ahead of its scan term. With scan_mode at 0 each synchronizer,
the rx reset source and every MEN pin reduce to release 1.4's logic. The
observation registers are the only added state. They have no reset, load
scan_mode and the parity of their gates, so they hold 0 in functional
operation, and nothing but the scan chain reads them. The ports of both
levels are unchanged.

The added registers are listed below.

===============================  ==========  ================  ==================================
Register                         Level       Clock             Gates observed
===============================  ==========  ================  ==================================
u_rx_enable_observe.observed     vtsel_line  rx_clk            pointer write and read, overhead
                                                               write and read, status write
u_sys_enable_observe.observed    vtsel_line  sys_clk           status read
u_bank_enable_observe.observed   vtsel_top   sys_clk (mux)     four state banks, two provisioning
                                                               banks
===============================  ==========  ================  ==================================

2 Proofs
========

2.1 Method
----------

Each proof synthesizes rtl/ and release 1.4's rtl/ (commit 67abf2c) with the
synthesis settings of the level and writes a reference of each RTL tree.
Four jobs then run, as listed below, and the target passes only when all
four pass. The two jobs that compare the trees hold scan_mode at 0. The two
that prove each netlist against its own tree leave it free, as the level's
own check does, so the comparison of the trees rests on no synthesis result
that is not proved in the same run.

===========  ==========================  ==========================  ==========
Job          Reference                   Netlist                     scan_mode
===========  ==========================  ==========================  ==========
rtl_ref      rtl/                        release 1.4                 0
release_ref  release 1.4                 rtl/                        0
rtl_own      rtl/                        rtl/                        free
release_own  release 1.4                 release 1.4                 free
===========  ==========================  ==========================  ==========

The partition's netlist of rtl/ is byte for byte the one that
equivalence-line proves (section 3.3), and that of release 1.4 equals the
synthesis netlist of the release 1.4 rebuild.

The three proofs are listed below.

=====  =============================  =============================  =============================
Proof  Target                         Design                         Boxes, compared at their pins
=====  =============================  =============================  =============================
line   equivalence-release-1-4-line   vtsel_line                     3 SRAMs
top    equivalence-release-1-4-top    vtsel_top, each partition a    4 partitions, 6 SRAMs
                                      box
flat   equivalence-release-1-4-flat   vtsel_top with its four        18 SRAMs
                                      partitions
=====  =============================  =============================  =============================

make equivalence-release-1-4 runs all three. The boxed top reads no
partition view, because the check sees a box at its pins alone, so none of
the three needs a layout.

2.2 What Is Proved
------------------

For every sequence of inputs with scan_mode at 0, each start state of the
netlist is matched by a start state of the reference, and from then on the
two give equal values at every output and at every input pin of every box in
every cycle. The table below gives the terms of the claim.

===============================  ==========================================================
Item                             Treatment
===============================  ==========================================================
scan_mode                        held at 0, at the top and at every partition
Outputs                          every output port compared, scan_out included
SRAM macros                      boxes with every input pin compared, MEN and address
                                 among them, and read data taken as equal in both designs
Partitions in the top proof      boxes with every pin compared, and inside the flat proof
Registers                        matched by behaviour, not one to one by name, so the
                                 observation registers need no partner
Reset                            none assumed, since rst_n is a free input and no reset
                                 sequence precedes the comparison
Start state                      each start state of the netlist against one of the
                                 reference's that it chooses
scan_en, scan_in, scan_clk       free inputs, never held (with scan_mode at 0 the clock
                                 muxes select the functional clocks)
Scan chains                      not present, since layout inserts them, and scan_out is
                                 0 in both RTL trees
Clock gates                      proved as the enables they apply
===============================  ==========================================================

2.3 What Is Left Out
--------------------

The proofs leave out the items below.

===============================  ==========================================================
Item                             Reason
===============================  ==========================================================
scan_mode at 1                   release 1.5 changes shift and capture on purpose, and the
                                 designs differ there
Inserted scan                    scan flops and chains are made in layout, after the
                                 netlists compared here
Final netlists                   the routed netlists are not compared with release 1.4
Timing                           not judged, including recovery and removal of rst_n
Glitches on clocks and resets    not looked for, as in the level's own check
===============================  ==========================================================

The reference of rtl/ carries a warning that release 1.4's lacks. A change
of scan_mode reaches the clear of each register that a synchronizer resets
by two paths of opposite sense, which the new select between stage2 and
rst_n makes (72 registers are named in the partition). With stage2 and
rst_n both high, a scan_mode edge may then pulse the domain's reset low.
The proofs hold scan_mode constant and cannot see this. It concerns scan
entry and exit and is open.

3 Results
=========

3.1 Runs
--------

Every figure of this section comes from one run at commit 4022281, in an
empty build folder with 2 threads, on a machine that other jobs shared. The
top's synthesis for equivalence-top read the partition's views of the
release 1.5 layout, copied into the build folder. The times are those of
make, synthesis included.

=============================  ============  ===========  =========  =========================
Proof                          Registers,    Outputs      Box pins   Result, time
                               rtl/ and 1.4  compared     compared
=============================  ============  ===========  =========  =========================
line                           430, 428      27           808        all four pass, 4.5 s
top                            2,695, 2,694  70           1,004      all four pass, 13.9 s
flat                           4,415, 4,406  70           4,032      all four pass, 25.7 s
=============================  ============  ===========  =========  =========================

The differences in register count are the observation registers, two in
each partition and one in the top. make equivalence-release-1-4 took 46.2 s
for all three. The job rtl_ref of the partition and of the boxed top was
also run by hand with scan_mode left free, and each found a difference
(status_data[10] and cfg_out_data[13]), so the constant is what makes the
two trees equal.

3.2 Planted Faults
------------------

make equivalence-release-1-4-fault applies each fault below to a copy of
rtl/ and must see a difference in rtl_ref and release_ref of each proof
named. line_loss_inverted.patch inverts the line-loss term of the rx reset,
so the rx domain is held in reset while the line is up.
reset_sync_one_stage.patch takes every synchronizer's output from its first
stage with scan_mode at 0, so each reset is released one clock early. Both
patches lie in tests/faults. Every case was detected in both jobs, the jobs
rtl_own and release_own still passed, and the target took 138.3 s. The
table gives the first difference that each job reported.

==========================  =====  ==========================================
Patch                       Proof  First difference, both jobs unless named
==========================  =====  ==========================================
line_loss_inverted.patch    line   A_MEN of u_pointer_ram
line_loss_inverted.patch    flat   A_MEN of u_line1.u_pointer_ram
reset_sync_one_stage.patch  line   status_data[0]
reset_sync_one_stage.patch  top    pin pcfg_data[15] of the box u_line0
                                   (rtl_ref), A_ADDR[0] of u_state_bank0
                                   (release_ref)
reset_sync_one_stage.patch  flat   A_ADDR[0] of u_state_bank0
==========================  =====  ==========================================

The line-loss fault lies inside the partition, which is a box in the top
proof, so that proof is not given it.

3.3 Each Level Against Its RTL
------------------------------

The level checks were run on netlists synthesized from rtl/ of release 1.5,
with the observation registers present in both netlists. They passed with
their job settings unchanged, so the added registers and the scan_mode
logic needed no new setting. Both netlists are byte for byte equal to the
synthesis netlists that the release 1.5 layouts started from. The table
gives the results, each time with synthesis included.

=================  ===========================  ============  =========  ======
Target             Registers and clock gates    Outputs       Box pins   Time
=================  ===========================  ============  =========  ======
equivalence-line   430 and 6                    27            808        1.1 s
equivalence-top    2,695 and 84                 70            1,004      3.9 s
=================  ===========================  ============  =========  ======

4 Release 1.6 Against Release 1.5
=================================

4.1 Method
----------

Release 1.6 changes the loss detection of the partition
(vtsel_line_activity, vtsel_line_loss_monitor, vtsel_line_rx_pipeline, the
instances of vtsel_line and the new vtsel_sync_falling) and the top's status
capture, with the address that vtsel_top passes to it. Every other module is
proved equal to release 1.5's (commit 2fb83e6) by make
equivalence-release-1-5. A module is taken as changed when a file that
declares it differs between 2fb83e6 and the checked-out commit, or when one
of the two trees lacks it. Changed modules are reported and not proved. An
edit of rtl/ that is not committed is therefore proved like an untouched
module, so a change of function there fails the target.

Each unchanged module is synthesized from both trees with its unchanged
submodules inside and every changed module as a box compared at its pins.
The four jobs of section 2.1 then run on it, with scan_mode free in all four,
because release 1.6 leaves the test logic as it is. The target passes only
when every unchanged module passes. vtsel_enable_observe has no outputs, since
only the scan chain reads its register, so its jobs have nothing to compare
and end undecided. It is listed, and it passes only with that verdict in all
four jobs and with its source equal to release 1.5's byte for byte.

The proofs leave out the items below.

=================================  ==================================================
Item                               Reason
=================================  ==================================================
Changed modules                    their function changes on purpose
Register of vtsel_enable_observe   no output shows it, so only its source is compared
Parameters of a module alone       proved at the defaults, and at the values a parent
                                   gives only inside an unchanged parent (once
                                   vtsel_top changes, vtsel_event_log is proved at a
                                   depth of 32, where the top sets 64)
Glitches, timing, inserted scan    as in section 2.3
=================================  ==================================================

4.2 Results
-----------

The results below come from one run at commit 82f5f3a with 4 threads, before
the release 1.6 RTL was merged, so every module was unchanged. The times are
those of make, synthesis included.

=============================  ==============================================  =======
Target                         Result                                          Time
=============================  ==============================================  =======
equivalence-release-1-5        28 modules pass all four jobs,                  87 s
                               vtsel_enable_observe passes as listed, no box
equivalence-release-1-5-fault  both planted faults detected                    191 s
=============================  ==============================================  =======

make equivalence-release-1-5-fault applies each patch below to a copy of rtl/
and proves the copy in full. The table gives what each fault gave.

===============================  ====================  ==========================================
Patch                            Module changed        Result
===============================  ====================  ==========================================
reset_sync_one_stage.patch       vtsel_reset_sync      NOT-EQUIVALENT in rtl_ref and release_ref
                                                       of vtsel_reset_sync (reset_n), vtsel_line
                                                       (a status_data bit) and vtsel_top (A_ADDR[0]
                                                       of u_state_bank0)
observe_scan_mode_dropped.patch  vtsel_enable_observe  its source reported as differing from
                                                       release 1.5's
===============================  ====================  ==========================================

5 Release 1.8 Against Release 1.7
=================================

5.1 Design Change
-----------------

Release 1.8 changes how the selector takes and grades the status reads of
each member. The change lies in vtsel_selector, vtsel_status_capture and
their instances in vtsel_top, and vtsel_config gains one output
(pending_is_status), which tells a pending status read apart from the other
requests. The partition and every other module are unchanged, and so are
the ports of both levels.

5.2 Method
----------

make equivalence-release-1-7 runs the two proofs below against release 1.7
(commit 5bb13ba), and passes only when both pass.

=========  ===================================  ==========================================
Proof      Compared                             Held
=========  ===================================  ==========================================
Partition  the final netlist of make gds        scan_mode and scan_en at 0, registers
           against release 1.7's final          paired one to one, every output and every
           netlist                              SRAM pin compared, scan_out a wire in both
Modules    each module of rtl/ that is not      scan_mode free, the four jobs of section
           listed as changed, against the same  2.1, every listed module a box compared at
           module of release 1.7's rtl/         its pins
=========  ===================================  ==========================================

The partition proof reads release 1.7's netlist from the copy that make
release-1-7 keeps, and checks that copy against its sums first. Its scan
chains are left out of the comparison, because two layouts may stitch them
in another order.

The changed modules are one list in the makefile (vtsel_selector,
vtsel_status_capture and vtsel_top), not the files that the commits since
5bb13ba touched, as in section 4.1. A module that is not listed is proved
whether its edit is committed or not, so an unplanned change of any module
fails the target. A module that one tree lacks also fails, unless it is
listed. A listed module whose source is still equal to release 1.7's is
reported, since the list is then out of date.

vtsel_config is proved with its new output taken off the reference and the
netlist of rtl/ in the two jobs that compare the trees, so every output
that release 1.7 has must stay equal. The job rtl_own proves the whole
module, the new output included, against its own RTL. With the three
modules listed and no output taken off, both jobs that compare the trees
rejected vtsel_config on the port that release 1.7 lacks.
vtsel_enable_observe is listed as having no outputs and passes on its
source, as in section 4.1.

The top's final netlist is not compared with release 1.7's, because release
1.8 changes the function of the top at its outputs, so the two netlists
cannot be equal. The top rests on its module proofs, on equivalence-top
against rtl/, and on the sign-off's own checks of the final netlist.

5.3 Earlier Proofs
------------------

make signoff rebuilds release 1.7 and no longer release 1.6, and the proofs
against earlier releases are treated as follows.

=============================  ==============================================================
Target                         Treatment in release 1.8
=============================  ==============================================================
equivalence-release-1-6        compares the partition alone by default, because the top's
                               final netlist now differs from release 1.6's by design.
                               Both levels are compared with EQ_1_6_LEVELS="vtsel_line
                               vtsel_top". It is out of make signoff, which keeps no release
                               1.6 copy, and the partition proof against release 1.7 stands
                               in for it (release 1.7's partition was proved equal to release
                               1.6's in R016).
equivalence-release-1-5        stays in make signoff. It proves modules, not a final netlist,
                               and takes its changed modules from the commits since 2fb83e6,
                               so release 1.8's modules are boxes there.
=============================  ==============================================================

5.4 What Is Left Out
--------------------

The proofs leave out the items below.

=================================  ==================================================
Item                               Reason
=================================  ==================================================
vtsel_selector,                    their function changes on purpose
vtsel_status_capture, vtsel_top
Top's final netlist                not equal to release 1.7's by design
pending_is_status of vtsel_config  new in release 1.8, proved against rtl/ alone
Register of vtsel_enable_observe   no output shows it, so only its source is compared
Parameters of a module alone       as in section 4.1 (vtsel_event_log is proved at a
                                   depth of 32, where the top sets 64)
scan_mode at 1 in the partition    the partition proof holds it at 0, while the
netlist                            module proofs leave it free
Glitches, timing, inserted scan    as in section 2.3
=================================  ==================================================

5.5 Results
-----------

The results below come from runs with 4 threads at commit ac253c4, on
release 1.8's RTL as merged from commit d7152f5. The final netlist of the
release 1.8 partition was not laid out yet, so the partition proof ran on
the netlist of the release 1.7 rebuild against itself. The times are those
of make, synthesis included.

=============================  ==============================================  =======
Target                         Result                                          Time
=============================  ==============================================  =======
equivalence-release-1-7        partition EQUIVALENT (0.2 s, 432 registers),    63 s
                               26 modules pass all four jobs (vtsel_config
                               with pending_is_status taken off),
                               vtsel_enable_observe passes as listed, 3 boxes
equivalence-release-1-7-fault  every planted fault detected                    117 s
equivalence-release-1-5        19 modules pass all four jobs,                  40 s
                               vtsel_enable_observe passes as listed,
                               10 boxes
equivalence-release-1-5-fault  both planted faults detected                    74 s
=============================  ==============================================  =======

With the makefile of commit b35c7d4, which takes no output off, the module
proof passed the same 26 modules on release 1.7's own RTL before the merge,
and reported each listed module as equal in source to release 1.7's. On
release 1.8's RTL the same makefile failed on vtsel_config, as section 5.2
gives. At commit ac253c4 with vtsel_status_capture taken off the list on
the command line, the proof failed on vtsel_status_capture, whose jobs
rtl_ref and release_ref were rejected on its new ports.

make equivalence-release-1-7-fault plants the faults below. Each must fail
with a difference in the module or at the port named, and the copy with
renamed registers must pass. Every fault gave what was expected, and the
table gives the first difference that each job reported.

==============================  ===========================================================
Fault                           Result
==============================  ===========================================================
The output buffer of            NOT-EQUIVALENT at status_data[0]
status_data[0] made an
inverter in a copy of the
partition netlist
Every register of that copy     EQUIVALENT, with 432 registers paired as renamed
renamed, the scan data of two
flops swapped
reset_sync_one_stage.patch on   NOT-EQUIVALENT in rtl_ref and release_ref of
a copy of rtl/                  vtsel_reset_sync (reset_n) and of vtsel_line
                                (status_data[11] and status_data[0])
pending_is_command inverted in  NOT-EQUIVALENT in rtl_ref and release_ref of vtsel_config
vtsel_config of a copy of rtl/  (pending_is_command)
vtsel_sync_falling.sv taken     vtsel_sync_falling reported as missing from rtl/, before
out of a copy of rtl/           any proof ran
==============================  ===========================================================
