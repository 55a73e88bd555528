Runs r15 and r15s: release 1.2 in one clean run
===============================================

Runs r15 and r15s ran in the fifteenth working session on the build machine of run
r12 (15 cores, 47 GB, Debian 13.6). The flow runs at 8 threads and the ECO
layouts at 4. Sign-off's command is ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r15    cd70e8d    ``SIGNOFF_ARGS=--release make signoff``,    SIGNOFF PASS for the base, ECO 1, ECO 2 and
                  clean clone, empty build folder, empty      ECO 3; 75 of 76 steps: the closure check's
                  HOME, no ``build`` link                     self-test failed
r15s   573bebc    r15's clone pulled to 573bebc, then         closure again, the same database byte for
                  ``make closure-check-self-test gds``        byte; self-test passed
=====  =========  ==========================================  ===============================================

The clone was made from the working repository at commit cd70e8d into a
new folder; its ``build`` folder did not exist before the make. The make ran
under ``env -i`` with PATH, an empty HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE
only, and started at 08:07:24.

The build
---------

=====================  ======  ==========================================================
Stage                  s       Result
=====================  ======  ==========================================================
synthesis              129     44,848 cells
global placement       790
spares                 68      59 clusters, 1,047 spare cells
detailed placement     31
clock tree             154     15 leaves split; clock slew check 0.126 ns typical (135 ps)
global route           137     overflow 0 (19.27% of the resources)
detailed route         1,745   0 violations, 2,529,109 um
antenna                1,766   five rounds: 2,116, 517, 127, 30 and 18 diodes; 0 nets
                               over the rule
closure                1,749   two passes (951 and 676 s; 570 and 53 nets routed again),
                               SRAM clock delays in the first, stage check passed
final and GDS          27
ECO 1 layout           1,117   106 cells added (two of them diodes), 0 moved; 106 counted
                               against 250
ECO 2 layout           1,575   55 cells placed (14 repeaters outside the boxes, at most
                               703.1 um from the nearest) and 48 diodes in two rounds for
                               12 and 2 nets; 103 counted against 250
ECO 3 layout           622     21 spares taken, 44 nets rewired and routed in one round,
                               0 cells added, moved or removed; 0 nets over the antenna
                               rule, 0 nets changed on a held layer
=====================  ======  ==========================================================

The base reached its GDS at 09:58, 1 h 51 min after the start, ECO 1's and
ECO 2's syntheses and layouts took 50 min, and ECO 3's synthesis and layout
13 min, after which the four sign-off commands began, one after another at
4 cores, with the own steps beside them.

Every database of the build equals the one of run r14's development build
byte for byte (``md5sum`` of ``6_final.odb`` of the base, ECO 1, ECO 2 and ECO
3, and of the base's ``6_final.def``), as run r14c had found for the base.

The closure's stage check on its second pass (flow's extraction):

==========  ================  ==================  ==================
Corner      Figure            Result              Stage limit
==========  ================  ==================  ==================
slow        setup slack       +0.251 ns           +0.02 ns
slow        hold slack        +0.392 ns           +0.05 ns
fast        setup slack       +4.359 ns           +0.02 ns
fast        hold slack        +0.100 ns           +0.05 ns
both        max slew          0 pins              1.35 ns
both        max capacitance   0 pins              90% of the limit
slow        antenna           0 nets              the rule
typical     clock slew        0.130 ns            0.150 ns
==========  ================  ==================  ==================

The clock slew check's worst pin is
``u_fft/u_stage0/u_butterfly/line_im[45]$_DFF_P_/CLK`` of 5,643 clock pins.
Before the first closure pass the lead check found one SRAM port short of
0.10 ns at the slow corner and four at the fast corner, and the pass put the
same ten clkbuf_2 delays in front of six ports as in run r14; after it every
port led by 0.105 ns or more.

The sign-off commands and the own steps
---------------------------------------

The four commands, one after another at 4 cores (1,291, 1,597, 1,505 and
1,546 s), gave SIGNOFF PASS for all four revisions under the release bars,
``record`` passing in each against the record of run r14r (verdict lines
``r15_signoff.txt``). ``lock`` is not applicable in a clone that has no
locked copy beside it. The make ended at 12:41:40, after 4 h 34 min, with 75
of 76 steps passed:

==============================  ==============  ==============  ==============  ==============
Figure                          base            ECO 1           ECO 2           ECO 3
==============================  ==============  ==============  ==============  ==============
verdict                         PASS, 29        PASS, 30        PASS, 30        PASS, 30
setup slack (ns)                +0.253          +0.253          +0.253          +0.253
hold slack (ns)                 +0.099          +0.099          +0.101          +0.101
clock slew (ps, tt)             125.9           126.0           124.5           124.5
port skew (ns)                  0.368           0.367           0.366           0.366
cell area (um2)                 485,630         486,361         487,098         487,098
power (mW)                      119.79          119.83          119.86          119.87
wire length (um)                2,534,438       2,539,445       2,553,470       2,557,390
excepted endpoints              1,388           1,388           1,452           1,462
eco_cells                       −               104             55              0
placed cells                    51,041          51,147          51,250          51,250
IR drop                         0.039%          0.039%          0.039%          0.039%
==============================  ==============  ==============  ==============  ==============

The worst setup path is the same in every revision,
``u_fft/u_stage2/g_multiply.u_mult/cos_negative[0]`` to
``re_fraction_carry_reg`` in the same multiplier, at the slow corner. The
worst hold is at the fast corner: ``u_sample_writer/hist_addr[5]`` to
``u_hist2`` in the base, ECO 1 and ECO 3, and a scan input of
``u_rotator/delay4_q[1]`` in ECO 2. ECO 3's ``frozen`` passes with
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
``base_layers`` kept against ECO 2's final database and 0 changes on met4,
met5, via3 and via4; its ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs`` and
``antenna`` pass.

71 of the 72 own steps passed, ECO 3's layout among them: the scan shift and
four-state simulations of each revision's netlist and their self-tests, the
outline, corridor, port-skew, SRAM read-capture and spare checks of each
revision and their self-tests, worst paths, the clock slew check's
self-test, leg slack, the clock report, the hand-off views of each revision,
and ECO 3's paths, layer comparison and its self-test, scaling evaluation and
its self-test, and anchor self-test. Their figures:

- SRAM read capture: least lead 0.105 ns (slack +0.055 ns) at ``u_coef0``
  port 1 at the fast corner in the base, ECO 1 and ECO 2, 0.107 ns in ECO 3.
- clk_core port registers at the slow corner: 3.202 to 3.777 ns in the base
  and ECO 1, 3.206 to 3.781 ns in ECO 2, 3.195 to 3.763 ns in ECO 3; the
  latest is the scan-chain head ``u_fft/u_stage0/u_butterfly/line_re[44]``
  (design review row T11).
- Scan chains: 793, 792, 793, 792, 793, 792, 793 and 77 flops in the base
  and ECO 1, 793, 800, 794, 792, 793, 792, 793 and 77 in ECO 2 and ECO 3;
  each shifts bit for bit.
- Corridor: at least 292 free met3 tracks at every cut line and 99.8% of the
  bus's horizontal wire on met3 in each revision.
- Spares: 1,047 of 1,047 found in each revision, 0 used in the base, ECO 1
  and ECO 2 and 21 in ECO 3; every clk_core register within 200.2 um of an
  unused spare flop and every pclk register within 194.6 um.
- ECO 3's new paths (``make eco3-paths``, flow's extraction): setup +0.703
  and +0.341 ns through ``u_scale_i`` and ``u_scale_q`` at the slow corner,
  hold +0.409 ns at the FFT output registers and +0.401 ns at
  ``reg_rdata[8]`` at the fast corner, as in run r14.

The one that failed is ``make closure-check-self-test``. It takes every
diode off its net in memory so that the antenna figure must fail, reached
the do-not-touch spare diode ``spare_c52_diode_0``, which the database will
not disconnect (ODB-0370), and stopped before its antenna figure; with four
of five figures failed the self-test fails (design review row T10). No
earlier run had run this self-test on a base with spares. The check itself,
which the closure ran at both corners, passed.

After the make, ``make check-spares-ci`` on run r15's placed base passed
with both ECO boxes within 100 um of a rich cluster (66.8 and 67.3 um) and
its self-test's faults failing, and the pictures ``r15_units.png``,
``r15_congestion.png`` and ``r15_spares.png`` were drawn from the build
(``make unit-image congestion-image spare-image``).

A probe on ECO 3's final database ran OpenROAD's ``check_antennas -verbose``
on each of the 44 rewired nets and divided each layer's ratio by its
required ratio: the worst of the 42 nets that still connect pins reaches 38%
of the rule (``u_regfile/eco2_net_29``, met2 side area, 152.7 of 400); the
other two, ``eco1_net_38`` of each step, lost their pins to the change.

Run r15s: the closure check's self-test at commit 573bebc
---------------------------------------------------------

Commit 573bebc makes the self-test leave the do-not-touch diodes on their
nets; the spare diodes sit on their cluster's tie net and protect no gate.
After run r15's make had ended, its clone was pulled to 573bebc and ran
``make closure-check-self-test gds`` (started 12:41:45, ended 13:11:02).
Since the check is an input of the closure stage, the closure ran again
from the antenna stage's database: two passes of 899 and 595 s, the same
stage check figures (slow setup +0.251 ns, slow hold +0.392 ns, fast hold
+0.100 ns), and ``5_4_closure.odb`` and ``6_final.odb`` equal to run r15's
byte for byte (``md5sum`` before and after), so the final database and the
GDS were not made again. The self-test then took 2,638 diodes off their
nets, left the 118 spare diodes, and saw all five figures fail, as it must:

::

  closure_check: self-test, 2638 diodes taken off their nets, 118 do-not-touch diodes left
  closure_check: slow   antenna              158 nets  (over the ratio)  FAIL
  closure_check: FAILED at the slow corner: setup slack, hold slack, max slew, max capacitance, antenna
  closure-check-self-test: passed, the check failed on every figure

The same closure ran again at 573bebc in the working build folder, whose
databases equal run r15's, with the same result. Run r15s is not a clean
release run: release 1.2's ending, one clean run in which every own step
passes, waits for a clean release run of commit 573bebc or later.
