Run r3: release 1.1 attempt from an empty build folder
======================================================

Run r3 is ``SIGNOFF_ARGS="--release --record" make signoff`` in a clean clone of
commit 6c95ea3 with an empty build folder, flow at 8 threads. It carries every
release 1.1 change of the flow: the clock gates off the tree's depth, the port
registers aligned, the SRAM clock buffers beside their pins, the soft-decision
leg in repeater columns under met1 obstructions, the ECO boxes clear of the
SRAMs, antenna repair with a margin and the closure's stage checks. It reached
the antenna stage and was stopped there after more than two hours, because the
stage's first incremental detailed route did not converge. Its cause was found
and fixed in commit 622e9a0, and runs r3a and r3b then passed the antenna stage and the
closure on r3's build (below). No revision was signed off, and the final
stage, the ECO layouts,
the sign-off commands and the own steps did not run. Between 6c95ea3 and
622e9a0 only documents, records and the picture targets changed.

Build
-----

========================  ==========  ==============================================
Stage                     Time (s)    Result
========================  ==========  ==============================================
synthesis                 125         as release 1.0 (RTL unchanged)
global placement          657         ECO boxes clear of every macro, see below
stitch, detailed place    1, 27       516 buf_8 leg repeaters in 4 columns
clock tree                139         free registers 3.49 ns mean at the slow corner
global route              121         overflow 0, 3,257,303 um
detailed route            1,859       0 violations, 2,509,295 um
antenna                   stopped     round 1 added 1,997 diodes, then its route
                                      stalled at 20 to 32 met1 shorts
========================  ==========  ==============================================

Soft-decision bus
-----------------

The corridor check on the detailed route (``5_2_route.odb``) passes. 99.8% of
the bus's horizontal wire between the cut lines lies on met3, against 7.2% in
release 1.0:

===============================  ===================  ===================
Figure                           Release 1.0 (r1)     Run r3, routed
===============================  ===================  ===================
Bus wire on met1                 338,322 um           638 um
Bus wire on met2                 20 um                113 um
Bus wire on met3                 26,364 um            340,196 um
Bus nets on met3 at the worst    0 of 129             119 (the rest end
cut line                                              before it)
met3 tracks free, worst cut      263                  291
line
Repeater columns                 none (placer)        x 159.2, 1099.9,
                                                      2040.7, 2981.4 um
===============================  ===================  ===================

The spacing was set by the met3 antenna rule, not by delay: the query gave a
delay optimum of about 3,700 um for buf_8 on met3, and the diffusion-dependent
side-area limit with a 10% margin allows 1,171 um into a buf_8 input and 296
um into the stage 2 loads. The leg's slack on the release base was not
measured, because the run did not reach its extraction. In a trial on run r1's
placement (flow at 4 threads, own extraction of the detailed route) the leg had
+7.884 ns of setup and +1.500 ns of hold at the slow corner, and +11.194 and
+0.481 ns at the fast corner.

The pictures of this record are drawn from run r3's detailed route, before any
diode: ``r3_units.png`` (cells by unit, with the ECO boxes, which appear twice
and are numbered 3 and 4 because the DEF still holds them as blockages),
``r3_congestion.png`` (the global route's usage, no gcell over capacity). The
corridor pictures (``r3_corridor.png``, ``r3_corridor_zoom.png``, met1 red,
met2 green, met3 blue, met4 yellow) show the routed corridor of run r3; the
release 1.0 base is in ``r1_corridor.png`` and ``r1_corridor_zoom.png``.

Clock tree
----------

Read with ``flow/clock_report.tcl`` on the clock-tree database with placement
parasitics (not on an extraction, which the run did not reach):

.. code-block:: text

   clock    sinks  count     min    mean     max  spread  levels     (ss_100C_1v60)
   clk_core free    4164   2.592   3.488   4.302   1.710  6 to 9
   clk_core gated   1268   3.383   3.542   3.755   0.372  7 to 9
   clk_core sram      36   3.850   4.225   4.769   0.920  8 to 9
   pclk     free      75   1.018   1.036   1.054   0.036  3 to 3
   clock_report: clk_core tree cells 509: 478 clkbuf_16, 12 clkbuf_2, 19 sdlclkp_1

.. code-block:: text

   clock    sinks  count     min    mean     max  spread  levels     (ff_n40C_1v95)
   clk_core free    4164   1.051   1.422   1.775   0.723  6 to 9
   clk_core gated   1268   1.345   1.418   1.489   0.144  7 to 9
   clk_core sram      36   1.546   1.710   1.928   0.382  8 to 9
   pclk     free      75   0.406   0.414   0.424   0.018  3 to 3

The insertion delay at the slow corner is 3.49 ns on average over the free
registers, against 5.52 ns for run r1's tree at the same stage, in six to nine
buffer levels against 15 to 16. The free registers still spread over 1.71 ns
(r1: 1.41 ns), which the gates no longer cause; the port registers are aligned
separately. The SRAM clock pins arrive 0.4 to 1.3 ns after the free registers'
mean by design, behind their readers.

The clock power (``report_power``, default activity) is 10.0 mW at the slow
corner and 15.0 mW at the fast corner, against 13.5 and 20.0 mW for run r1's
tree at the same stage. The port-register alignment moved the 335 clk_core port
registers to within 0.22 ns of the register mean at the slow corner (six
clkbuf_2 delay buffers). After timing repair at the clock-tree stage the
worst slack was +0.372 ns setup and +0.051 ns hold on placement estimates; after
global route and its repair, +0.031 ns and +0.041 ns.

ECO boxes
---------

========================  ==========================================  ================
Box                       Position (um), size                         Filled
========================  ==========================================  ================
FFT output (ECO 1)        2565.42 938.40 to 2651.44 1025.44,          61.5%, 49.9%
                          86.0 x 87.0, 1.3 um from its 32 registers   after 57 cells
                                                                      moved out
STATUS (ECO 2)            1380.92 1476.96 to 1443.02 1542.24,         16.5%
                          62.1 x 65.3, 16.7 um from its 12 registers
========================  ==========================================  ================

Neither box overlaps a macro, its halo, a blockage or a region. ECO cell
placement on the new base was not run.

Why the antenna stage stalled
-----------------------------

The first diode round put 1,997 diodes on the detailed route (run r1: 5,893 in
one round at no margin). Its incremental route took 29 nets off first for the
tile-border pins, fell from 3,360 violations to 20 by the sixth iteration and
then stayed between 20 and 32 met1 shorts through 56 iterations of about six
minutes each, when the run was stopped.

A probe repeated that diode round on the same database (``repair_antennas
-iterations 1 -ratio_margin 15``, 6 threads) and counted where the diodes went:
20 of the 1,997 lie under the met1 obstructions of the corridor's middle region,
in its lowest rows (y 650.08 to 663.68 um), on nets of the FFT, the register
file and the rotator just south of the corridor, for example:

.. code-block:: text

   diode_probe: ANTENNA_404 at 1654.62 650.08 on u_fft/u_stage0/u_butterfly/net6657
   diode_probe: ANTENNA_763 at 1466.94 650.08 on u_regfile/net5904
   diode_probe: ANTENNA_822 at 2760.92 650.08 on u_rotator/cosine_value\[4\]
   diode_probe: 1997 new cells, 20 under a met1 obstruction

The diode's pin can only be reached through met1 there, so each such diode
leaves a met1 short with the obstruction that no iteration can remove. The
count matches the 20 violations at which the route stalled. The middle region
is an exclusive fence for the leg's repeaters, but the antenna repair places its
diodes without regard to it. The fix for the next run is to keep the diodes out
of the obstructed area. The same stall was seen in the corridor trial on run
r1's placement (12 violations), where it was not traced. The probe, repeated
with a hard placement blockage over each met1 obstruction, placed the same
1,997 diodes and none of them under an obstruction. Commit 622e9a0 holds such
blockages around every diode round of the flow and the ECO scripts, and takes
them off afterwards so that the filler still covers the rows.

Run r3a: the antenna stage again
--------------------------------

Run r3a is ``make build/flow/5_3_antenna.odb`` in run r3's clone, updated to
commit 622e9a0, on r3's build folder. Only the antenna stage's inputs had
changed, so only it ran. It passed in 1,241 s:

=====================  ========  ====================================
Step                   Diodes    Incremental route
=====================  ========  ====================================
round 1 at 85%         1,997     3,293 violations to 0 in 9 iterations
round 2                370       1,895 to 0 in 4 iterations
round 3                87        577 to 0 in 4 iterations
jumper round           none      80 to 0 in 4 iterations
gates upsized          8 cells   325 to 0 in 4 iterations
=====================  ========  ====================================

Five nets were still over the rule after the diode rounds, and the jumper round
repaired none of them. Eight gates on them were upsized (four sram_input_buffer
and one placement buffer from buf_2 to buf_8, an xnor2, a nand2 and an and2 to
drive 4), and one scan flip-flop input (``u_sample_writer/newest[7]`` SCD) has
no stronger size. After the last route no net is over the rule and every net
has its wires. No route stopped on a pin (no DRT-1231), and each route ended at
0 violations, so findings L5 and the antenna half of L1 hold on the release
base. The database holds 2,454 diodes (release 1.0: 6,277 after closure), 88 of
them on the pipe's nets (nets under ``u_sd_pipe`` and the sdi and sdo port nets;
release 1.0: 4,371 on 514). The corridor check on the result passes with 99.8%
of the bus's wire on met3.

Run r3b: the closure
--------------------

Run r3b is ``make build/flow/5_4_closure.odb`` on the same build at commit
dd96d64 (no stage input changed since 622e9a0). The two passes took 796 and
310 s. The first upsized 77 drivers, added 2 slew repeaters, buffered 16 SRAM
outputs against the 80% capacitance target and routed 838 nets again, the
second upsized 2 drivers and routed 10. Both passes' antenna rounds left no net
over the rule, and the route checks found every changed net connected. The
stage check passed on the second pass, so no third pass ran:

.. code-block:: text

   closure_check: slow   setup slack             0.073  (ns, at least 0.02)  pass
   closure_check: slow   hold slack              0.091  (ns, at least 0.05)  pass
   closure_check: slow   max slew               0 pins  (over 1.35 ns)  pass
   closure_check: slow   max capacitance        0 pins  (over 90% of limit)  pass
   closure_check: slow   antenna                0 nets  (over the ratio)  pass
   closure_check: fast   setup slack             4.367  (ns, at least 0.02)  pass
   closure_check: fast   hold slack              0.100  (ns, at least 0.05)  pass
   closure_check: fast   max slew               0 pins  (over 1.35 ns)  pass
   closure_check: fast   max capacitance        0 pins  (over 90% of limit)  pass

The closed base therefore holds the flow's stated margins on its own
extraction. The final database, the GDS, the ECO layouts, the sign-off commands
and the own steps were not run in this session, so none of these figures is a
sign-off figure yet.

What was not run
----------------

The closure stage and its checks, the final database and GDS, both ECO
layouts, the three sign-off commands and every own step of ``make signoff``. So
findings L1 (closure margins), L5 (one route with a count of 0) and the ECO
figures have no result on the release base. The excepted-endpoint count was not
measured on it either; its cause is in the README.
