Runs r18, r18d and r18r: ECO 1 and ECO 2 kept off met4, ECO 3 laid out on release 1.3
=======================================================================================

Run r17 (record ``r17_release.rst``) laid out release 1.3's base, ECO 1 and
ECO 2, but ECO 3's script stopped on ``u_fft/last_re[19]``, which ECO 1's
route had taken onto met4. These runs ran in the seventeenth working
session on the same build machine (15 cores, 47 GB, Debian 13.6), the flow at
8 threads and the ECO layouts at 4, with ``signoff`` 1.6d.

=====  =========  ==========================================  ===============================================
Run    Commit     What ran                                    Result
=====  =========  ==========================================  ===============================================
r18    71ea7b1,   ``SIGNOFF_ARGS=--release make signoff``,    base to GDS, equal to run r17's database byte
       842285b    clean clone of 71ea7b1, empty build         for byte; ECO 1 laid out by 842285b's scripts;
                  folder, empty HOME; 842285b pulled          stopped by hand at 04:44, before ECO 2
                  during the closure
r18d   842285b,   ``make eco1``, ``make eco2``, ``make        ECO 1 (104 cells), ECO 2 (84 cells) and ECO 3
       90631df,   eco3`` in the working checkout on a         (20 spares, 42 nets) laid out, every script
       a4248f6    copy of run r17's build folder              check passing
r18r   as r18d    ``signoff run ... --record`` on r18d's      ECO 1 and ECO 2 SIGNOFF PASS; ECO 3 SIGNOFF
                  ECO 1, ECO 2 and ECO 3, one command per     FAIL, ``electrical`` alone failing
                  revision
=====  =========  ==========================================  ===============================================

Probes before the change
------------------------

A probe read run r17's base, ECO 1 and ECO 2 databases and listed every net
with wire on met4, met5, via3 or via4. The base has 1,856 such nets. ECO 1
added 27: 26 of its changed nets (among them ``u_fft/last_re[17]``, ``[18]``,
``[19]`` and ``[21]``, ``u_fft/last_im[0]`` and ``[1]``, and 20 nets inside
the scaling steps) and one neighbour, ``u_fft/u_butterfly5/_0049_``, most with
one met4 segment between two via3s. ECO 2 added two of its own. Taking met4's
capacity out of the changed nets' guides (release 1.2) does not stop the
detailed route from using met4.

The first version of the fix routed those nets again in ECO 1's own session,
with their wires taken off, one guide box on li1 to met3 each, every other
net's guides set aside and met3 as the top signal layer. After three rounds
4 of 28 nets were still on met4 (``u_fft/u_butterfly5/_0049_``,
``u_fft/u_scale_i/eco1_net_67``, ``u_fft/u_scale_i/eco1_out_value_14``,
``u_fft/u_scale_q/eco1_net_69``); in round 1, before the box guides, 27 of
28 came back on met4 on the global route's guides. The same routine in a
session of its own, read from run r17's ECO 1 database, routed all 27 nets
on met1 to met3 in one round, ending with no violation. The router keeps the
top layer of the first detailed route of its session, so commit 842285b
moves the routine into a session of its own (``flow/eco_finish.tcl``, with
``flow/eco_low_route.tcl``) that ECO 1's and ECO 2's scripts start once their
route and antenna repair are done. That session also fills the rows and
writes the final views, as the scripts did before.

Run r18
-------

The clone of commit 71ea7b1 started at 01:33:54 under ``env -i`` with PATH,
an empty HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE only. Commit 842285b,
which changes the ECO 1 and ECO 2 scripts and no file that the base reads,
was pulled at about 03:47, during the closure. Synthesis took 142 s, global
placement 768 s, the clock tree 270 s, detailed routing 2,867 s and the
antenna stage 2,071 s (slower than run r17's 2,481 and 2,115 s because the
probes and ECO builds of run r18d shared the machine), and the base reached
its GDS at 04:08. Its ``6_final.odb`` equals run r17's byte for byte (SHA-256
``62ce52bcd97fd83c...``). ECO 1 was laid out from 04:08 to 04:43 by commit
842285b's scripts, and its ``6_final.odb`` equals run r18d's ECO 1 byte for
byte (``16d648c962017b22...``).

By then ECO 2's first layout in run r18d had shown the antenna case below,
whose fix (commit 90631df) changes an input of ECO 1's layout, so the make
would have laid ECO 1 out again within the run, and the run could not have
ended inside the session's working hours with its four sign-off commands.
Run r18's make was stopped at ``make eco1 eco2`` (SIGSTOP) and ended by hand
at 04:44. It has no sign-off result.

Run r18d
--------

The working checkout's build folder held copies of run r17's ``build/flow``
(the base), ``build/eco1``, ``build/eco2`` and ``build/eco3``.

- ECO 1 (``make eco1`` at commit 842285b): 104 cells added as the script
  counts them (103 and one antenna diode), none moved, 147 changed nets. The
  finish session found 27 nets with new wire on met4 (the same 27 as run
  r17's ECO 1) and routed them on met1 to met3 in one round with no violation;
  round 2 found none. A probe listed the held-layer nets of the result: the
  same 1,856 nets as the base, none added. Commit 90631df's antenna rounds do
  nothing on ECO 1 (no net over the rule after the low route): its finish
  session, run again by hand on the same routed database, wrote the same
  ``6_final.odb`` byte for byte, and the build's layout stamp was then
  brought up to date by hand instead of laying ECO 1 out again.
- ECO 2 (``make eco2``): 57 cells placed, 101 changed nets, two diode rounds
  in its own session (15 and 11 diodes). The finish session found five nets
  with new wire on met4, ``eco2_repeater_7_net``, ``u_regfile/eco2_net_31``,
  ``u_regfile/eco2_net_7`` and two of ECO 1's scaling-step nets that ECO 2's
  route had moved (``u_fft/u_scale_q/eco1_net_53`` and ``_54``), and routed
  them on met1 to met3 in one round. ``u_regfile/eco2_net_7`` was then over
  the antenna rule at ``eco2_repeater_15/A`` (met2 side area 709.8 against
  400). In the first version of the session ``repair_antennas`` stopped with
  a segmentation fault in ``grt::GlobalRouter::mergeSegments``; commit 90631df
  places a diode_2 itself (2.72 um from the pin), and the net routed again on
  met1 to met3 left no net over the rule. 84 cells added in all (57, and 27
  diodes), none moved; all 101 changed nets reach every pin. A probe run of
  the finish session on the same routed database gave the same
  ``6_final.odb`` byte for byte.
- ECO 3: a probe run of ECO 3's script (commit 90631df) on the probe's ECO 2
  database stopped in its detailed route: the global route had given
  ``hs_wdata[8]``, one of the changed nets, a guide on met4, and with met3 as
  the top layer the router stopped on it (DRT-0155). Commit a4248f6 gives any
  changed net with a guide above met3 the box guide of the critical nets
  (``hs_wdata[8]``: 400.2 x 34.5 um). A second probe, started by hand without
  the make's environment, routed cleanly and stopped at its hold check for a
  missing variable. ``make eco3`` at commit a4248f6 then took 20 spares and rewired 42 nets, routed in
  round 1 with no violation, no net changed on met4, met5, via3 or via4 and
  no net over the antenna rule; hold into the new flop inputs was +0.763 and
  +0.394 ns at the fast corner, so no buf_4 went in; every changed net
  reaches every pin, and no cell was added, moved or removed.

Run r18r
--------

``signoff run signoff/NAME.toml --record --out build/sig_rec_NAME`` in the
working checkout, on run r18d's databases, ECO 1 at 3 cores while run r18
went on, ECO 2 and ECO 3 at 4 cores, the last two side by side. Each wrote its
figures to ``runs/signoff.csv`` (``record`` not applicable).

==============================  ==============  ==============  ==============
Figure                          ECO 1           ECO 2           ECO 3
==============================  ==============  ==============  ==============
verdict                         SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL
checks passed                   30              30              29 of 30
setup, slow corner (ns)         +0.412          +0.276          +0.248
hold, fast corner (ns)          +0.092          +0.094          +0.096
port skew, slow corner (ns)     0.344           0.344           0.344
clock slew, typical (ps)        129.7           127.7           127.7
power (mW, estimate)            119.67          119.71          119.72
static drop, VGND               0.039%          0.039%          0.039%
cells as sign-off counts them   103             57              0
placed cells                    50,979          51,063          51,063
==============================  ==============  ==============  ==============

The worst setup paths: ECO 1 ``u_fft/u_butterfly5/delayed_im[1]`` to
``u_fft/out_q[14]`` (run r17: +0.530 ns on ``delayed_re[4]`` to
``out_i[12]``), ECO 2 and ECO 3 ``u_fft/u_butterfly5/delayed_re[3]`` to
``u_fft/out_i[12]`` (run r17's ECO 2: +0.419 ns), all through a scaling
step whose nets the finish sessions moved from met4 to met1 to met3. ECO 3's
own path report on the flow's extraction (``make eco3-paths``) gives the
steps +0.238 ns (``u_scale_i``) and +0.241 ns (``u_scale_q``) at the slow
corner, and +0.707 and +0.719 ns of hold at the fast corner.

ECO 3's ``electrical`` check failed at ss_100C_1v60 in all three modes::

  fail slew/func/ss_100C_1v60: 4 pins over; worst spare_c43_buf8_0/A 1.555 ns (at most 1.5), spare_c30_inv_0/Y 1.537 ns (at most 1.498)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_c30_inv_0/Y 215.6 fF (at most 209.7)

``spare_c30_inv_0`` is the inv_2 that makes ``trunc`` from the new flop's
``Q_N``; it drives the hold mux, the read-back gate and the first of two
buf_8 repeaters on the 1,432 um run to the FFT output. The script aims each
repeater at an equal share of the run and takes the nearest free buf_8,
which for the first hop was ``spare_c43_buf8_0``, 282.1 um from the aimed
point, so the inv_2 drives the longer hop alone. In run r15 (release 1.2's
base, other spare positions) the same plan passed. Every other check of ECO
3 passed, ``frozen`` with met4, met5, via3, via4 and every placement as ECO 2
left them among them.

The own steps of each revision ran one after another on run r18d's builds
(``make eco1-scan-sim`` and the rest of the list that ``scripts/run_signoff.sh``
runs per revision, then ECO 3's own steps): ECO 1 15 of 15 and ECO 2 15 of 15
passed; ECO 3 20 of 21 on their first run: ``make eco3-scale-eval`` stopped, because the evaluator took the name of the net that carries trunc to the scaling steps from run r15's three repeaters (``eco3_trunc_3``) and this layout has two. With the name taken from the netlist (``eco/eco3_scale_eval.py``, commit 99e3e8c) it passed on both steps at both selects, and its self-test still fails ECO 2's netlist.

What was not run
----------------

No clean release run of the head has run: run r18 was stopped after ECO 1,
and the ECO 2 and ECO 3 layouts of run r18d were built on a copy of run
r17's base in the working checkout. The base's sign-off is run r17's.
