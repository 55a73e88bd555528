Runs c1 and c2: scan chains, clock trees and global routing
===========================================================

Both runs start from the five-tap netlist of the frozen RTL (commit 137ab82)
and use 8 threads. Run c1 used the flow of commit ee4f997 with the global
route of commit d78a5b9. Run c2 repeats global placement with the flow
constraint of the scan enable changed and carries the SRAM clock and antenna
changes below.

Scan chains
-----------

The stitching stage cuts the 5,432 clk_core scan flip-flops, sorted along a
Hilbert curve over the core, into seven chains of 776, and puts the 75 pclk
flip-flops on chain 7. The seven synchronizers stay together, each first stage
followed by its second. From ``build/flow/logs/stitch.log``:

.. code-block:: text

   stitch: 5507 scan flops, 5432 on clk_core, 75 on pclk
   stitch: clk_core chains 776 to 776 flops, spread 0.00%

The floorplan check traces the chains from ``scan_in`` through SCD to the
``scan_out`` gates and fails when chain 3 is cut after its tenth flip-flop.

Three faults before the tree
----------------------------

The first clock tree of run c1 had a worst setup slack of -9.87 ns in the
flow's constraints. The paths showed three causes, each fixed before c2:

=====================================  =========================================  ========================================
Report                                 Cause                                      Fix
=====================================  =========================================  ========================================
``clk_core (in)`` slew 1.875 ns,       the port's buf_2 driver carried the        a ``clkbuf_16`` at each clock pin
1.39 ns delay                          wire to both tree roots                    (slew 0.106 ns)
scan enable to SCE 12 ns, ten          repair_design strung the 5,510 SCE         a balanced tree of 252 buffers on three
``buf_16`` in series                   loads along one chain                      levels, built along the same curve
``cfg_din[29:24]`` slew 4.1 ns         a buffer on a constant net, which          buffers on constants removed, each SRAM
                                       repair_design leaves                       pin gets its own tie cell
=====================================  =========================================  ========================================

The tree builder treats the 19 clock gates as macro sinks and delays the
register tree to match them, so the registers sit about 5.5 ns after the pin
at the slow corner and 2.2 ns at the fast one. Port budgets count from the
mean arrival, so this costs the ports nothing, but the 5% derates act on it.

SRAM clocks
-----------

The SRAM clock pins are taken off the tree before it is built, and each gets
its own buffer afterwards. In c1 that buffer hung under the ungated leaf
nearest the pin. The check of design review R14 then failed:

.. code-block:: text

   u_hist1/u_macro       1   5.384         32  -0.056   0.234    0.068  u_fir/hist_word[0][38]$_DFF_P_/CLK FAILED
   check_sram_clock: FAIL, 2 SRAM ports over the limit or not measured   (slow)
   check_sram_clock: FAIL, 3 SRAM ports over the limit or not measured   (fast)

In c2 the buffer hangs under the latest of the ungated leaves that clock the
registers reading the port, or, where all readers sit behind clock gates,
under the latest leaf within 800 um of the pin. On the unrepaired tree of the
c1 placement the check then passed at both corners.

Flow constraint of the scan enable
----------------------------------

After repair, c1 kept one failing path, from ``scan_en`` to a pclk register,
-0.169 ns against the crossing bound of 13.333 ns. No sign-off mode times the
enable, since every mode holds it constant. In c2 the flow bounds it by one
``set_max_delay`` of two periods from the port, and global placement was run
again because its constraints changed.

========================  ===============  ===============
Figure                    c1 after tree    c2 after tree
========================  ===============  ===============
Setup WNS (flow SDC)      -0.169 ns        +0.506 ns
Setup TNS                 -6.38 ns         0
Hold WNS                  +0.050 ns        +0.051 ns
Hold buffers              366              as reported in the log
========================  ===============  ===============

Global routing
--------------

The global route of c1 ended with an overflow of 90 on met1 to met4 at 17.8%
usage. Most of it lies in gcells that an SRAM blocks, on clock and signal nets
that reach the SRAM's edge pins (around the north-west corner of
``u_reorder`` and along the pin edges of the north row), where no rip-up can
help. The route failed with GRT-0116, so the diagnostic runs set
``GRT_ALLOW_CONGESTION=1``.

The antenna repair then stalled twice. In c1 the second of five rounds had
not ended after 35 minutes: a stack trace showed the router recomputing pin
access for every row that got a diode (``FlexPA::genInstRowPattern`` under
``repairAntennas``), because ``pin_access`` had been run before the route. In
c2, without it, the incremental route stalled on the overflow until
``repair_antennas`` got ``-allow_congestion``. Five rounds with a 30% ratio
margin then inserted 6,778 diodes and 1,000 jumpers, put 0.58 pF on one
output and broke setup by 45 ns:

.. code-block:: text

   [INFO GRT-0012] Found 1214 antenna violations.
   [INFO GRT-0302] Inserted 816 jumpers for 781 nets.
   [INFO GRT-0015] Inserted 2369 diodes.
   ...
   worst slack max -45.201
   u_fft/u_stage4/_336_/Y                  1.49   21.38  -19.89 (VIOLATED)

The flow now runs one round of jumpers and diodes without margin at global
routing and one more after detailed routing.
