Runs r10 to r12r: release 1.1 in one clean run
==============================================

Runs r10 and r10b ran in the tenth working session on the build machine of
run r9 (15 cores, 47 GB). That machine was then replaced by another of the
same kind (15 cores, 47 GB, Debian 13.6), on which runs r11 and r11b ran in
the eleventh session and runs r12, r12b and r12r in the twelfth. The flow runs
at 8 threads in every run. Sign-off's command is ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r10    f4bc197    ``SIGNOFF_ARGS=--release make signoff``,    base to GDS with every stage check passing;
                  clean clone, empty build folder, empty      ECO 1 laid out; ended by a stop of the working
                  HOME, cores 0 to 7                          session during ECO 2's layout
r10b   f4bc197    the same make in its own clean clone and    ended by the same stop in the closure's second
                  empty build folder, cores 8 to 14           pass
r11    574eb34    ``SIGNOFF_ARGS=--release make signoff``,    base to GDS with every stage check passing,
                  clean clone, empty build folder, empty      ECO 1 laid out; ended by a stop of the working
                  HOME, cores 0 to 7, on the new machine      session during ECO 2's layout
r11b   574eb34    the same make in its own clean clone and    the same routed base as r11, byte for byte;
                  empty build folder, cores 8 to 14,          ended by the same stop
                  started beside r11
r12    574eb34    ``SIGNOFF_ARGS=--release make signoff``,    SIGNOFF PASS for the base, ECO 1 and ECO 2;
                  clean clone, empty build folder, empty      47 of 47 steps; release 1.1
                  HOME, cores 0 to 7
r12b   574eb34    the same make in its own clean clone and    the same databases as r12, byte for byte;
                  empty build folder, cores 8 to 14,
                  started beside r12, stopped at its          stopped for run r12r
                  sign-off commands
r12r   574eb34    ``signoff run signoff/NAME.toml --record``  SIGNOFF PASS for the three revisions with
                  on run r12b's build, one revision after     ``record`` not applicable; record written
                  another, 4 jobs, cores 8 to 14
=====  =========  ==========================================  ===============================================

Runs r10 and r10b: detailed placement is not repeatable (design review row S9)
------------------------------------------------------------------------------

Run r10 built the base of commit f4bc197 to its GDS in 1 h 29 min (synthesis
108 s, global placement 605 s, detailed placement 27 s, clock tree 184 s,
global route 140 s, detailed route 1,664 s, antenna 1,061 s, closure two
passes of 814 and 527 s). Every stage check passed; the closure's stage check
read slow setup +0.074 ns and hold +0.393 ns, fast setup +4.385 ns and hold
+0.101 ns, 0 slew and 0 capacitance pins, 0 antenna nets and 0.133 ns of clock
slew. ECO 1's layout added 103 cells and no diode (0 nets over the rule). The
stop of the working session ended the run during ECO 2's layout, before any
sign-off command.

Its routed base was not run r9's: detailed routing gave 2,509,965 um (runs r9
and r9b: 2,509,925 um) and the antenna rounds 2,003, 492, 89, 18 and 0 diodes
(r9: 2,003, 493, 77, 20 and 0). Run r10b, the same make on other cores, routed
2,509,925 um as r9 and r9b did. The inputs of detailed placement were the same
in all three builds (``3_place_gp.odb`` and ``3_place_stitch.odb`` byte for
byte equal in r9b, r10 and r10b, and equal detailed-placement logs), but r10's
detailed-placement DEF differs from r9b's in the order of the corridor groups'
members and in the sites of two west-corridor input buffers, ``input7340`` and
``input7341``, which traded places at (10120, 748000) and (11960, 748000).

The cause is in ``flow/detail_place.tcl``: each fence group took its cells in
the order of ``lsort -unique`` on their object handles, whose text holds the
memory address, and that address changes from one run to the next. The
legalizer visits a group's cells in the group's order, so a different order
can give two equal cells each other's sites. Commit 574eb34 adds the members
by instance name. The SRAM clock step of ``flow/cts.tcl`` sorted the capture
leaves of each SRAM port the same way before picking the latest, so a tie in
arrival would have followed the address too; it now sorts by name as well.

Runs r11 and r11b: detailed placement repeats
---------------------------------------------

Runs r11 and r11b ran the make of commit 574eb34 side by side, each in its own
clean clone with an empty build folder and an empty HOME. Their global
placement, stitched, detailed-placement (DEF and database), clock-tree, global
route and detailed route databases are equal byte for byte (``md5sum``), the
corridor groups' members in the same order, and ``input7340`` and
``input7341`` at (11960, 748000) and (10120, 748000) as in run r9b.

Run r11's stage times (s): synthesis 158, global placement 918, detailed
placement 42, clock tree 264, global route 176, detailed route 1,930 (0
violations, 2,509,919 um), antenna 1,230 (rounds of 2,038, 484, 112, 6 and 0
diodes), closure 963 and 573 for its two passes. Its closure stage check read
slow setup +0.186 ns and hold +0.419 ns, fast setup +4.364 ns and hold
+0.091 ns, 0 slew and 0 capacitance pins, 0 antenna nets, and 0.137 ns of
clock slew at the typical corner (5,525 clock pins, limit 0.150 ns). The base
reached its GDS after 1 h 48 min. ECO 1's layout added 104 cells and moved
none. The stop of the working session ended both runs, r11 in ECO 2's layout
and r11b some minutes behind it (its closure's first pass had ended after
1,047 s); neither reached a sign-off command, and their logs were lost with
the machine's cache.

Run r12: the clean release run
------------------------------

A clean clone of commit 574eb34, an empty build folder and an empty HOME,
``SIGNOFF_ARGS=--release make signoff`` pinned to cores 0 to 7, started at
14:54:49. The base reached its GDS at 16:37 (1 h 43 min), ECO 1's at 16:55 and
ECO 2's at 17:25, when the three sign-off commands began, one after another at
4 cores, with the own steps beside them.

=====================  ======  ==========================================================
Stage                  s       Result
=====================  ======  ==========================================================
synthesis              130     44,848 cells
global placement       675
detailed placement     23
clock tree             172     12 leaves split; clock slew check 0.126 ns typical (135 ps)
                               setup +0.073 ns, hold +0.048 ns after the stage's repair
global route           156     overflow 0; setup +0.016 ns, hold +0.031 ns after repair
detailed route         1,970   0 violations, 2,509,919 um
antenna                1,368   five rounds: 2,038, 484, 112, 6 and 0 diodes; 0 nets over
closure                1,538   two passes (919 and 558 s, 466 and 29 changed nets
                               checked, none open), stage check passed
ECO 1 layout           949     104 cells added (one a diode), 0 moved
ECO 2 layout           1,665   55 cells placed (14 repeaters outside the boxes, at most
                               708 um from the nearest) and 35 diodes in three rounds
                               for 12, 3 and 1 nets; 90 counted against 250
=====================  ======  ==========================================================

The closure's stage check on the second pass (flow's extraction):

==========  ================  ==================  ==================
Corner      Figure            Result              Stage limit
==========  ================  ==================  ==================
slow        setup slack       +0.186 ns           +0.02 ns
slow        hold slack        +0.419 ns           +0.05 ns
fast        setup slack       +4.364 ns           +0.02 ns
fast        hold slack        +0.091 ns           +0.05 ns
both        max slew          0 pins              1.35 ns
both        max capacitance   0 pins              90% of the limit
slow        antenna           0 nets              the rule
typical     clock slew        0.137 ns            0.150 ns
==========  ================  ==================  ==================

The clock slew check's worst pin is ``u_fir/lane_coef[0][41]$_DFF_P_/CLK``
of 5,525 clock pins. The base's figures above equal run r11's, stage times
aside, and so does ECO 1's cell count; r11 did not reach ECO 2's result.

All 44 own steps passed on the three revisions (scan shift and four-state
simulations of each routed netlist with their self-tests, outline, corridor,
port-register skew, SRAM read capture and their self-tests, worst paths,
closure and clock slew check self-tests, leg slack, clock report, hand-off
views of each revision). The three commands, one after another at 4 cores
(1,056, 1,092 and 1,185 s), gave SIGNOFF PASS for all three revisions under
the release bars, ``record`` passing in each against the record of commit
574eb34 (run r6r's figures with run r6x's exception counts). The make ended
with 47 of 47 steps passed after 3 h 27 min (verdict lines
``r12_signoff.txt``):

========================  ==================  ==================  ==================
Figure                    base                ECO 1               ECO 2
========================  ==================  ==================  ==================
verdict                   PASS                PASS                PASS
checks passed             29                  30                  30
setup slack (ns)          +0.186              +0.155              +0.081
hold slack (ns)           +0.102              +0.102              +0.102
clock slew (ps, tt)       130.5               130.5               130.5
port skew (ns)            0.163               0.172               0.172
cell area (um2)           474,035             474,754             475,459
power (mW)                118.67              118.71              118.75
wire length (um)          2,515,403           2,520,306           2,534,166
excepted endpoints        1,388               1,388               1,452
eco_cells                 −                   103                 55
placed cells              49,823              49,927              50,017
IR drop                   0.04%               0.04%               0.04%
========================  ==================  ==================  ==================

The worst setup path of the base is
``u_fft/u_stage2/g_multiply.u_mult/cos_negative[0]`` to
``re_fraction_carry_reg`` in the same multiplier, at the slow corner; on both
ECO revisions it is ``u_fft/u_butterfly5/delayed_im[2]`` to ``u_fft/out_q[1]``,
the output scaling that ECO 1 adds (run r9c: +0.072 ns and +0.049 ns on ECO 1
and ECO 2). The worst hold, +0.102 ns, is at the fast corner in each revision.
Own steps on the revisions: SRAM read-capture least slack 0.004 ns
(``u_hist0`` port 1, fast) on each; clk_core port registers 3.124 to 3.439 ns
slow and 1.182 to 1.280 ns fast on the base (ECO 1 3.124 to 3.448 ns, ECO 2
3.126 to 3.450 ns slow); corridor at least 293 free tracks and 99.8% of the
bus's horizontal wire on met3 on each; scan chains 776 x 7 and 75 on the base
and 776, 784, 777, 776, 776, 776, 776 and 75 on ECO 2. The clock report of
the base: 540 clk_core tree cells (507 clkbuf_16, 14 clkbuf_2, 19 clock
gates), free registers at a mean of 3.264 ns slow and 1.239 ns fast, 6 to 9
levels.

Run r12b: the second clean build
--------------------------------

Run r12b ran the same make in its own clone and build folder on cores 8 to 14,
beside r12 and a few minutes behind it. Every database of its build equals
r12's byte for byte (``md5sum``): floorplan, taps, power grid, global
placement, scan stitching, detailed placement (database and DEF), clock tree,
global route, detailed route, antenna, both closure passes and the final base,
and the final databases of ECO 1 and ECO 2 (ECO 2 reached the same 90 cells).
Its synthesized netlists of the three revisions equal r12's once the clone's
folder in their source attributes is replaced, and its three GDS files differ
from r12's only in the date fields of their library and structure headers (a
record-by-record comparison with those fields blanked found them equal).
A watcher stopped its make when it
reached the sign-off commands, by its process group, and began run r12r.

Run r12r: the record
--------------------

``signoff run signoff/NAME.toml -j 4 --record --out DIR`` on run r12b's build,
for the base, ECO 1 and ECO 2 one after another on cores 8 to 14, beside run
r12's commands. Each passed every check but ``record``, which a record run
writes and does not compare (28, 29 and 29 checks passed, in 18, 20 and 18
min), and wrote its 14, 15 and 15 figures into ``runs/signoff.csv``. All 44
recorded figures equal those of run r12's three commands (own comparison of
the file with r12's ``report.json`` files, to five significant digits). The
record committed with this record is r12r's; the release run r12 had
compared with the record of commit 574eb34, which held run r6r's figures with
run r6x's exception counts (setup slack +0.096, +0.079 and +0.023 ns, against
r12's +0.186, +0.155 and +0.081 ns; the bound is 2% of the period, 0.267 ns),
and passed it in all three revisions.

Routed base against run r9
--------------------------

The routed base of runs r11, r11b, r12 and r12b is not run r9's. Their
detailed routes measure 2,509,919 um against r9's and r9b's 2,509,925 um, and
their antenna rounds added 2,038, 484, 112, 6 and 0 diodes against r9's 2,003,
493, 77, 20 and 0. Between r9 and r11 both the build machine and the flow
(commit 574eb34 orders the corridor groups by name) changed, and the builds
of r9 were lost with the old machine, so which of the two moved the route was
not found. The two input buffers of row S9 sit at r9b's sites in r11 and r12.

What this does not show
-----------------------

- The clean runs repeat on one machine at 8 threads. Across machines, runs r9
  and r12 signed off from different routed bases; the flow's stage margins are
  what carried both.
- The SRAM read-capture lead holds 0.004 ns over its 0.05 ns requirement at
  ``u_hist0`` port 1 at the fast corner, on the macro's typical-only view.
- ECO 2 places 14 of its 55 new cells (repeaters) outside the ECO boxes, at
  most 708 um from the nearest box.

