Runs r16 and r17: release 1.3, the sample writer mended and laid out again
==========================================================================

The sample writer lost a deferred history write when a sample of another
beam followed one edge later (commit c82e970 gives the case and the fix).
The base RTL changed, so the base was laid out again from synthesis with the
flow of the time, and ECO 1, ECO 2 and ECO 3 by their scripts on it. The runs
ran in the sixteenth working session on the build machine of runs r12 and r15
(15 cores, 47 GB, Debian 13.6), the flow at 8 threads and the ECO layouts at
4, with ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r16    c82e970,   ``SIGNOFF_ARGS=--release make signoff``,    stopped in the clock tree stage: clock slew
       be8c4c5    clean clone of c82e970, empty build         0.639 ns at a spare flop on a trunk net
                  folder, empty HOME; pulled to be8c4c5
                  during global placement
r16d   8359f8b    r16's clone pulled to 8359f8b,              clock tree stage passed (0.127 ns); stopped
                  ``make gds`` then the ECOs                  by hand in the closure
r17    8359f8b    ``SIGNOFF_ARGS=--release make signoff``,    RESULT
                  clean clone, empty build folder, empty
                  HOME, no ``build`` link
=====  =========  ==========================================  ===============================================

Run r16
-------

The clone of commit c82e970 started at 19:51:31 under ``env -i`` with PATH,
an empty HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE only. At 20:07, during
global placement, it was pulled to commit be8c4c5, which changes the test
cases, the case generator, the ECO patches' case files and the documents, and
which no stage of the make had read yet. Synthesis took 186 s, global
placement 776 s, and the spare stage placed 1,085 cells in 61 clusters (59
and 1,047 in run r15, on the netlist of the RTL before the change). The clock
tree stage then stopped on its clock slew check:

::

  clock_slew_check: 5647 clock pins, worst 0.639 ns at spare_c46_flop_1/CLK, 1 over 0.135 ns
  cts: FAILED, clock slew over the margin

The tree builder had driven the lone spare flop ``spare_c46_flop_1`` straight
from the trunk buffer ``clkbuf_4_11_0_clk_core_root``, 54 um away. The stage
hangs its far-sink copies, leaf splits and SRAM feed buffers on a leaf's input
net, and on that trunk they brought the load to 23 buffers over 800 x 900 um:
every input on the net was at 0.68 to 0.75 ns at the typical corner with
placement parasitics. Commit 8359f8b moves every register on a net that drives
tree buffers to the nearest leaf buffer of the same tree, right after the tree
is built. On run r16's placed base the stage moved 9 registers (the two spare
flops ``spare_c05_flop_1`` and ``spare_c46_flop_1``, ``u_regfile/cfg_csb[1]``
and ``[3]``, and five datapath flops, 60 to 227 um) and passed in 191 s with
the worst register clock pin at 0.127 ns.

Run r16d continued r16's clone at commit 8359f8b beside run r17, to see the
later stages first. Its clock tree database equals run r17's byte for byte.
Sharing the machine slowed both runs' detailed route and antenna stages (r17:
2,481 and 2,115 s against 1,745 and 1,766 s in run r15), so r16d was stopped
by hand at 22:09 in its second closure pass.

Run r17: the build
------------------

The clone of commit 8359f8b started at 20:22:30 under the same ``env -i``
environment as run r16, on an empty build folder.

=====================  ======  ==========================================================
Stage                  s       Result
=====================  ======  ==========================================================
synthesis              136     44,850 cells
global placement       711
spares                 66      61 clusters, 1,085 spare cells; rich clusters 66.9 and
                               73.1 um from the ECO boxes
detailed placement     26
clock tree             173     9 registers moved off trunk nets, 11 leaves split; clock
                               slew check 0.127 ns typical (limit 0.135 ns)
global route           138     overflow 0 (19.21% of the resources)
detailed route         2,481   0 violations, 2,520,042 um
antenna                2,115   five rounds: 2,053, 423, 77, 21 and 6 diodes; 0 nets over
                               the rule
closure                2,214   two passes (1,309 and 905 s; 583 nets routed again in the
                               first), 6 SRAM clock delays in the first; stage check
                               passed
final and GDS          31
ECO 1 layout           1,513   103 cells and one diode added, 0 moved; 104 counted
                               against 250
ECO 2 layout           1,439   57 cells placed (16 repeaters outside the boxes, at most
                               685.8 um from the nearest) and 16 diodes in one round;
                               73 counted against 250
ECO 3 layout           199     stopped before writing a database (below)
=====================  ======  ==========================================================

Run r16d shared the machine until 22:09, which slowed the detailed route and
antenna stages. The base reached its GDS at 22:41, 2 h 19 min after the
start.

The closure's stage check on its second pass (flow's extraction):

==========  ================  ==================  ==================
Corner      Figure            Result              Stage limit
==========  ================  ==================  ==================
slow        setup slack       +0.540 ns           +0.02 ns
slow        hold slack        +0.430 ns           +0.05 ns
fast        setup slack       +4.886 ns           +0.02 ns
fast        hold slack        +0.099 ns           +0.05 ns
both        max slew          0 pins              1.35 ns
both        max capacitance   0 pins              90% of the limit
slow        antenna           0 nets              the rule
typical     clock slew        0.134 ns            0.150 ns
==========  ================  ==================  ==================

The slow corner's setup slack is 0.29 ns above release 1.2's (+0.251 ns in
run r15). The worst path moved from the FFT's stage 2 multiplier to stage 3's
eighth-turn step.

ECO 3's layout
^^^^^^^^^^^^^^

ECO 3's script found its anchors on ECO 2's database, took eight spares and
then stopped on its check of the nets that it rewires:

::

  eco3: 1879 nets have wire on the held layers
  eco3: trunc runs 1432 um to the FFT output through 2 repeaters
  Error: eco3.tcl, 556 eco3: u_fft/last_re\[19\] has wire on a held layer

The script changes the database in memory only and wrote nothing. A probe of
the nets that the scaling steps read (bits 3, 19, 20 and 21 of
``u_fft/last_re`` and ``u_fft/last_im``) on the base and on ECO 1's final
database found ``u_fft/last_re[19]`` with two met4 segments and
``u_fft/last_re[21]`` with one in ECO 1, where the base routes
``u_fft/last_re[19]`` on met1 alone; ECO 1's incremental route had taken
both nets, which gained ECO 1's scaling cells as loads, onto met4. ECO 3
must leave met4 as ECO 2 left it, so it cannot rewire them (design review
rows R2 and T2). ``make signoff`` went on without ECO 3's sign-off, as it is
built to.

The record: run r17r
--------------------

``record`` compares each run's main figures with ``runs/signoff.csv``, and
a slack may move by 2% of the period (0.267 ns). A run of the base's
``parasitics`` and ``slack`` checks on a copy of run r17's base build failed
``record`` on the setup slack, +0.540 ns against the +0.253 ns recorded by
run r14r, and ECO 2's 57 cells would have missed its recorded 55 by more
than 2% as well. So each revision's figures were recorded again, in a clone of
commit 8359f8b holding copies of run r17's base, ECO 1 and ECO 2 builds,
with ``signoff run signoff/NAME.toml -j 4 --record``, one revision at a time
while run r17 went on:

========  ===========  ============================================  =====================
Revision  Time         Verdict                                       Setup slack, recorded
========  ===========  ============================================  =====================
base      22:51-23:20  SIGNOFF PASS, 28 checks passed                +0.540 ns
ECO 1     23:21-23:52  SIGNOFF PASS, 29 checks passed                +0.530 ns
ECO 2     23:52-00:23  SIGNOFF PASS, 29 checks passed                +0.419 ns
========  ===========  ============================================  =====================

Each revision's rows were committed (6b876e1, 8e9c7fb and 79fdc7d) and
pulled into run r17's clone before run r17's command for that revision
started; the commits change ``runs/signoff.csv`` alone. ECO 3's rows stay
run r14r's. The other figures moved by less than 2%: the base's power from
119.79 to 119.63 mW, its cell area from 485,630 to 486,104 um2, its wire
from 2,534,438 to 2,525,178 um, its hold slack from +0.099 to +0.097 ns.

Run r17: the sign-off commands and the own steps
------------------------------------------------

The three commands, one after another at 4 cores (1,937, 1,621 and
1,765 s; the record runs and CI shared the machine with the first
two), gave SIGNOFF PASS for the base, ECO 1 and ECO 2 under the release bars,
``record`` passing in each against run r17r's record (verdict lines
``r17_signoff.txt``). ``lock`` is not applicable in a clone that has no
locked copy beside it. The make ended at 01:09:29, after 4 h 47 min, with
53 of 54 steps passed:

==============================  ==============  ==============  ==============
Figure                          base            ECO 1           ECO 2
==============================  ==============  ==============  ==============
verdict                         PASS, 29        PASS, 30        PASS, 30
setup slack (ns)                +0.540          +0.530          +0.419
hold slack (ns)                 +0.097          +0.094          +0.094
clock slew (ps, tt)             127.7           128.7           127.7
port skew (ns)                  0.345           0.344           0.344
cell area (um2)                 486,104         486,827         487,499
power (mW)                      119.63          119.67          119.70
wire length (um)                2,525,178       2,530,766       2,544,308
excepted endpoints              1,388           1,388           1,452
eco_cells                       −               103             57
placed cells                    50,875          50,979          51,052
IR drop                         0.039%          0.039%          0.039%
==============================  ==============  ==============  ==============

The worst setup path of the base is ``u_fft/u_stage3`` eighth-turn step
(``operand_re[2]`` to ``out_re[13]``) at the slow corner; in ECO 1 and ECO 2
it is ``u_fft/u_butterfly5/delayed_re[4]`` to ``u_fft/out_i[12]``, through
ECO 1's scaling. The worst hold is at the fast corner, ``u_fir/reading`` to
``u_hist2``'s csb1 in the base and ECO 2, and ``u_fft/out_i[15]`` to
``u_rotator/delay1_i[15]`` in ECO 1. Every figure but the bench's simulation
time equals run r17r's on the copies of the same databases.

The own steps: the scan shift and four-state simulations of each revision's
netlist and their self-tests, the outline, corridor, port-skew, SRAM
read-capture and spare checks of each revision and their self-tests, worst
paths, the closure and clock slew check self-tests, leg slack, the clock
report and the hand-off views of each revision passed. ECO 3's layout step
failed, as above, and ECO 3's own steps did not run. Their figures:

- SRAM read capture: least lead 0.102 ns (slack +0.052 ns) at ``u_hist1``
  port 1 at the fast corner in each revision.
- clk_core port registers at the slow corner: 3.073 to 3.674 ns in the base
  and ECO 1, 3.067 to 3.668 ns in ECO 2; the latest are the valid flops of
  the soft-decision and bin outputs and ``u_reorder_buffer/read1_last`` at
  a scan chain's head (design review row T11). Free registers 2.937 to
  3.720 ns (mean 3.328 ns) slow, 1.114 to 1.399 ns fast, 7 to 8 clock cells.
- Scan chains: 793, 793, 793, 794, 793, 793, 793 and 77 flops in the base and
  ECO 1, 793, 801, 794, 794, 793, 793, 793 and 77 in ECO 2; each shifts bit
  for bit.
- Corridor: at least 292 free met3 tracks at every cut line and 99.8% of the
  bus's horizontal wire on met3 in each revision.
- Spares: 1,085 of 1,085 found in each revision, none used; every clk_core
  register within 218.0 um of an unused spare flop and every pclk register
  within 189.7 um.
- Outline: 45.29%, 45.30% and 45.32% of the core (44.15% at the floorplan).

After the make, the pictures ``r17_units.png``, ``r17_congestion.png`` and
``r17_spares.png`` were drawn from a copy of the build (``make unit-image
congestion-image spare-image``).

CI (``.ci/run``) ran on a clean clone of commit 79fdc7d with an empty HOME
under ``env -i`` beside run r17's ECO 1 command: 9 of 9 steps passed in
1,139 s.

What was not run: ECO 3's layout on release 1.3 and its sign-off, and with
them its own steps.
