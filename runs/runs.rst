Salp-PFB runs
=============

Every run that decided something, in order. Placement timing is at
ss_100C_1v60 with 5% derates (10% on the SRAMs, whose Liberty view is typical
only, so those figures are estimates), 0.4 ns setup uncertainty, scan flops and
ideal clocks, with parasitics estimated from placement. A dash means the run did
not reach the stage that gives the figure.

=====  =======  ==========================  ===========  ======  ======  ==========  =====  ==================  ==================
Run    Commit   Stage reached               WNS (ns)     TNS     Hold    Overflow    DRC    Standard cells      Area (5)
=====  =======  ==========================  ===========  ======  ======  ==========  =====  ==================  ==================
s1     d322cc3  synthesis, TAPS 6 and 5     −            −       −       −           −      46,134 and 44,838   −
p1     137ab82  detailed placement          +0.596       0.000   −       −           −      44,857, floorplan   44.14%, floorplan
g1     137ab82  global route (trial)        +0.596       0.000   −       0           −      as p1               as p1
c1     ee4f997  global route, stopped in    −0.169 (1)   −6.4    +0.050  90          −      as p1               −
                antenna repair
c2     1f65272  GDS, full sign-off          +0.0 (2)     0.000   −0.066  47 (3)      0      46,386 before       470,924 um2, 44.98%
                                                                                            filler
d1     53c1106  GDS; lvs and drc only       −            −       −       −           0      −                   −
d2     8a3023a  make signoff, clean clone   met (2)      0.000   met     55 (3)      0      −                   475,114 um2, 45.06%
d3     a6747ad  d2 with the ECO rewritten,  +0.330 (4)   0.000   +0.079  55 (3)      0      −                   474,812 um2, 45.05%
                full sign-off
e1     0546137  GDS, make signoff steps on  +0.073 (4)   0.000   +0.097  0           −      −                   −
                its own build, cut off
                before DRC
f1     29c21da  make signoff from an empty  +0.070 (4)   0.000   +0.100  0           0      47,640 (6)          486,737 um2, 45.30%
                build folder
eco1   c5c117b  make eco1 on f1, sign-off   +0.069 (7)   0.000   +0.099  −           0      +103                487,454 um2, 45.32%
eco2   c5c117b  make eco2 on eco1,          +0.069 (7)   0.000   +0.099  −           0      +67                 488,196 um2, 45.33%
                sign-off
r1     f37e753  make signoff --release      +0.070 (4)   0.000   +0.100  0           0      47,640 (6)          486,737 um2, 45.30%
                from an empty build, all
                three revisions
r2     bc29c08  sign-off commands and own   +0.069 (7)   0.000   +0.099  −           0      as r1               as r1
                steps on r1's build,
                release 1.0
r3     6c95ea3  make signoff --release      +0.031 (8)   0.000   +0.041  0           −      −                   −
                from an empty build,
                stopped in the antenna
                stage (release 1.1)
r3a    622e9a0  antenna stage again on      −            −       −       −           −      2,454 diodes        −
                r3's build, passed
r3b    dd96d64  closure on r3a's database,  +0.073 (4)   0.000   +0.091  −           −      −                   −
                stage check passed
r3c    0599e41  make signoff --release on   +0.073 (7)   0.000   +0.047  −           0      49,815 placed (9)   475,112 um2, 46.10%
                r3b's build: GDS, ECOs,
                SIGNOFF FAIL (grid, ir,
                clocks, record)
r4     0599e41  make signoff from an empty  −            −       −       0           −      −                   −
                build, stopped in the
                antenna stage
r5     0c2d8d4  make signoff from an empty  +0.099 (4)   0.000   +0.008  0           −      −                   −
                build, stopped in the
                closure (fast hold floor)
r5b    2e613a1  closure on r5's build from  +0.099 (4)   0.000   +0.067  0           −      −                   −
                the clock tree stage,
                stage check passed
r5c    b5bcd25  make signoff --release on   +0.098 (7)   0.000   +0.101  0           0      49,814 placed (9)   473,673 um2, 45.03%
                r5b's build: base and ECO
                1 fail record only, ECO 2
                clocks (155.3 ps)
r6     b5bcd25  make signoff from an empty  +0.098 (4)   0.000   +0.061  0           −      49,841 placed (9)   473,791 um2, 45.04%
       8d87ec0  build, all stages and 44
                own steps passed; commands
                refused --release --record
r6r    8d87ec0  --record, then --release    +0.096 (7)   0.000   +0.102  −           0      as r6               as r6
                on r6's build: SIGNOFF
                PASS, release 1.1
r7     8d87ec0  make signoff from an empty  +0.214 (4)   0.000   +0.101  0           −      −                   −
                build, stopped in the
                closure (clock slew check
                0.151 ns)
t8     efe70fd  clock tree with leaf split  +0.016 (8)   0.000   +0.031  0           0      −                   −
                to detailed route on r6's
                placement (trial)
r6x    7144548  sign-off exceptions and     −            −       −       −           −      −                   −
                constrained with --record
                on r6's build (new reset
                bound)
r9     7144548  make signoff --release      +0.072 (7)   0.000   +0.099  0           0      49,784 placed (9)   474,000 um2, 45.04%
                from an empty build: base
                PASS, ECO 1 FAIL antenna,
                ECO 2 stopped (own kill)
r9b    7144548  as r9 on cores 8 to 14:     +0.072 (7)   0.000   +0.099  0           0      as r9               as r9
                same routed base, base
                PASS, ECO 1 FAIL antenna
r9c    a82fdfb  ECO layouts again on r9b's  +0.072 (7)   0.000   +0.099  −           0      as r9               as r9
                base, make signoff
                --release (see record)
r10    f4bc197  make signoff --release      +0.074 (4)   0.000   +0.101  0           −      −                   −
                from an empty build: base
                to GDS, ECO 1; ended by a
                session stop
r10b   f4bc197  as r10 on cores 8 to 14,    −            −       −       0           −      −                   −
                ended in the closure by
                the same stop
r11    574eb34  make signoff --release      +0.186 (4)   0.000   +0.091  0           −      −                   −
                from an empty build on the
                next build machine: base
                to GDS, ECO 1; ended by a
                session stop
r11b   574eb34  as r11 on cores 8 to 14:    as r11       as r11  as r11  0           −      −                   −
                same routed base byte for
                byte; ended by the stop
r12    574eb34  make signoff --release      +0.186 (7)   0.000   +0.102  0           0      49,823 placed (9)   474,035 um2, 45.04%
                from an empty build: all
                three revisions SIGNOFF
                PASS, release 1.1
r12b   574eb34  as r12 on cores 8 to 14:    +0.186 (4)   0.000   +0.091  0           −      as r12              as r12
                same databases byte for
                byte; stopped at its
                sign-off commands
r12r   574eb34  --record on r12b's build,   +0.186 (7)   0.000   +0.102  −           0      as r12              as r12
                each revision
r13a   be3ca79  spare fabric, from global   +0.047 (8)   0.000   +0.030  0           −      −                   −
                placement on r12's build
                to global route, stopped
r13    4f9654c  base to GDS with the spare  +0.251 (4)   0.000   +0.100  0           −      51,019 placed (9)   485,490 um2, 45.28%
                fabric, ECO 1 and ECO 2;
                ECO 3 in metal only, not
                equivalent to its RTL
r13r   4f9654c  --record on r13's build:    +0.253 (7)   0.000   +0.100  −           0      as r13              as r13
                base, ECO 1, ECO 2 pass;
                ECO 3 fails equiv and
                gatesim
t14a   e5fb02d  ECO 3's new gating on       −0.131 (10)  −       +0.409  −           0      +21 spares          as r13
                r13's ECO 2 (trial), no
                guide boxes
t14b   e5fb02d  as t14a with guide boxes    +0.224 (10)  −       −       −           0      +21 spares          as r13
                (trial)
r14    8fbd4ab  r13's build from the        +0.251 (4)   0.000   +0.100  0           −      51,041 placed (9)   485,630 um2, 45.28%
       512d2af  closure with SRAM clock
                delays; ECO 1, ECO 2 and
                ECO 3 laid out again
r14r   512d2af  --record on r14's build:    +0.253 (7)   0.000   +0.099  −           0      as r14              as r14
                all four revisions PASS
r14c   daa667a  make eco2 from an empty     +0.251 (4)   0.000   +0.100  0           −      as r14              as r14
                build: base equal to r14's
                byte for byte; ended in
                ECO 1 by the session stop
r15    cd70e8d  make signoff --release      +0.253 (7)   0.000   +0.099  0           0      51,041 placed (9)   485,630 um2, 45.28%
                from an empty build: all
                four revisions SIGNOFF
                PASS, release 1.2; one own
                step failed (closure check
                self-test)
r15s   573bebc  closure and its check's     +0.251 (4)   0.000   +0.100  −           −      as r15              as r15
                self-test again on r15's
                build: same database,
                self-test passes
r16    c82e970  make signoff --release      −            −       −       −           −      −                   −
                from an empty build,
                pulled to be8c4c5 in
                global placement: stopped
                in the clock tree stage
                (clock slew 0.639 ns)
r16d   8359f8b  r16's build on from the     −            −       −       0           −      −                   −
                clock tree, beside r17;
                stopped in the closure
r17    8359f8b  make signoff --release      +0.540 (7)   0.000   +0.097  0           0      50,875 placed (9)   486,104 um2, 45.29%
                from an empty build:
                base, ECO 1 and ECO 2
                SIGNOFF PASS, release
                1.3; ECO 3's layout
                stopped (met4 on nets it
                rewires)
r17r   8359f8b  --record on copies of       +0.540 (7)   0.000   +0.097  −           0      as r17              as r17
                r17's base, ECO 1 and
                ECO 2, one at a time:
                each SIGNOFF PASS
r18    842285b  make signoff --release      −            −       −       0           −      as r17              −
                from an empty build of
                71ea7b1, pulled to
                842285b in the closure:
                base equal to r17's,
                stopped after ECO 1
r18d   a4248f6  make eco1, eco2 and eco3    −            −       −       −           −      +104, +84 and +0    −
                on a copy of r17's base:
                ECO 1 and ECO 2 kept off
                met4, ECO 3 laid out
r18r   a4248f6  --record on r18d's ECO 1,   +0.248 (7)   0.000   +0.092  −           0      as r18d             as r18d
                ECO 2 and ECO 3, one at a
                time: ECO 1 and ECO 2
                SIGNOFF PASS, ECO 3 FAIL
                (electrical)
r19d   579570e  make eco3 on r18d's ECO 2:   −            −       −       −           −      +0 (21 spares)      −
                trunc run from a buf_8
                beside its inverter
r19r   579570e  --record on r19d's ECO 3:   +0.252 (7)   0.000   +0.096  −           0      as r18d             as r18d
                SIGNOFF PASS
r19    3b1711b  make signoff --release      +0.540 (7)   0.000   +0.097  0           0      50,875 placed (9)   486,104 um2, 45.29%
                from an empty build of
                d457626, pulled to
                3b1711b before its ECO
                stage: base, ECO 1, ECO
                2 and ECO 3 SIGNOFF
                PASS, release 1.3
=====  =======  ==========================  ===========  ======  ======  ==========  =====  ==================  ==================

(1) After the clock tree, in the flow's constraints, on a scan-enable path
that no sign-off mode times. (2) Setup is met at every corner and mode in
sign-off; the flow's own last figure was 0.000 at global routing. Hold is
sign-off's worst, at ff_n40C_1v95. (3) Global route; detailed routing ended
with no violation. (4) The flow's extraction after the closure stage (called
the ECO stage in run d3), slow and fast corners; sign-off met setup and hold in
every mode and corner. (5) Standard-cell
area as sign-off reports it, and the utilization of the 4,863,160 um2 core by
the standard cells and the nine SRAMs (1,716,413 um2). (6) Logic, flip-flops,
buffers and clock cells of the closed database, without the 40,083 taps and
6,277 antenna diodes. (7) Sign-off's worst over every mode and corner. The
ECO rows give the cells that each revision adds, as sign-off counts them, and
their commit is the one that records them (record ``eco_revisions.rst``); the
layout scripts are those of that commit. Runs r1 and r2 build and sign off the
base, ECO 1 and ECO 2; their row gives the base's figures, and the record gives
each revision's. (8) Global route after its repair, on parasitics
estimated from the global route. The run stopped before any extraction.
(9) Sign-off's placed cells: no fill, decap or tap cells, antenna diodes included (this note said taps were included until run r6r; sign-off's own definition excludes them).
(10) ECO 3's scaling steps, worst of the two at the slow corner, on the flow's
extraction of the trial's layout; hold is the FFT output registers' at the
fast corner (not measured on t14b). The cells column gives the spares that
the layout takes.

Records: ``s1_synthesis.rst``, ``p1_placement.rst`` (which also covers g1),
``c1_clock_tree.rst`` (c1 and the clock tree and global route of c2) and
``c2_signoff.rst``, ``d_closure.rst`` (d1 to d3), ``e1_closure.rst`` (e1 and
f1), ``eco_revisions.rst`` (eco1 and eco2), ``r1_release.rst`` (r1 and r2), ``r3_release.rst`` (r3, r3a and r3b), ``r4_release.rst`` (r3c, r4, r5 and r5b), ``r6_release.rst`` (r5c, r5d, r6, r6r, r7 and trial t8), ``r9_release.rst`` (r6x, r9, r9b and r9c), ``r13_spares.rst`` (r13a, r13, r13r and trial t13), ``r14_eco3.rst`` (trials t14a and t14b, r14, r14r and r14c), ``r15_release.rst`` (r15 and r15s), ``r17_release.rst`` (r16, r16d, r17 and r17r), ``r18_eco.rst`` (r18, r18d and r18r), ``r19_release.rst`` (r19d, r19r and r19), ``r12_release.rst`` (r10 to
r12r). From run c1 on, timing is at both corners with propagated clocks. From
run p1 to run r15s the RTL is that of commit 137ab82, from run r16 on that
of commit c82e970, and the commit column gives the flow scripts that made the
run.
