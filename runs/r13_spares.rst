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
                    boxes, then ``make eco1 eco2 eco3``;        ECO 1 and ECO 2 laid out; ECO 3 laid out in
                    ECO 3's layout script changed during the    metal only by its fourth route method, and
                    run (2)                                     not equivalent to its RTL
r13r   4f9654c (1)  ``signoff run signoff/NAME.toml --record``  SIGNOFF PASS for the base (29 checks), ECO 1
                    on run r13's build, one revision after      (30) and ECO 2 (30), ``record`` not
                    another, 4 jobs, cores 8 to 14; ECO 3 at    applicable; record written. ECO 3 fails
                    6 jobs                                      ``equiv`` and ``gatesim``
t13    4f9654c (1)  ECO 3's layout script on run r12's ECO 2    routed in its third round with three
                    database with 23 spare cells placed and     neighbours taken up; slack of the scaling
                    routed there by a probe                     step measured
=====  ===========  ==========================================  ===============================================

(1) The commit that holds the scripts as they ran; the spare stage and the
base flow are those of be3ca79 in every run, which 4f9654c leaves unchanged.
(2) ECO 3's layout ran with the script of the commit after 2e69a9e, whose
route is attempt 4 below.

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
through A0 and A1. No net that it rewires had wire on a held layer. The route
of its 34 changed nets was tried four ways:

=======  ===========================================  ===========================================
Attempt  Method                                       Result
=======  ===========================================  ===========================================
1        every other wire held as special wiring in   round 1: 2 violations (tie nets of c30 and
         a session read from DEF; the nets that the   c45 against FFT nets on met1); round 2
         violation report names routed again          with those two: 9 to 10 through 60
                                                      iterations, stopped
2        as 1, with every held net within 3 um of a   round 1: 2 violations, 32 nets taken up;
         violation routed again, 30 iterations        round 2: 10 violations, 77 more; stopped
3        every met1-to-met3 net with wire within      round 1: 1,732 nets released, 107
         15 um of a changed pin's cell routed again   violations after 30 iterations; stopped
4        incremental route on the whole database:     0 violations; 0 nets changed on met4,
         met4 without capacity in the global route,   met5, via3 or via4; one antenna breach
         detailed route on met1 to met3 with the      (``eco3_trunc``) mended by a spare diode
         guides of the changed nets only              in round 2
=======  ===========================================  ===========================================

Two steps of attempt 4 failed first and were changed: with every net's
guides kept, the top layer of met3 stopped the router on another net's met4
guide (``[ERROR DRT-0155] Guide in net net7465 uses layer met4``), and the
retry wrapper, which first takes off nets with a pin on a tile border, moved
``u_fft/u_stage2/g_multiply.u_mult/net6379``'s met4 wire. The first layout of
attempt 4 gated only the net ``round_up`` of each step. Sign-off's ``equiv``
then found 32 registers (``out_i`` and ``out_q``) differing from the
resynthesized RTL and ``gatesim`` failed the ``trunc`` case (``q 312`` for
``311`` on the first bin), because ECO 1's mapping uses bit 3 of the step's
input in three more cells. The script now gates bit 3 at every pin of the
step. The second layout (16 spares taken, 34 nets routed, no cell added, moved or
removed) gives:

- ``frozen`` passes with ``base_layers`` and ``layers``, and ``make
  eco3-layers`` finds met4, met5, via3, via4 and every placement as ECO 2
  left them; li1 to met3 and their vias differ (700 um2 of met3 in 62
  shapes). Its self-test named each held layer and passed a met3 box.
- The scaling steps at the slow corner on the flow's extraction: ``u_scale_i``
  +0.038 ns, ``u_scale_q`` +0.161 ns (setup), against ECO 2's worst of
  +0.253 ns; hold +0.409 ns at the fast corner. The new flop inputs hold
  +0.459 and +0.416 ns at the fast corner, so no buf_4 went in.
- Sign-off's ``slack``, ``corners``, ``electrical``, ``antenna``,
  ``routing``, ``crossings``, ``placement``, ``grid`` and ``bench`` pass. The
  scan shift and four-state simulations, the spare check (16 spares used), the
  port skew, corridor and outline checks pass.
- Sign-off ends ``SIGNOFF FAIL salp_pfb_eco3 (not signed off): 27 passed;
  failed: gatesim, equiv, rtl``. ``drc`` and ``lvs`` pass.
- ``equiv`` fails: the next states of ``out_i`` and ``out_q`` (32 registers)
  differ from the resynthesized RTL. ``gatesim`` fails the ``trunc`` case at
  every seed: ``ERROR bin 169 mismatch ... expected ... q 24874, got ... q
  -7894``, bit 15 of the output set while the select is 1. Forcing both data
  inputs of the saturation mux2i does not give the RTL's output under the
  select on this mapping; where the mapping computes the output bits from bits
  20 and 21 apart from that mux was not found in the session. Gating the step's
  inputs instead (bit 3 low, bits 20 and 21 to bit 19 through spare mux2
  cells) gives the RTL's function whatever the mapping, at the cost of a gate
  in series on the critical bits. It was not tried.
- ``make check-sram-clock`` fails, on the base as well as on ECO 3: the read
  capture lead is short at four ports at the fast corner (``u_coef0`` port 0
  −0.008 ns, ``u_coef1`` port 1 −0.006, ``u_map`` port 1 −0.025, ``u_phase``
  port 1 −0.033 on the base) and at ``u_phase`` port 1 at the slow corner
  (−0.028 ns), against run r12's least slack of +0.004 ns. The spare flops on
  the clock tree changed the leaves around the SRAM capture registers. It was
  not run on run r13's base before ECO 3's steps ran it.
