Runs r19d, r19r and r19: ECO 3's trunc run mended, release 1.3's release run
=============================================================================

Run r18r (record ``r18_eco.rst``) signed off ECO 1 and ECO 2 of release 1.3,
and ECO 3 failed sign-off's ``electrical`` check on the trunc net's first
hop. These runs ran in the eighteenth working session on the same build
machine (15 cores, 47 GB, Debian 13.6), the flow at 8 threads and the ECO
layouts at 4, with ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r19d   579570e    ``make eco3`` in the working checkout on    ECO 3 laid out: 21 spares, 43 nets, no cell
                  run r18d's ECO 2, then ECO 3's own steps    added or moved; own steps 21 of 21 passed
r19r   579570e    ``signoff run signoff/salp_pfb_eco3.toml    SIGNOFF PASS, 30 checks passed
                  -j 4 --record`` on r19d's ECO 3
r19    d457626,   ``SIGNOFF_ARGS=--release make signoff``,    base, ECO 1, ECO 2 and ECO 3 SIGNOFF PASS under
       3b1711b    clean clone of d457626, empty build
                  folder, empty HOME; 579570e to 3b1711b      ``--release``; 76 of 76 steps passed
                  pulled before the ECO stage
=====  =========  ==========================================  ===============================================

The trunc run
-------------

In run r18d the trunc inverter, ``spare_c30_inv_0`` (inv_2), drove the hold
mux, the read gate of the CTRL register's bit 8 and the first of two buf_8
repeaters on the 1,432 um run to the FFT output. The script aimed that
buf_8 at the run's midpoint and took the nearest free one,
``spare_c43_buf8_0``, 282.1 um away, since the base's spare clusters leave
gaps over the SRAMs. Sign-off read 215.6 fF on the inverter's output
(limit 209.7 fF) at 1.537 ns of slew (limit 1.498 ns), and 1.555 ns at the
buf_8's input (limit 1.5 ns), at ss_100C_1v60 in every mode.

Commit 579570e starts the run at the buf_8 spare beside the inverter and
ends it at the one nearest the FFT output. Between them it takes the
shortest chain of free buf_8 spares whose hops are at most 800 um, centre to
centre (the spacing that keeps each met1 to met3 run within the antenna rule
into a buf_8 input), and a hop counts 100 um more, so that a chain of fewer
hops wins among equal lengths. The script stops when no such chain exists.

Run r19d
--------

``make eco3`` in the working checkout, on run r18d's ECO 2 database
(``build/flow/logs/eco3.log``), 763 s at 4 threads:

- repeaters: ``spare_c30_buf8_0``, 3.0 um from the inverter's target,
  ``spare_c34_buf8_0`` and ``spare_c51_buf8_0``, 58.1 um from the FFT
  output's; hops of 711 and 774 um; three trunc nets
  (``eco3_trunc_1`` to ``eco3_trunc_3``)
- 21 spares taken, 43 nets rewired, no cell added, moved or removed; 1,851
  nets of ECO 2 with wire on the held layers, none of them changed
- antenna: 0 nets over the rule after the first round
- hold into the new flop inputs at the fast corner: ``spare_c30_flop_0/D``
  +0.547 ns, the CTRL read data bit 8 +0.395 ns

The comment-only commit 12d98c2 changed the script's stamp, and the own
steps laid ECO 3 out again from it; the second database's DEF equals the
first's (the one that run r19r exported) line for line, apart from the
escaping of hierarchy separators in names.

``make eco3-paths`` on the second layout, slow corner, flow's extraction:

======================  ===========  ==========
Paths                   Setup (ns)   Hold (ns)
======================  ===========  ==========
``u_scale_i``           +0.243       +2.396
``u_scale_q``           +0.265       +2.350
FFT output registers    +0.243       +1.585
``eco3_trunc`` to the   +2.558       +1.571
trunc nets
======================  ===========  ==========

Run r18d's trunc nets had +2.332 ns of setup at the same corner.

ECO 3's own steps, one after another on run r19d's build, as ``make
signoff`` runs them: the scan shift simulation and its self-test, the
four-state simulation and its self-test, outline, corridor, port skew, SRAM
read capture and spares, each with its self-test, the hand-off views,
``make eco3-paths``, ``make eco3-layers`` and its self-test, ``make
eco3-scale-eval`` and its self-test and ``make eco3-anchors-self-test``:
21 of 21 passed.

Run r19r
--------

``signoff run signoff/salp_pfb_eco3.toml -j 4 --record --out
build/sig_rec_eco3`` on run r19d's ECO 3 (31 min): SIGNOFF PASS, 30 checks
passed; ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote 15 figures to ``runs/signoff.csv``).

- ``electrical``: 28 of 28 items passed
- setup +0.252 ns at ss_100C_1v60 (``u_fft/u_butterfly5/delayed_re[3]`` to
  ``u_fft/out_i[12]``, the same path as ECO 2's), hold +0.096 ns at
  ff_n40C_1v95
- ``frozen``: 10 of 10 items; ``equiv`` 6 of 6 (8 of 17,275 compare points
  rest on 20,000 random cycles, as sign-off notes); ``drc``, ``lvs``,
  ``antenna``, ``gatesim`` and ``mutants`` pass
- 0 cells added, moved, removed or resized; 43 nets rerouted; 51,063 placed
  cells; 119.72 mW

Run r19
-------

The clone of commit d457626 started at 07:38:40 under ``env -i`` with PATH,
an empty HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE only, on an empty build
folder::

    SIGNOFF_ARGS=--release make signoff

Commits 579570e and 12d98c2 (ECO 3's trunc run) and 3b1711b (ECO 3's record
and the empty pending list) were pulled at 07:58:15, 07:58:27 and 08:31:07,
during the base's placement and routing; none of them changes an input of
the base, ECO 1 or ECO 2.

=====================  ======  ==========================================================
Stage                  s       Result
=====================  ======  ==========================================================
synthesis              157
global placement       746
spares                 67
detailed placement     27
clock tree             196     clock slew check 0.127 ns typical (limit 0.135 ns)
global route           167
detailed route         2,549
antenna                1,372
closure                2,118   two passes (996 and 1,043 s) and their extractions; stage
                               check passed
final and GDS          22      GDS at 09:45:23, 2 h 7 min after the start
ECO 1 synthesis and    1,943   104 cells added, 0 moved, 104 counted against 250
layout
ECO 2 synthesis and    3,376   83 cells added (57 and 26 diodes), 0 moved, 83 counted
layout                         against 250, and one diode by the finish session
ECO 3 synthesis and    1,135   21 spares taken, 0 cells added, moved or removed, 43
layout                         changed nets routed
=====================  ======  ==========================================================

The closure's stage check on its second pass (flow's extraction): slow setup
+0.540 ns, slow hold +0.430 ns, fast setup +4.886 ns, fast hold +0.099 ns, no
pin over 1.35 ns of slew or 90% of its capacitance limit, no net over the
antenna rule, 0.134 ns of clock slew at the typical corner (limit 0.150 ns),
the figures of run r17.

Every final database equals an earlier one byte for byte (``sha256sum``):

======  =========================================  ==================
Build   ``6_final.odb`` SHA-256, first 16 digits   Equal to
======  =========================================  ==================
base    62ce52bcd97fd83c                           runs r17 and r18
ECO 1   16d648c962017b22                           runs r18 and r18d
ECO 2   15819bd4c0ea4f9b                           run r18d
ECO 3   96f8d6a6104e4a08                           run r19d
======  =========================================  ==================

The sign-off commands ran one after another at 4 cores, beside the own
steps:

==================================  =====  ==============================================
Command                             s      Verdict
==================================  =====  ==============================================
``signoff/salp_pfb.toml``           1,802  SIGNOFF PASS, 29 passed; lock, frozen,
                                           rebuilt, levels, faults not applicable
``signoff/salp_pfb_eco1.toml``      1,909  SIGNOFF PASS, 30 passed; lock, rebuilt,
                                           levels, faults not applicable
``signoff/salp_pfb_eco2.toml``      1,962  SIGNOFF PASS, 30 passed; the same not
                                           applicable
``signoff/salp_pfb_eco3.toml``      1,935  SIGNOFF PASS, 30 passed; the same not
                                           applicable
==================================  =====  ==============================================

``record`` passed in each command against ``runs/signoff.csv`` (run r17r's
figures for the base, run r18r's for ECO 1 and ECO 2, run r19r's for ECO 3).
``lock`` is not applicable in a clone with no locked copy beside it. The
verdict lines are in ``r19_signoff.txt``.

Sign-off's figures (worst over every mode and corner):

========================  ========  ========  ========  ========
Figure                    Base      ECO 1     ECO 2     ECO 3
========================  ========  ========  ========  ========
setup slack (ns)          +0.540    +0.412    +0.276    +0.252  
hold slack (ns)           +0.097    +0.092    +0.094    +0.096 
port skew (ns)            0.345     0.344     0.344     0.344    
clock slew (ps, typical)  127.7     129.7     127.7     127.7    
power (mW, typical)       119.63    119.67    119.71    119.72    
cells added               −         103       57        0
placed cells              50,875    50,979    51,063    51,063
========================  ========  ========  ========  ========

The own steps: 72 of 72 passed (the scan shift and four-state
simulations, outline, corridor, port skew, SRAM read capture and spares with
their self-tests and the hand-off views of each revision; the worst paths,
leg slack, clock report and the closure and clock slew checks' self-tests
of the base; ECO 3's layout, paths, GDS layers and scaling evaluation,
the last two with their self-tests, and the anchor self-test), with 76 of 76 steps in all. The make
ended at 13:40:23, 6 h 2 min after the start, with ``76 passed, 0 failed``.
