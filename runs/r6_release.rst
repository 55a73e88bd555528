Runs r5c, r5d, r6 and r7: release 1.1 signed off on run r6's build
==================================================================

Runs of the eighth working session, all on this build machine (15 cores,
47 GB), the flow at 8 threads. Sign-off's command is ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r5c    b5bcd25    ``SIGNOFF_ARGS=--release make signoff`` on  GDS, both ECO layouts, 44 own steps passed;
                  run r5b's build (final stage onwards),      SIGNOFF FAIL: base and ECO 1 on ``record``
                  cores 8 to 14                               only, ECO 2 on ``clocks`` and ``record``
r5d    8d87ec0    ``make eco2`` on r5c's build, then          ECO 2 laid out with the new clock-pin rule;
                  ``signoff run --only clocks``               ``clocks`` passed (147.3 ps)
r6     b5bcd25,   ``SIGNOFF_ARGS="--release --record" make    base, GDS, both ECO layouts and 44 own steps
       8d87ec0    signoff``, clean clone, empty build         passed; the three commands stopped at once
                  folder, cores 0 to 7; moved to 8d87ec0      (SIGNOFF ERROR: ``--release`` and ``--record``
                  before its ECO 2 layout                     do not go together)
r6r    8d87ec0    ``signoff run --record``, then ``signoff    see below
                  run --release``, each revision, on r6's
                  build
r7     8d87ec0    the same make as r6, clean clone, empty     see below
                  build folder, cores 8 to 14
=====  =========  ==========================================  ===============================================

Run r5c: sign-off of run r5b's base
-----------------------------------

Run r5b's build (every stage from the clock tree on at 2e613a1, record
``r4_release.rst``) was moved to b5bcd25, whose commits after 2e613a1 change
only documents, and ``SIGNOFF_ARGS=--release make signoff`` ran on it, pinned
to cores 8 to 14, in 117 minutes. Final stage and GDS 13 and 12 s; ECO 1
synthesis 149 s, layout 683 s; ECO 2 synthesis 148 s, layout 1,487 s. All 44
own steps passed. The commands (``--release``, 4 cores each, one after
another: 1,480, 1,549 and 1,467 s):

========================  ==================  ==================  ==================
Figure                    base                ECO 1               ECO 2
========================  ==================  ==================  ==================
verdict                   FAIL (record)       FAIL (record)       FAIL (clocks,
                                                                  record)
checks passed             28                  29                  28
setup slack (ns)          +0.098              +0.097              +0.033
hold slack (ns)           +0.101              +0.101              +0.101
clock slew (ps, tt)       144.8               149.5               155.3
cell area (um2)           473,670             474,390             475,120
power (mW)                118.50              118.54              118.57
excepted endpoints        1,494               1,494               1,558
========================  ==================  ==================  ==================

``record`` compared with release 1.0's figures (cell area 486,737 um2, power
122.0 mW, excepted endpoints 1,514 on the base), as expected of a changed
flow; the run did not record. A run of ``signoff run --only
clocks,grid,ir`` on the same base beside it passed all three (grid 7 of 7, ir
2 of 2, clocks 24 of 24 at 144.754 ps), so the supply fix of run r3c holds.

ECO 2's ``clocks`` failed 31 of 5,516 register clock pins at up to 155.3 ps
(limit 150 ps at tt_025C_1v80), worst ``u_fft/u_butterfly5/delayed_re[13]``
CLK. An own query of each leaf's worst clock pin (typical views on the flow's
slow extraction, the clock slew check's method) on r5c's base and ECO 2:

==================================  ==========  ============  ===========  ===========
Leaf                                registers   wire cap      slew, base   slew, ECO 2
                                                (fF)
==================================  ==========  ============  ===========  ===========
``clknet_leaf_95_clk_core_root``    30, 31      65.8, 81.9    0.149 ns     0.163 ns
``clknet_leaf_37_clk_core_root``    25, 29      48.9, 61.6    0.127 ns     0.151 ns
==================================  ==========  ============  ===========  ===========

(registers and wire capacitance on the base, then on ECO 2; capacitance from
the slow SPEFs). ECO 2 had put the element flag
``u_fft/out_saturated`` on leaf 95 (the nearest start flop's leaf, already at
30 registers) and all four ``saturation_flags`` on leaf 37. Leaf 95 had also
grown in ECO 1 without a new pin: 65.8 to 74.6 fF, because the incremental
detailed route moved its wires beside ECO 1's cells in the FFT-output box,
although the net is not among ECO 1's 148 routed nets. That is why ECO 1's
clock slew rose from 144.8 to 149.5 ps with no clock change. The clock slew
check run by hand on ECO 1's slow extraction read 0.159 ns (30 pins over
0.150 ns) where sign-off read 149.5 ps: on the slow extraction the check is
5 to 10 ps more pessimistic than sign-off, which is why it was not added as a
make-time check on the revisions.

Fix (commit 8d87ec0): ECO 2 hangs each new flop's clock pin on the leaf,
among those of the start flops on its signal within 100 um, whose worst input
pin slew at the slow corner on placement parasitics is the lowest with the
flop on it; the flops join one after another. Reset pins keep the nearest
flop's net.

Trials on the tree's leaves, not kept
-------------------------------------

Clock tree stage alone on run r6's placement at b5bcd25, with the tree
builder's sink clusters changed, the rest of the stage as committed
(clock slew check at the typical corner on placement parasitics; the
committed 30 sinks within 100 um give 0.146 ns, none over):

==================================  ==================================
Sink clusters                       Clock slew check
==================================  ==================================
24 sinks within 100 um              0.160 ns, 1 pin over 0.15 ns
20 sinks within 80 um               0.312 ns, 4 pins over
16 sinks within 60 um               0.212 ns, 4 pins over
==================================  ==================================

The worst pins moved to ``u_fir`` and ``u_sample_writer`` registers. Smaller
clusters gave the level above more leaves to drive; no trial went further.
The tree's clock slew margin stays open (specification, *Clock tree*).

Run r5d: ECO 2 with the new rule
--------------------------------

``make eco2`` at 8d87ec0 on r5c's ECO 1 database, 1,449 s in all. The element
flag tried leaves 95, 94, 87 and 93 (0.221, 0.185, 0.201 and 0.209 ns at the
slow corner with the flag on each, placement parasitics) and took leaf 94,
36 um away; the status flags split two and two between leaves 36 and 37; the
``reg_rdata[11:8]`` flops stayed on the access clock's leaf
``clknet_2_0__leaf_u_regfile/access_clk`` (0.095 to 0.102 ns against 0.128 for
the other). 55 cells placed (as sign-off counts them), 33 diodes in two
antenna rounds, 88 cells in all, none moved. ``signoff run
signoff/salp_pfb_eco2.toml --only clocks``: PASS, 24 of 24, clock slew
147.3 ps.

Run r6: clean clone, empty build folder
---------------------------------------

A clean clone of b5bcd25 in a new folder with an empty build folder and an
empty HOME, ``SIGNOFF_ARGS="--release --record" make signoff`` pinned to cores
0 to 7. While ECO 2's synthesis ran, the clone was moved to 8d87ec0, which
changes only ``flow/eco2.tcl``; ECO 2's layout then ran the new script. Every
other stage ran at b5bcd25, whose stage inputs are those of 8d87ec0.

========================  =============  ==============================================
Stage                     Time (s)       Result
========================  =============  ==============================================
synthesis                 149
global placement          754
clock tree                206            clock slew check 0.146 ns (typical,
                                         placement parasitics), none over
global route              148            overflow 0
detailed route            1,480          0 violations, 2,523,497 um
antenna                   1,319          diode rounds of 2,087, 469, 117 and 13, the
                                         fifth none; no net over the rule
closure                   3,290          three passes (1,943 and 550 s for the first
                                         two); pass 2's check missed slew and
                                         capacitance at one slow-corner net
                                         (``place5647/X``), pass 3 upsized two drivers;
                                         stage check passed
final, GDS                10, 10
ECO 1                     132 + 541      104 cells added, none moved
ECO 2                     134 + 1,410    55 cells placed (14 repeaters outside the
                                         boxes), 46 diodes in two rounds, 101 cells in
                                         all, none moved
========================  =============  ==============================================

The closure's stage check on its last pass (flow's extraction):

==========================  ===============  ===============
Flow's extraction           ss_100C_1v60     ff_n40C_1v95
==========================  ===============  ===============
Setup slack                 +0.098 ns        +4.367 ns
Hold slack                  +0.348 ns        +0.061 ns
Pins over 1.35 ns slew      0                0
Pins over 90% of cap limit  0                0
Nets over the antenna rule  0                (checked once)
==========================  ===============  ===============

Clock slew at the typical corner on the slow extraction: 0.150 ns at
``u_sample_writer/newest[16]`` CLK, none over (no margin).

All 44 own steps passed (base: scan shift and four-state simulations,
outline, corridor, port skew, SRAM read capture, each with its self-test,
worst paths, closure check and clock slew check self-tests, leg slack, clock
report, hand-off views; 12 on each revision plus its hand-off views). The
three commands stopped in a second each with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``: sign-off
does not take ``--release`` and ``--record`` together, which runs r3, r4 and
r5 never reached. The record must be written by a run of its own and
committed before a release run.

The tree on r6's closed base (``make clock-report``, flow's extraction):

==========================  ===============  ===============
clk_core                    ss_100C_1v60     ff_n40C_1v95
==========================  ===============  ===============
free registers (4,164)      2.438 to 3.755,  0.925 to 1.426,
                            mean 3.254 ns    mean 1.241 ns
gated registers (1,268)     3.150 to 3.510,  (see report)
                            mean 3.317 ns
SRAM clock pins (36)        3.580 to 4.090   1.348 to 1.541
levels                      6 to 9 (SRAMs    6 to 9
                            8 to 10)
==========================  ===============  ===============

clk_core's tree has 528 cells (495 clkbuf_16, 14 clkbuf_2, 19 sdlclkp_1
gates) and pclk's 10 clkbuf_16, reaching its 75 registers at 0.969 to
1.005 ns slow and 0.374 to 0.390 ns fast. At the port registers (own
port-skew check) clk_core lies at 3.125 to 3.465 ns slow (widest group: scan
inputs, 0.320 ns) and 1.177 to 1.290 ns fast; sign-off's port skew is
0.196 ns.

Leg slack (``make leg-slack``), worst of the 128 data bits per hop:

===========================  ===================  ===================
Hop                          ss_100C_1v60         ff_n40C_1v95
                             setup / hold (ns)    setup / hold (ns)
===========================  ===================  ===================
sdi ports to stage 1         +3.345 / +1.053      +5.281 / +0.328
stage 1 to stage 2           +9.197 / +2.091      +11.720 / +0.725
stage 2 to sdo ports         +6.099 / +0.755      +7.202 / +0.169
===========================  ===================  ===================

Pictures from r6's final database: ``r6_units.png`` (cells by unit),
``r6_congestion.png`` (global route), ``r6_corridor.png`` and
``r6_corridor_zoom.png`` (the bus's wires by layer).

Run r6r: record and release on r6's build
-----------------------------------------

On run r6's build (clone at 8d87ec0), first a run of its own with
``--record`` for each revision, one after another, which wrote the figures to
the clone's ``runs/signoff.csv``; then ``--release`` for each revision as soon
as its record was written, so that two commands ran side by side at most, 4
cores each, on cores 0 to 7. Each command wrote its own folder
(``--out``).

==========================  ==================  ==================  ==================
Figure                      base                ECO 1               ECO 2
==========================  ==================  ==================  ==================
``--record`` verdict        PASS, 28 checks     PASS, 29 checks     PASS, 29 checks
                            (1,393 s)           (1,453 s)           (1,382 s)
``--release`` verdict       PASS, 29 checks     PASS, 30 checks     PASS, 30 checks
                            (1,514 s)           (1,336 s)           (1,438 s)
setup slack (ns)            +0.096              +0.079              +0.023
hold slack (ns)             +0.102              +0.101              +0.097
clock slew (ps, tt)         144.8               149.0               148.5
port skew (ns)              0.196               0.197               0.196
cell area (um2)             473,791             474,504             475,236
power (mW)                  118.52              118.56              118.59
excepted endpoints          1,508               1,508               1,572
cells added (sign-off)      -                   104                 55
synthesized cells           44,848              44,958              45,282
==========================  ==================  ==================  ==================

Not applicable in every run: ``lock`` (no locked copy beside the clone),
``rebuilt``, ``levels``, ``faults``; ``frozen`` on the base; ``record`` in the
record runs. ``record`` passed in each release run (16 or 17 items).
``equiv``, ``frozen`` (revisions), ``antenna``, ``electrical``, ``drc`` (3 of
3), ``lvs`` (10 of 10), ``grid``, ``ir`` (0.04% with ideal supplies on the met5
pins) and ``clocks`` passed in all three. ECO 2's worst setup path is
``u_fft/u_butterfly5/delayed_im[2]`` to ``u_fft/out_q[1]`` at ss_100C_1v60 in
the functional mode (+0.023 ns); the base's worst there is +0.096 ns. The
figures are written to ``runs/signoff.csv`` from these record runs. The check lines and
verdicts of the three release runs are in ``r6r_signoff.txt``.

Run r7: clean clone of 8d87ec0
------------------------------

A clean clone of 8d87ec0 with an empty build folder and an empty HOME,
``SIGNOFF_JOBS=6 SIGNOFF_ARGS="--release --record" make signoff`` pinned to
cores 8 to 14, started beside r6 (122 minutes in all). Synthesis to the
antenna stage passed (clock tree 212 s, global route 170 s, detailed route
1,925 s, antenna 1,453 s). The closure failed after its third pass: setup,
hold, slew, capacitance and antenna passed at both corners (setup +0.214 ns
slow, hold +0.101 ns fast), and the clock slew check read 0.151 ns at
``u_sample_writer/newest[16]`` CLK, 33 pins over 0.150 ns, on the slow
extraction with the typical views, after the second pass and again after the
third, which cannot repair a clock leaf. The same check on a nominal
extraction of that database (by hand, the kit's nom rules) read 0.146 ns,
none over; on r6's base the slow extraction read 0.150 ns where sign-off read
144.8 ps. So a rebuild of the signed-off flow can stop in the closure on the
clock tree's missing margin (row S2 of the design review), and the check was
left on the slow extraction: the fix is margin in the tree, not a milder
check. The run built no GDS and ran no sign-off.

Rebuilds are not bit for bit
----------------------------

Runs r5 and r5b (cores 0 to 7) and r6 (cores 0 to 7) built the same
detailed route (2,523,497 um), but r6's antenna stage listed 28 nets with a
wire across a tile border on their own pin where r5b's listed 26, after the
same 2,087 diodes of the first round, and the rounds then differed (469
against 475 diodes in the second). Run r7, on cores 8 to 14 at the same
thread count, differed already in detailed placement (legalized HPWL
2,079,202.0 against 2,079,202.2 um) and ended its detailed route at
2,523,634 um. The excepted-endpoint count follows the diodes on the reset
nets (run r3c's record: 420 register pins and 57 diode pins in scan
capture), and sign-off's ``record`` check takes that count as it was
recorded: 1,494 on r5c's base, 1,508 on r6's. So a clean rebuild passes
``record`` only where it places the same diodes on those nets. The cause of
the antenna stage's difference at a fixed thread count was not found.

Trial t8 after run r6r: leaf split in the clock tree stage
----------------------------------------------------------

The clock tree stage of commit efe70fd on run r6's placement,
pinned to cores 0 to 7: 157 s. Before the split, the 20 slowest leaves'
worst sinks at the slow corner on placement parasitics were 0.215 to
0.218 ns (four), then 0.182 to 0.200 ns. Twelve leaves over 0.19 ns were
split. The clock slew check at the typical corner read 0.126 ns at
``u_fir/coef_word[0][8]`` CLK (without the split 0.146 ns), under the stage's
new 0.135 ns. After the stage's repair: setup +0.073 ns, hold +0.048 ns (run
r6's stage: +0.372 and +0.050 ns; 263 hold buffers against 257). Global route
then (132 s): overflow 0, 3,257,145 um, and after its repair setup +0.016 ns
and hold +0.031 ns (run r6: +0.008 and +0.031 ns); the clock slew check on
that database with placement parasitics still read 0.126 ns. Detailed route
(1,195 s): 0 violations, 2,509,344 um (run r6: 2,523,497 um). The antenna
stage was started and had not ended when the session's runs stopped; no
figure past the detailed route exists.

What was not run
----------------

- A release run that builds from a clean checkout of the commit that holds
  r6's record. Run r6's own commands did not run (``--release`` with
  ``--record``), and r7 stopped in the closure.
- Sign-off of any build other than r6's under the release bars; a rebuild
  must also reproduce the recorded excepted-endpoint count (above).
- Sign-off on run r7's base: its closure failed, so no figure of r7 past the
  closure exists.
- The tree's clock slew margin: about 5 ps on the base at sign-off, 1.0 ps on
  ECO 1 and 1.5 ps on ECO 2 in run r6r. The leaf split (above) is in the
  head's flow and has run only to the detailed route.
