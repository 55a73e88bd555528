Runs r1 and r2: release 1.0, every revision from an empty build folder
======================================================================

Run r1 is ``SIGNOFF_ARGS=--release make signoff`` in a clean clone of commit
f37e753 with an empty build folder, flow at 8 threads and the ECO layouts at
4. It built the base from synthesis to GDS, ECO 1 on the base's final database
and ECO 2 on ECO 1's, then ran the three sign-off commands with ``--release``
and the own steps on each revision. Run r2 is the same command in the same
clone, updated to commit bc29c08, on r1's build folder: every stage's inputs
had the same content, so nothing was built again, and only the commands and
the own steps ran.

Build (run r1)
--------------

========================  ==========  ========================================
Stage                     Time (s)    Result
========================  ==========  ========================================
synthesis                 107         44,848 cells
global placement          611
clock tree                156
global route              107         overflow 0
detailed route            1,424       0 violations, 2,514,035 um
antenna                   399         DRT-1231 on the same reset pin as in
                                      run f1, routed again by the retry
closure, two passes       1,149       with three extractions and the report
final and GDS             18
ECO 1 synthesis, layout   110, 453    103 cells added
ECO 2 synthesis, layout   112, 811    67 cells added as sign-off counts them
========================  ==========  ========================================

The routed base is run f1's again: the detailed route ends with the same wire
length, the antenna stage's repeated route reports the same 2,438 violations of
its own, and the final DEF differs from f1's only in the order in which the
corridor's group lists its members.

Sign-off commands
-----------------

In r1 the three commands ran side by side at 4 cores each:

.. code-block:: text

   SIGNOFF PASS salp_pfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL salp_pfb_eco1 (not signed off): 29 passed; failed: routing; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS salp_pfb_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

ECO 1's ``routing`` check failed because the kernel's out-of-memory killer
ended one of its OpenROAD tile sessions (8.5 GB): the three commands together
needed more than the machine's 47 GB. Commit bc29c08 runs the commands one
after another, and run r2 ran them so:

.. code-block:: text

   SIGNOFF PASS salp_pfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS salp_pfb_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS salp_pfb_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked copy beside it;
``signoff lock`` at commit bc29c08 in the project gives LOCK PASS, and CI's
sign-off step checks the lock. ``record`` passes in every command: the figures
lie within 2% of ``runs/signoff.csv``.

Own steps
---------

Every own step passed in r1, 40 of 40: on each revision the scan shift
simulation and the four-state simulation of the routed netlist, outline,
corridor tracks, port-register skew and SRAM read capture, each with its
self-test, and the hand-off views (with the worst-path report on the base).

=================================  ================  ================  ================
Figure                             Base              ECO 1             ECO 2
=================================  ================  ================  ================
met3 tracks free for the bus       263 of 412        263               260
clk_core at the port registers,    4.917 to 5.343    4.917 to 5.343    4.926 to 5.345
slow corner (ns)
the same, fast corner (ns)         1.824 to 2.018    1.824 to 2.018    1.826 to 2.017
SRAM read-capture least slack      0.032             0.032             0.032
(``u_coef0`` port 1, fast, ns)
scan chains                        8 pass            8 pass            8 pass
=================================  ================  ================  ================

In r2 all 40 own steps passed again, beside the commands (1,375, 1,593 and
1,498 s), 43 of 43 steps in all. The worst-path report and the hand-off views
were up to date from r1 by their stamps and were not written again; the
simulations and checks ran again on the same databases.

Each command's figures: setup +0.069 ns and hold +0.099 ns in all three
(+0.098821, +0.099246 and +0.099207 ns), 122.00, 122.04 and 122.07 mW,
cell area 486,737, 487,454 and 488,196 um2, 44,848, 44,958 and 45,282 cells
after synthesis, ``eco_cells`` 103 and 67, DRC 3 of 3 and LVS 10 of 10 in
each, and the report of each run has ``release`` set with no check left out.

Hand-off views
--------------

Each revision's folder (``build/handoff``, ``build/eco1/handoff``,
``build/eco2/handoff``) holds the routed database, the GDS, the LEF abstract,
the netlists with and without supply pins, the timing model of each corner
(one session a corner), the SPEF of each corner (the kit's maximum and minimum
rules) and the SDC of each mode (one session a mode). The views are not
committed; ``make handoff`` builds them.
