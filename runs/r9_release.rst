Runs r6x, r9 and r9b: release 1.1 from a clean checkout
=======================================================

Runs of the ninth working session, all on this build machine (15 cores,
47 GB), the flow at 8 threads. Sign-off's command is ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r6x    7144548    ``signoff run --only exceptions,            both checks passed in all three revisions;
                  constrained --record`` on run r6's build    record renewed for their figures
                  under the new reset bound, each revision
r9     7144548    ``SIGNOFF_ARGS=--release make signoff``,    see below
                  clean clone, empty build folder, empty
                  HOME, cores 0 to 7
r9b    7144548    the same make as r9, its own clean clone    see below
                  and empty build folder, cores 8 to 14,
                  started beside r9
r9c    a82fdfb    ``SIGNOFF_ARGS=--release make signoff`` on  see below
                  run r9b's build after ``make eco1 eco2``
                  with the new ECO antenna repair
=====  =========  ==========================================  ===============================================

The excepted-endpoint count (design review row S7)
--------------------------------------------------

Sign-off's ``record`` compares the count of endpoints that the exceptions
cover with no tolerance, and that count had moved between rebuilds (1,494 in
run r5c, 1,508 in run r6). A diff of sign-off's endpoint lists of runs r5c and
r6 (``sta.tsv`` of each mode at the typical corner) gave the cause: in scan
capture, where ``test_mode`` routes the reset ports past the synchronizers,
every antenna diode pin on a reset net was an endpoint of the reset bound
``set_max_delay -from [get_ports {rst_core_n presetn}]``, since a bound with no
``-to`` ends at every pin that its paths reach and that has no fanout. Run r6
had 56 such diode pins (52 on ``presetn``'s nets, 4 on ``rst_core_n``'s), and
which nets get diodes follows the antenna repair.

Commit 7144548 ends the bound, and its hold cut, at the registers and the clock
gates (``constraints/crossings.sdc``). A first version that ended it at the
registers alone dropped the bound at ``u_regfile/u_access_gate/u_cell/GATE``
in scan capture (the clock gate's enable, a real check), so the clock gates
joined the list. With the final version, the endpoints that left the bound,
compared with the old constraints on run r6's base at the typical corner in
all three modes, are the diode pins and four reset-bypass mux inputs
(``u_core_reset_sync/_1_/A1`` and three like it) that func's case analysis
leaves without a check. ``signoff run --only exceptions,constrained`` passed
both checks on the builds of runs r5c and r6 and read 1,388 excepted endpoints
and 35,924 timed endpoints on each.

Run r6x renewed the record for those two checks on run r6's build (base and
ECO 1: 1,388 excepted and 35,924 timed endpoints; ECO 2: 1,452 and 35,986),
one revision at a time in separate clones, the rows merged into
``runs/signoff.csv``. The record's other figures stay those of run r6r.

Run r9: the clean release run
-----------------------------

A clean clone of commit 7144548 (the commit that holds the renewed record),
an empty build folder and an empty HOME, ``SIGNOFF_ARGS=--release make
signoff`` pinned to cores 0 to 7, started at 04:27. The base reached its GDS
at 06:17 (1 h 50 min), ECO 1's at 06:27 and ECO 2's at 06:44.

=====================  ======  ==========================================================
Stage                  s       Result
=====================  ======  ==========================================================
synthesis              113     44,848 cells
global placement       573
detailed placement     23
clock tree             182     12 leaves split; clock slew check 0.126 ns typical (135 ps)
                               setup +0.073 ns, hold +0.048 ns after the stage's repair
global route           140     overflow 0; setup +0.018 ns, hold +0.031 ns after repair
detailed route         1,633   0 violations, 2,509,925 um
antenna                1,520   five rounds: 2,003, 493, 77, 20 and 0 diodes; 0 nets over
closure                2,256   two passes (1,424 and 743 s), stage check passed
ECO 1 layout           470     103 cells added, 0 moved
ECO 2 layout           888     55 cells placed (14 repeaters outside the boxes) and 24
                               diodes, 79 counted against 250
=====================  ======  ==========================================================

The closure's stage check on the second pass (flow's extraction):

==========  ================  ==================  ==================
Corner      Figure            Result              Stage limit
==========  ================  ==================  ==================
slow        setup slack       +0.074 ns           +0.02 ns
slow        hold slack        +0.398 ns           +0.05 ns
fast        setup slack       +4.372 ns           +0.02 ns
fast        hold slack        +0.098 ns           +0.05 ns
both        max slew          0 pins              1.35 ns
both        max capacitance   0 pins              90% of the limit
slow        antenna           0 nets              the rule
typical     clock slew        0.133 ns            0.150 ns
==========  ================  ==================  ==================

All 44 own steps passed on the three revisions (scan shift and four-state
simulations of each routed netlist with their self-tests, outline, corridor,
port-register skew, SRAM read capture and their self-tests, worst paths,
closure and clock slew check self-tests, leg slack, clock report, hand-off
views of each revision). The commands, one after another at 4 cores:

========================  ==================  ==================  ==================
Figure                    base                ECO 1               ECO 2
========================  ==================  ==================  ==================
verdict                   PASS                FAIL (antenna)      not ended (below)
checks passed             29                  29                  −
time (s)                  1,244               1,169               −
setup slack (ns)          +0.072              +0.072              −
hold slack (ns)           +0.099              +0.100              −
clock slew (ps, tt)       126.3               126.3               −
port skew (ns)            0.210               0.210               −
cell area (um2)           474,000             474,717             −
power (mW)                118.70              118.74              −
wire length (um)          2,514,905           2,519,658           −
excepted endpoints        1,388               1,388               −
eco_cells                 −                   103                 −
========================  ==================  ==================  ==================

The base passed every check under the release bars, ``record`` among them
(16 of 16 items against the renewed record). ECO 1 failed ``antenna`` on one
net: ``clock_gate_feed_10_net`` on met3 at ``u_rotator/u_gate2/u_cell/CLK``,
ratio 1,937.28 against 400. That clock net has no pin that ECO 1 changes; its
incremental route moved the net's wires. The layout's own antenna check had
found it (``ANT-0002 Found 1 net violations``) and passed, because the script
compared the report only with the changed nets, and its repair rounds marked
every other net special. Commit a82fdfb moves the ECO antenna repair into
``flow/eco_antenna.tcl``: each round takes the changed nets and every net
that ``check_antennas`` names, at 85% of the rule, and the layout fails when a
net is still over the rule. Run on r9's ECO 1 database, its final check names
``clock_gate_feed_10_net`` and fails (probe). ECO 2's command had passed
``lvs`` when run r9 was stopped: the stop of run r9b (below) ended its process
group, which r9 shared, since both were started from one shell command. Its
verdict was not reached.

Run r9b: the second clean build
-------------------------------

Run r9b ran the same make in its own clone and build folder on cores 8 to 14,
beside r9. Global placement was the same database byte for byte. Every stage
log equals r9's (times aside), and the detailed-placement and final DEFs equal
r9's except for the order of the members of the three corridor groups: the
routed bases of r9 and r9b are the same. ECO 1's DEF equals r9's the same way.
Its base command passed under the release bars (29 checks), and its ECO 1
command failed ``antenna`` on the same net at the same ratio. It was stopped
during its ECO 2 command, once the ECO fix was written, to free its build for
run r9c.

The group order comes from ``flow/detail_place.tcl``, which adds each fence
group's cells in the order of ``lsort -unique`` on the cells' object handles,
whose text holds their memory addresses. It did not change the layout here;
whether it caused the detailed-placement difference of run r7 was not tested.

Run r9c: ECO layouts with the new antenna repair
------------------------------------------------

Run r9b's clone was moved to a82fdfb, ``make eco1 eco2`` laid out both
revisions again on r9b's base (the base's stage inputs are unchanged, so no
base stage ran), and then ``SIGNOFF_ARGS=--release make signoff`` ran on that
build, cores 0 to 14; its make rebuilt nothing. ECO 1: one round added one
diode, on ``clock_gate_feed_10_net``, and the second round found no net over
the rule; 104 cells added. ``signoff run --only antenna,frozen`` on it passed
both (``frozen``: clock tree 0 changes, so the diode on the clock net is not a
tree change). ECO 2: 55 cells placed as in r9, then 31 diodes for 11 nets over
the rule (the new repeaters' nets, ``apb_core_rst_n`` and others) and one for
``hs_addr[7]``, which the route of the first round had moved; 87 cells counted
against 250.

``SIGNOFF_ARGS=--release make signoff`` on that build took 60 min; all 44 own
steps passed, and the three commands (one after another at 4 cores: 1,060,
1,236 and 1,316 s) gave SIGNOFF PASS for all three revisions, ``record``
passing in each (verdict lines ``r9c_signoff.txt``):

========================  ==================  ==================  ==================
Figure                    base                ECO 1               ECO 2
========================  ==================  ==================  ==================
verdict                   PASS                PASS                PASS
checks passed             29                  30                  30
setup slack (ns)          +0.072              +0.072              +0.049
hold slack (ns)           +0.099              +0.099              +0.099
clock slew (ps, tt)       126.3               126.3               126.3
port skew (ns)            0.210               0.208               0.208
cell area (um2)           474,000             474,719             475,416
power (mW)                118.70              118.74              118.78
wire length (um)          2,514,905           2,519,688           2,533,454
excepted endpoints        1,388               1,388               1,452
eco_cells                 −                   103                 55
placed cells              49,784              49,888              49,975
IR drop                   0.04%               0.04%               0.04%
========================  ==================  ==================  ==================

The base figures equal run r9's. ECO 2's worst setup path is
``u_fft/u_butterfly5/delayed_im[2]`` to ``u_fft/out_q[1]`` at the slow corner
(run r6r: +0.023 ns on the same path). Own steps on the revisions: SRAM
read-capture least slack 0.004 ns (``u_hist0`` port 1, fast; run r9's base the
same), port registers 3.125 to 3.482 ns slow, corridor 292 free tracks and
99.8% of the bus on met3 on each revision, scan chains 776 x 7 and 75 on the
base and 776, 784, 777, 776, 776, 776, 776 and 75 on ECO 2.

What this does not show
-----------------------

- No single run has built all three revisions from an empty build folder at
  a82fdfb and signed them off. The base of r9c comes from a clean build of
  7144548 (r9b), whose base stages equal a82fdfb's (a82fdfb changes only the
  ECO scripts and their stamps); the ECO layouts ran on that build.
- The record (``runs/signoff.csv``) holds run r6r's figures and run r6x's
  exception counts, not run r9's; runs r9 and r9c passed ``record`` within its
  bounds against it.
- The fast-corner SRAM read-capture lead has 0.004 ns of slack.
