=======================================
Avesta-VTSEL Metal-Only Change
=======================================

1 Change
========

Release 1.2 changes the partition's status writer. Release 1.1 wrote a status
entry only where the VT's status word changed, so an entry disturbed by a line
clock stop too short to be declared a loss, or upset in any other way, kept its
wrong word until the word changed. With bad parity on the protection member of
a pair, every visit of the pair was rejected and a later failure of the
working member was never acted on. Release 1.2 also writes every entry at its
VT's V2 byte once a multiframe (Avesta-VTSEL Specification, section 5.4).

The RTL change is one term of the status write request, which becomes

    D | (valid_capture & v2_capture)

where D is release 1.1's request input. Release 1.2 kept it as a patch in
eco/rtl, which its make applied to a copy of rtl/ (build/eco/rtl). rtl/ and
the layout scripts stayed as release 1.1 froze them, so make gds rebuilt the
release 1.1 layouts, and every test and the sign-off of release 1.2 read the
copy. The top's RTL did not change.

Release 1.3 is an all-layer revision, and its rtl/ holds the change. Its RTL
equals release 1.2's copy file for file, and make equivalence-release-1-2
proves the partition netlist of release 1.2's RTL equal to rtl/. The patch
itself stays in release 1.2's commit (e4c0ddc).

The change is carried into the release 1.1 partition layout in metal only, on
spare gates that release 1.1 placed (Avesta-VTSEL Floorplan, section 3). The
top's own layout does not change. It takes the patched partition's views and
GDS.

2 Start
=======

The change started from the final layouts of release 1.1 exactly. A clean
checkout of e4c0ddc rebuilds them from rtl/ with make gds at the pinned thread
count of the flow (8), and make eco-base compares their final DEFs with the
SHA-256 sums that run R009 recorded, listed in eco/release_1_1.sha256, before
it keeps a copy of each level in build/base. Any difference stops the change.

The layouts are rebuilt rather than archived because the project commits no
routed database, GDS or netlist, and because the flow repeats exactly: the
partition's and the top's final DEFs came out byte for byte equal in the
release clone of run R009, in its working build, and in each rebuild for this
release (run R010). A rebuild takes under two
minutes for both levels.

3 Patch
=======

3.1 Cone
--------

The changed cone is the D input of u_rx_pipeline.status_write_request. The
new term needs an AND2 of the two capture registers and an OR2 of it with the
existing input, the last gate before the register, so the logic of release
1.1 is kept whole. No register is added, and the registers keep their names.

3.2 Spares
----------

flow/scripts/eco_status_refresh.tcl runs on the kept release 1.1 database. It
finds the three registers by name, and takes the spare group whose AND2 and
OR2 are both free (every input on a tie cell of the group, no load) with the
shortest pin-to-pin distance to them. The groups are listed below for the
release 1.1 partition.

==========  =====================  ==============================  ======
Group       Place of the AND2 um   Distance to the three           Taken
                                   registers um
==========  =====================  ==============================  ======
spare_01    169.4, 257.0           1,284.7                         no
spare_02    533.3, 253.3           1,005.1                         yes
spare_03    891.4, 253.3           2,079.4                         no
==========  =====================  ==============================  ======

The partition's three groups stand on the lattice of the floorplan (section
3.3), so the nearest lies about 300 um from the status writer. The wires that
this adds cost 0.58 ns of setup slack on the patched path at the slow corner,
against 5.2 ns left (section 5).

3.3 Reconnection
----------------

The script lifts dont_touch from the two spares, moves their inputs from the
group's tie net to valid_capture, v2_capture and the existing request input,
connects the AND2 to the OR2 by a new net, and moves the register's D input to
the OR2's output. It destroys the wires of every net whose pins changed and
routes only those nets again in an incremental global route and a detailed
route that mends antennas with metal alone. The spares get dont_touch back.

The script then compares every instance's name, cell, place and orientation
with the start, and stops if any differ. It writes the database as the fill
stage of a flow variant of its own (eco), whose final report and GDS merge are
the stock flow's. The nets routed again are listed below.

====================================  ============================================
Net                                   Change
====================================  ============================================
_1128_                                release 1.1 request input, now to the OR2
u_rx_pipeline.valid_capture           adds the AND2's input
u_rx_pipeline.v2_capture              adds the AND2's input
spare_02_tielo1_net                   loses the four inputs of the AND2 and OR2
eco_status_refresh_term               new, AND2 to OR2
eco_status_refresh_request            new, OR2 to the request register's D
====================================  ============================================

3.4 Top
-------

The top's database, DEF and netlist are release 1.1's. Its GDS is merged
again with the patched partition's GDS, and the partition's abstract and
timing views are written again from the patched layout, one corner a session.

4 Sign-off
==========

Release 1.2 signed off both levels on the patched layouts with a [frozen]
table whose start was the kept release 1.1 layout. The partition kept its
ports, placement, base layers, clock tree, pins, pin order and outline, and its
goals held the frozen check's counts of added, removed, resized and moved
cells at 0. The top started from the release 1.1 netlist and kept its ports,
netlist, clock tree and logic, and make eco-top-check showed its final DEF,
netlist and database equal to release 1.1's. No except entry was needed at
either level. The sign-off equivalence compared the patched netlist with the
synthesized release 1.2 RTL (make eco-synth), and the rtl check compared it
with that RTL. make equivalence-line-eco proved the same netlist against the
RTL in the equivalence checker.

5 Result
========

Run R010 (Release 1.2 Sign-off) made the change in a clean clone of commit
e4c0ddc. The patch took spare_02_and2 and spare_02_or2, routed the six nets
again with no router marker, and added 1,204 um of wire (144,655 to 145,859
um). The sign-off frozen check counted no cell added, removed, resized or
moved. The patched register's setup slack fell from 5.770 to 5.186 ns at the
slow corner in func, and its hold slack rose from 0.782 to 1.121 ns, while
every level's worst slack at every mode and corner stayed as in release 1.1.
The patched partition is drawn with its patched nets marked in
runs/vtsel_line_eco_patch.png.

6 Next Change
=============

6.1 Settings
------------

The stage stays in the build for a next metal-only change, and neither make ci
nor make signoff runs it. A change names the settings below on make's command
line or in a make file given as ECO_SETTINGS, and every target of the stage
stops if the first two are not named.

==================  ==========================================  ========================================
Setting             Contents                                    Release 1.2
==================  ==========================================  ========================================
ECO_SUMS            SHA-256 sums of the start's final DEFs      eco/release_1_1.sha256
ECO_SCRIPT          patch script of the partition               flow/scripts/eco_status_refresh.tcl
ECO_RTL_PATCHES     RTL patches, applied to a copy of rtl/      eco/rtl/status_refresh.patch
ECO_PATHS_SCRIPT    slack report of the patched registers       flow/scripts/eco_paths.tcl
==================  ==========================================  ========================================

Release 1.2 is built from its own commit, where these values are fixed in the
Makefile and its metal-only stage, so the table records them and the current
tree does not rebuild that release. make release-1-2 exports e4c0ddc to
build/release_1_2/src, runs make gds and make eco there at 8 threads, and
checks the partition's patched final DEF, its abstract and the top's final
DEF against eco/release_1_2.sha256. A clean checkout of e4c0ddc with make
signoff signs it off again.

6.2 Start
---------

The start is the final layouts of the release that the change mends, rebuilt
from its commit at the thread count that made them. Its sums file lists the
final DEF of each level, as written by sha256sum in the build folder, and it
is committed with the change. A change on release 1.3 needs such a file for
the final DEFs of release 1.3's release build.

6.3 Patch Script
----------------

The patch script runs in the router on the kept start database and takes its
inputs from the environment: ECO_START_DB, ECO_OUT_DB, ECO_RECORD,
ECO_DRC_REPORT, ECO_ROUTE_ARGS, FASTROUTE_SCRIPT, MIN_ROUTING_LAYER and
MAX_ROUTING_LAYER. It must reconnect pins only, route the touched nets again,
compare every instance with the start and stop on any difference, printing
"eco: cell changed" for each, and write the spares that it took as a line
"cells NAME ..." of its record. It must source ECO_FAULT after its edits where
that is given, so that make eco-line-fault can plant a moved cell.
flow/scripts/eco_status_refresh.tcl is the model.

6.4 Sign-off
------------

The patches are applied by make eco-rtl to build/eco/rtl, with design files
build/eco/design.json and build/eco/designs/vtsel_line.json that name the
copy. For the change's release the sign-off configurations name these design
files, the partition's [files] synth is build/eco/vtsel_line/synth.v, and the
tests read the copy (LINE_TEST_ROOT, ACTIVITY_ROOT, SRAM_ACTIVITY_ROOT and
BER_ROOT set to build/eco). [frozen] starts from build/base and keeps the
base layers as in section 4, with the cell goals at 0. make signoff then runs
make eco after make gds, with eco-paths, equivalence-line-eco and the stage's
faults.

6.5 Targets
-----------

The targets of the stage are listed below. make eco runs the first five in
order after make gds.

==========================  ===================================================
Target                      Action
==========================  ===================================================
eco-base                    checks the start's final DEFs and keeps both levels
eco-synth                   synthesizes the patched partition RTL (eco-rtl
                            first)
eco-line                    patches, routes, reports and draws the partition
views-line                  writes the partition's views again
eco-top                     merges the top's GDS again, reports the top and
                            runs eco-top-check
eco-rtl                     the copy of rtl/ with the change's patches
eco-paths                   setup and hold of the patched registers before and
                            after, each corner and mode
eco-picture                 the partition with the patched nets marked
equivalence-line-eco        the patched netlist against its RTL
eco-top-check-fault         the top check on a copy with one cell moved
eco-base-fault              the start check on a copy with one cell moved
eco-line-fault              the patch with one cell moved by a planted script
==========================  ===================================================
