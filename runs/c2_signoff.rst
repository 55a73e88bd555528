Run c2: routing, GDS and the first full sign-off
================================================

The database of run c2 (flow of commit 1f65272, frozen RTL of commit
137ab82, 8 threads) was routed on met1 to met4 and streamed, and
``signoff run signoff/salp_pfb.toml --record`` judged it in all three modes at
the slow, typical and fast corners. The failures are listed in
``signoff/pending``. This record gives the tool's lines by class, the
diagnosis and the next fix.

Routing
-------

Detailed routing started from the global route with an overflow of 47 and
ended with no violation after 13 iterations, in 56 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21097.
   [INFO DRT-0199]   Number of violations = 10154.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

One antenna round then inserted 2,231 diodes and routed their nets again
(11 minutes), leaving 86 nets over the rule. The first attempt of that round
called ``repair_antennas`` a second time in its loop condition, so diodes of
the second call were never routed, and the stage stopped on
``design_is_routed`` before writing its database. The antenna repair is now a
stage of its own, restarted from the saved detailed route.

The GDS streamed in 16 s, with every LEF cell matched in the kit's GDS.

Results by class
----------------

=============================  ========  ==============================================================
Class                          Result    Figure
=============================  ========  ==============================================================
Setup                          pass      every mode and corner, worst +0.237 ns
Hold                           fail      -0.066 ns at ff_n40C_1v95 (22 endpoints), -0.019 ns at tt
Output hold                    fail      -0.003 ns at ``bin_beam[1]``, ff_n40C_1v95
Slew and capacitance           fail      77 pins over 1.5 ns, 7 outputs over their capacitance limit
Clocks                         fail      port-register skew 1.22 ns (limit 0.5), one clock pin 169 ps
Routing                        pass      no violation, no open or short
Antenna                        fail      86 nets
Crossings                      pass      11 of 11 items
Equivalence and RTL            pass      ``equiv`` proves the netlist; ``rtl`` rests 8 of 17,215
                                         points on 20,000 random cycles
Gate-level simulation          pass      all twelve runs on the final netlist
IR drop                        pass      static, ideal supplies on the met5 pins
Placement, grid, macros        pass
Power                          pass
LVS                            fail      469,346 faults at the SRAMs' edges; the other nine items pass
DRC                            fail      58,538 m1.2 markers and one m1.7, all inside SRAM outlines
=============================  ========  ==============================================================

Hold
^^^^

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.065967 ns (at least 0), u_rotator/map_increment[1]$_DFF_P_/Q
        to u_rotator/increment3[1]$_DFF_P_/D; 22 of 11454 endpoints miss, by 1.042 ns in all
   fail output_hold/func/ff_n40C_1v95: -0.003408 ns (at least 0),
        u_reorder_buffer/bin_beam[1]$_DFF_PN0_/Q to bin_beam[1]

The flow repaired hold to +0.032 ns on global-route parasitics, with both
corners in one session. Extracted parasitics at the fast corner take that
margin and more on short paths in the rotator. The fix is an ECO round on the
routed database with sign-off's own SPEF of each corner read by
``read_spef -corner``, as the closing notes of the sign-off command describe,
and a hold margin of about 0.1 ns.

Slew and capacitance
^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   fail slew/func/ss_100C_1v60: 77 pins over; worst u_rotator/u_mac_q/_4018_/A 1.976 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 7 pins over; worst place5542/X 224.9 fF (at most 198.7)
   fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_hist1/u_macro/dout1[4] 28.48 fF (at most 27.56)

The worst nets are driven by ``clkbuf_1`` cells that synthesis placed in the
rotator's multiply-accumulate units, each with ten loads and 0.1 pF. Repair
left them at every stage, so the ECO round must resize them by name. The SRAM
outputs have a capacitance limit of 27.56 fF in their view, which the wire to
the first register exceeds by 1 fF; a buffer beside the pin fixes that.

Clocks
^^^^^^

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk_core: 1.2181 ns (at most 0.5),
        u_sd_pipe/stage1_data[126]$_DFF_P_/CLK at 3.741, mean 4.959; 175 of 330 port registers over
   fail slew/func/tt_025C_1v80: 169.02 ps (at most 150), u_regfile/cfg_csb[1]$_SDFF_PN1_/CLK

The tree builder balances the gated branches against the register tree only
coarsely. The soft-decision pipe's first stage, behind its own gate at the
west edge, is clocked 1.2 ns before the mean of the port registers, and its
second stage and the sample and bin registers lie on both sides of the mean.
The fix is to move the early groups' latency toward the mean by delay
buffers at the roots of their gated trees, and to drive the late
``cfg_csb`` leaf with a larger buffer. Both are edits of the built tree and
belong to the ECO round as well.

Antennas
^^^^^^^^

.. code-block:: text

   fail nets: 86 nets break an antenna rule: net7303 on met1 at output7303/A (ratio 599.78, at most 400.00),
        u_hist2/net5923 on met4 at u_hist2/u_macro/addr1[0] (ratio 11506.80, at most 4869.08), ...

Most remaining nets end at SRAM address inputs, whose gate area is the
0.06 um2 of the run-time LEF. One diode per pin is not enough for these
wires; the next round should add jumpers to met4 near the pins or a second
diode round after detailed routing.

LVS
^^^

.. code-block:: text

   fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 469346 faults at the macro's edge: a wire touches
        its inner met1 at (2901.68, 1457.92), a wire touches its inner met1 at (2898.52, 1425.44), ...

The first points lie inside ``u_phase``. The database shows why: the met1
followpin rails of the supply nets run across the whole core, for example
VPWR from x 10.12 to 3141.34 um at y 1460.40 um, straight over the SRAMs,
whose met1 fills their outline under the LEF's obstruction. The power grid
stage runs before the taps stage, and ``tapcell`` cuts the rows around the
macros only then, so pdngen drew the rails on uncut rows. The router's own
checks did not see it, because these are supply shapes under a macro's
obstruction. The fix is to cut the rows (run the taps stage) before the grid,
which reruns every later stage. The DRC markers (58,538 of m1.2, met1
spacing, and one of m1.7, after 62 minutes) all lie inside SRAM outlines and
have the same cause.

The run's verdict was SIGNOFF FAIL with 23 checks passed, and it wrote
``runs/signoff.csv`` (``--record``): setup slack +0.237 ns, hold slack
-0.066 ns, 44,848 synthesized cells, 2.47 m of wire, 120.6 mW.

Own checks
^^^^^^^^^^

On the final database, with sign-off's SPEF of each corner where timing is
involved, these passed and their self-tests failed as they must: scan shift
simulation (8 chains, 776 x 7 and 75 flip-flops, bit for bit), the four-state
reset run, outline and utilization (2:1, 44.14% at the floorplan), insertion
delay at the port registers (reported, clk_core 3.74 to 5.32 ns at
ss_100C_1v60), and the SRAM read-capture clocks of design review R14 at both
corners.

What was not run
----------------

No metal density fill is drawn. The ECO round named above has not been written
or run.
