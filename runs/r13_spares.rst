Runs r13a to r13r and trial t13: the spare-cell fabric and ECO 3
==================================================================

These runs ran in the thirteenth working session on the build machine of run
r12 (15 cores, 47 GB, Debian 13.6), in the working tree of the session, at 8
threads for the flow and 4 for the ECO layouts. Sign-off's command is
``signoff`` 1.6d. None of them is a clean release run.

=====  ===========  ==========================================  ===============================================
Run    Commit       What ran                                    Result
=====  ===========  ==========================================  ===============================================
r13a   be3ca79 (1)  the flow from global placement on run       judged at placement, clock tree and global
                    r12's placed database, with the spare       route, then stopped for the rich clusters
                    stage and the tie clean-ups
r13    4f9654c (1)  the same with rich clusters at the ECO      base to GDS with every stage check passing;
                    boxes, then ``make eco1 eco2 eco3``         ECO 1 and ECO 2 laid out; ECO 3's route did
                                                                not converge in three attempts
r13r   4f9654c (1)  ``signoff run signoff/NAME.toml --record``  SIGNOFF PASS for the base (29 checks), ECO 1
                    on run r13's build, one revision after      (30) and ECO 2 (30), ``record`` not
                    another, 4 jobs, cores 8 to 14              applicable; record written
t13    4f9654c (1)  ECO 3's layout script on run r12's ECO 2    routed in its third round with three
                    database with 23 spare cells placed and     neighbours taken up; slack of the scaling
                    routed there by a probe                     step measured
=====  ===========  ==========================================  ===============================================

(1) The commit that holds the scripts as they ran; the spare stage and the
base flow are those of be3ca79 in every run, which 4f9654c leaves unchanged.

Run r13a: the fabric at placement, clock tree and global route
----------------------------------------------------------------

The first fabric had 57 clusters and 1,009 cells. Detailed placement kept
every spare: it removed the same 129 buffers on constants and inserted the
same 47 and 330 tie cells as run r12, so the shared ties were not split. The
scan chains held 792 flops each on clk_core and 77 on pclk. The tree's clock
slew at the typical corner on placement parasitics was 0.126 ns against the
stage's 0.135 ns, and the global route had no overflow (19.25% of the
resources against r12's 19.11%), with +0.047 ns after its repair against
r12's +0.016 ns. The run was stopped after global route, since the rich
clusters were then moved to the ECO boxes.

Run r13: base, ECO 1 and ECO 2
------------------------------

The fabric has 59 clusters (2 rich, 14 small) and 1,047 cells, 2.1% of the
51,019 placed cells, with 116 flops on clk_core and 2 on pclk. The clk_core
chains hold 792 to 793 flops (0.13% apart), chain 7 holds 77. The spare check
passed on the placed and final base and on ECO 1 and ECO 2:

::

  check_spares: database: clk_core: 5451 registers, 116 unused spare flops, worst distance 200.2 um
  check_spares: database: pclk: 75 registers, 2 unused spare flops, worst distance 194.6 um
  check_spares: PASS

The closure's stage check held its margins on the flow's extraction, with
the spares in place:

==============  ==============  ==============
Figure          run r12         run r13
==============  ==============  ==============
slow setup      +0.186 ns       +0.251 ns
slow hold       +0.419 ns       +0.394 ns
fast hold       +0.091 ns       +0.100 ns
clock slew      0.137 ns        0.130 ns
detailed route  2,509,919 um    2,529,109 um
==============  ==============  ==============

ECO 1 added 105 cells (104 as sign-off counts them), none moved. Its new
sizing step grew the select of ``u_scale_q`` and the buffer behind it. Taking
met4's capacity out of its changed nets' guides did not keep them off met4: 21
of its 148 changed nets have met4 wire, none of them a net that ECO 3
rewires. ECO 2 added 77 cells (55 as sign-off counts them), none moved.

Run r13r: sign-off of the base, ECO 1 and ECO 2
-----------------------------------------------

==============================  ==============  ==============  ==============
Figure                          base            ECO 1           ECO 2
==============================  ==============  ==============  ==============
verdict                         PASS, 29        PASS, 30        PASS, 30
setup slack                     +0.253 ns       +0.251 ns       +0.253 ns
hold slack                      +0.100 ns       +0.101 ns       +0.102 ns
placed cells                    51,019          51,124          51,201
power (typical, estimate)       119.76 mW       119.80 mW       119.83 mW
ECO cells (sign-off)            −               104             55
==============================  ==============  ==============  ==============

``runs/signoff.csv`` holds these figures now. Release 1.1's record stays in
its commit.

Trial t13 and run r13: ECO 3's layout
-------------------------------------

The trial placed a flop, inverters, a mux2, a nor2, and2, a21o, o21ai, buf_8
and diodes in three probe clusters on run r12's ECO 2 database and routed
them there. The layout script found every anchor, took 14 spares and routed
30 changed nets with every other wire held. Its first round left three
violations with FFT nets beside the scaling steps; with those three nets
taken up, the third round routed clean, the spliced database had no net over
the antenna rule, and every changed net reached its pins (4,899 um of new
wire). In run r12 ECO 1 had put two of the select's nets on met4, so the
trial ran with the held-layer check off. On the trial's extraction the
scaling step of ``u_scale_q`` read −0.204 ns at the slow corner against
+0.085 ns before the change:

::

  0.638 -> 0.741  u_fft/_167_/X (mux2_2)            last_im[21], now with the wire to the cluster
  0.420 -> 0.559  spare_c91_a21o_0/X (a21o_2)       in place of ECO 1's and2_0
  0.762 -> 0.758  u_fft/u_scale_q/eco1_cell_19/Y (mux2i_2)

A sizing step of ECO 1's own cells (setup margin 1 ns on placement
parasitics, sizing only) then took ``u_scale_q`` from +0.399 to +0.859 ns on
run r12's ECO 1 database (probe), and ECO 1 of run r13 runs it.

On run r13's ECO 2 database the script took its spares (flop, inverter, mux2,
nor2 and a21o from cluster c17; buf_8 repeaters from c30, c42 and c49 over
1,633 um; the scaling gates from c44, c45 and c49) and cleared both selects
through A0 and A1. No net that it rewires had wire on a held layer. The
held-wire route of its 34 changed nets then did not converge:

=======  ===========================================  ===========================================
Attempt  Method                                       Result
=======  ===========================================  ===========================================
1        every other wire held; the nets that the     round 1: 2 violations (tie nets of c30 and
         violation report names routed again          c45 against FFT nets on met1); round 2
                                                      with those two: 9 to 10 through 60
                                                      iterations, stopped
2        as 1, with every held net within 3 um of a   round 1: 2 violations, 32 nets taken up;
         violation routed again, 30 iterations        round 2: 10 violations, 77 more; stopped
3        every met1-to-met3 net with wire within      round 1: 1,732 nets released, 107
         15 um of a changed pin's cell routed again   violations after 30 iterations; stopped
=======  ===========================================  ===========================================

The violations lie among the nets that the router took up, on met1, in the
dense multiplier and FFT output area, where every wire beyond them is held.
ECO 3 is therefore not laid out, and its sign-off, own steps, path and layer
reports did not run. The ECO 3 layout script stays at attempt 1. What was not
tried: routing the changed nets incrementally on the whole database and then
comparing met4, met5, via3 and via4 with ECO 2's, and keeping the tie nets'
wire while cutting only the branches to the taken spares.
