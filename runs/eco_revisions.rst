Runs eco1-f1 and eco2-f1: the ECO revisions on run f1's base
============================================================

``make eco1`` and ``make eco2`` on the closed database of run f1 (flow of
commit 29c21da), with the layout scripts of the commit that adds this record,
4 threads. Each revision then ran ``signoff run`` with its own configuration
and output folder. The specification (*Physical plan*) gives the cell table,
the leaves and chains of the new flip-flops, the box distances and the slack
through the scaling steps. This record gives what failed on the way and the
sign-off lines.

Faults found while trying the scripts
-------------------------------------

- The scripts' own retry after DRT-1231 looked for the pin in the error
  message, which holds only the message number. Both scripts now use
  ``flow/detail_route_retry.tcl``, which reads the router's log.
- ECO 2 first spliced a new flip-flop into its chain at a hold buffer shared
  by ``line_re`` and ``delayed_re``, which rewired a D input and failed the
  equivalence check. New flip-flops now go in at the next flip-flop's scan
  input.
- The next splice order missed shift hold by 0.04 ns at the fast corner, and
  the hold repair then stopped with RSZ-3009. The splice points are now chosen
  so that both neighbours sit on the new flip-flop's own clock leaf, and hold
  repair runs on the new nets only.
- The OR gates that extend the old read-data cones were placed by their old
  driver on the south edge, 1.4 mm from their loads. They now sit by the
  nearest load.
- The ``frozen`` check takes names with dots, and an exception that matches no
  change fails it. The ECO 2 configuration lists only the nine new flip-flops.
- The ``record`` check failed with no row for either revision. Each revision
  was run once with ``--record``, which added its rows to
  ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS salp_pfb_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS salp_pfb_eco2: 31 passed; not applicable: rebuilt, levels, faults

Both runs include ``drc`` (1607 s and 1432 s), ``lvs``, ``frozen`` and the
``eco_cells`` goal (103 and 67). Setup (+0.069 ns) and hold (+0.099 ns) are
those of the base in both. The scan shift simulation of the ECO 2 netlist
passes on every chain, and the SRAM read-capture check passes on both
databases (least slack 0.032 ns, fast corner).

Own checks and hand-off views
-----------------------------

In the following session the own checks ran on both revisions' databases of
this record (``make eco1-CHECK`` and ``make eco2-CHECK``, one make at a time),
and all passed with their self-tests: scan shift and four-state simulations of
the routed netlist, outline, corridor tracks, port-register skew and SRAM read
capture on the revision's own extraction. The corridor check leaves at least
263 met3 tracks free for the bus at every cut line after ECO 1 and 260 after
ECO 2 (129 needed). The clk_core port registers' clock arrives between 4.917
and 5.343 ns at the slow corner after ECO 1, as on the base, and between 4.926
and 5.345 ns after ECO 2, whose new flip-flops load three leaves (spread 0.419
ns, limit 0.5). ``make eco1-handoff`` and
``make eco2-handoff`` built each revision's views. The release run (record
``runs/r1_release.rst``) builds and checks all of this again from an empty
build folder.

The make targets of the ECO layouts are not in CI, since they start from the
routed base, which CI does not build.
