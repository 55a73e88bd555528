Salp-PFB integration notes
==========================

This note is for you if you place ``salp_pfb`` in the demodulator chip. The
function is in *Salp-PFB specification* and the ports and registers in
*Salp-PFB interface*. The block has four revisions: the base, ECO 1 with
rounding and saturation at the FFT output, ECO 2 on top of it with the
sticky saturation flags in STATUS, and ECO 3 on top of ECO 2 with a CTRL bit
that selects the base's truncation, made from spare cells in metal only
(*Revisions* in the specification). Each revision has its own sign-off
configuration. Release 1.3 mends the sample writer. Its four revisions
gave SIGNOFF PASS under the release bars in one clean release run, run
r19. The
README says what is signed off and what is open, with the run and commit of
each figure. ``make
handoff`` builds the hand-off views of every revision that has a routed
database.

Outline and pins
----------------

The block is a 2:1 rectangle of 3151.68 x 1575.84 um (runs r12, r15 and r17) with
its long edges north and south. The outline is the same in every revision,
because the ECOs keep the outline, the pins and the pin order; sign-off's
``frozen`` holds each ECO revision to them. In run r17 the standard cells and
the nine SRAMs fill 45.29% of the core in the base, 45.30% in ECO 1 and
45.32% in ECO 2 (own outline check; 44.15% at the floorplan). The pin order is
``flow/pin_order.cfg``:

=======  =============================================================
Edge     Pins
=======  =============================================================
North    clocks, resets, ``smp_*``, ``apb_*``, ``test_mode``, ``scan_*``
South    ``bin_*``
West     ``sdi_valid``, ``sdi_data`` on met3, inside the corridor
East     ``sdo_valid``, ``sdo_data`` on met3, inside the corridor
=======  =============================================================

The soft-decision bus needs straight horizontal tracks from the acquisition
block on the west to the decoder on the east. Keep the chip's own wiring over
the block off met1 to met4.

Power
-----

The block's supply pins are its met5 horizontal straps, which are part of the
chip grid. Connect the chip grid to them on met5.

Sign-off gives each revision's power at the typical corner (tt_025C_1v80)
on the testbench's workload run, here from run r19. The activity comes from a simulation without cell
delays, and glitch power is not included. Each SRAM is charged with the power
of the macro's typical-only Liberty view plus the 5 mW per SRAM that the
specification assumes, so the power figures are estimates. The static drop
inside the block is computed at that power with ideal supplies on every met5
strap, not with the chip's bumps, and is an estimate as well.

============================  ==========  ==========  ==========  ==========
Figure (estimates)            Base        ECO 1       ECO 2       ECO 3
============================  ==========  ==========  ==========  ==========
Power, total                  119.63 mW   119.67 mW   119.71 mW   119.72 mW
Power in the nine SRAMs       71.15 mW    71.15 mW    71.15 mW    71.15 mW
Clock power                   12.30 mW    12.31 mW    12.33 mW    12.33 mW
Static drop on VGND           0.702 mV    0.702 mV    0.702 mV    0.702 mV
                              (0.039%)    (0.039%)    (0.039%)    (0.039%)
============================  ==========  ==========  ==========  ==========

Release 1.1's base read 118.67 mW in run r12. Release 1.2's base reads
1.12 mW more: 0.79 mW in the clock network and 0.41 mW in the flip-flops,
which now include 118 clocked spare flops, against 0.08 mW less in the
combinational cells (sign-off's power groups of runs r12 and r15). Release
1.2's ECO 3 read 119.87 mW in run r15. The drop figures above are
sign-off's worst rail.

The 3% drop limit of the specification holds on each rail and is shared
between the block and the chip grid above it. Agree the split before the chip
grid is drawn.

Clocks and resets
-----------------

``clk_core`` (75 MHz) and ``pclk`` (50 MHz) are asynchronous to each other.
Port budgets count from the mean clock arrival at the block's registers
(*Timing budgets* in the specification). The constraints give your chip's side
of each port as the input or output delay, measured from the clock edge at the
block's register nearest that mean arrival. The block's side is the rest of
the period, from the port to its register or from its register to the port.

=====================  ==================  ==============  ==================
Ports                  Chip's side         Block's side    Clock and period
                       (input or output
                       delay)
=====================  ==================  ==============  ==================
``smp_*`` in           5.3 ns              8.0 ns          clk_core, 13.333 ns
``apb_*`` in and out   8.0 ns              12.0 ns         pclk, 20 ns
``bin_*`` out          6.0 ns              7.3 ns          clk_core
``sdi_*`` in           6.7 ns              6.6 ns          clk_core
``sdo_*`` out          5.3 ns              8.0 ns          clk_core
=====================  ==================  ==============  ==================

Your chip must bring the clocks to the block's ports so that the block's
insertion delay below is counted once. In release 1.0 (run f1, on the flow's
extraction of the closed database) the clock arrival at the port registers
is:

==========  =====================  =====================
Clock       ss_100C_1v60           ff_n40C_1v95
==========  =====================  =====================
clk_core    4.917 to 5.343 ns      1.824 to 2.018 ns
pclk        0.973 to 1.009 ns      0.374 to 0.391 ns
==========  =====================  =====================

The clk_core spread is within the 0.5 ns port-register skew limit of the
specification at both corners. ECO 1 leaves these arrivals as they are. ECO 2
hangs its new flip-flops on three existing leaves, and clk_core then arrives
between 4.926 and 5.345 ns at the slow corner and between 1.826 and 2.017 ns
at the fast one (own check on each revision's extraction; the release run's
record gives the figures of its build).

Release 1.1 builds a shallower tree (specification, *Clock tree*). On run
r12's closed base (the clean release run of release 1.1; own port-skew check
and ``make clock-report`` on the flow's extraction), clk_core reaches its port
registers as follows, and the chip should plan its clocks on these figures:

==========  =====================  =====================
Clock       ss_100C_1v60           ff_n40C_1v95
==========  =====================  =====================
clk_core    3.124 to 3.439 ns      1.182 to 1.280 ns
pclk        0.967 to 1.005 ns      0.373 to 0.390 ns
==========  =====================  =====================

By group at the slow corner: sample inputs 3.124 to 3.320 ns, soft-decision
inputs 3.157 to 3.338 ns, soft-decision outputs 3.191 to 3.328 ns, bin outputs
3.260 to 3.326 ns, scan inputs 3.141 to 3.439 ns. The free registers lie at
2.438 to 3.781 ns (mean 3.264 ns) slow and 0.922 to 1.429 ns (mean 1.239 ns)
fast, in 6 to 9 clock cells. Sign-off's port skew on that base is 0.163 ns
(run r9's base, built by the flow of commit 7144548 on another build machine:
clk_core 3.125 to 3.478 ns slow, port skew 0.210 ns).
ECO 1 changes no clock net's pins; ECO 2 hangs its nine flip-flops on four
existing leaves (specification, *ECO 2*).

Release 1.2 adds the spare flops to the tree and delays some SRAM clocks, and
release 1.3 moves registers off trunk nets (specification, *Spare cells*,
*SRAM read capture* and *Clock tree*). On run r17's closed base (the clean
release run of release 1.3; own port-skew check and ``make clock-report`` on
the flow's extraction), clk_core reaches its port registers as follows, and
the chip should plan its clocks on these figures:

==========  =====================  =====================
Clock       ss_100C_1v60           ff_n40C_1v95
==========  =====================  =====================
clk_core    3.073 to 3.674 ns      1.160 to 1.375 ns
pclk        0.973 to 0.998 ns      0.375 to 0.385 ns
==========  =====================  =====================

By group at the slow corner: sample inputs 3.191 to 3.247 ns, soft-decision
inputs 3.145 to 3.364 ns, soft-decision outputs 3.337 to 3.674 ns, bin
outputs 3.231 to 3.666 ns, scan inputs 3.073 to 3.666 ns. The free registers lie at
2.937 to 3.720 ns (mean 3.328 ns) slow and 1.114 to 1.399 ns (mean 1.264 ns)
fast, in 7 to 8 clock cells.
Sign-off's port skew is 0.345 ns at the slow corner (limit 0.5 ns), wider
than release 1.1's 0.163 ns: the valid flops of the bin and soft-decision
outputs and a scan chain's head arrive late (design review row T11). ECO 1
and ECO 2 keep the port registers' arrivals (sign-off's port skew 0.344 and
0.344 ns).

The release 1.0 figures above are kept for comparison only. On run r3c's routed base (an earlier state of the
release 1.1 flow, sign-off's own parasitics), clk_core reached its port
registers at a mean of 1.88 ns at tt_025C_1v80.

Hold each reset for at least 160 ns in functional mode. After ``rst_core_n`` rises,
samples are accepted from the second ``clk_core`` edge after the first one that
samples it high.

Bring-up
--------

1. Release both resets.
2. Write the coefficients (COEF0 to COEF2) and the channel map (MAP) of every
   beam that you will use. The SRAMs power up with arbitrary contents.
3. Start the sample stream: at most one sample every other cycle and exactly
   32 samples of each beam between its cuts.
4. Set the beam's CTRL enable bit. Its first frame leaves about ten rounds
   later, once the ring is full.

To change a beam's map or filter, clear its enable bit, wait until its STATUS
running bit reads 0, write the words, and enable it again.

What the revisions change for you
---------------------------------

No revision changes a port, a pin, the outline, the clock tree or a timing
constraint.

- ECO 1 rounds each FFT output to the nearest value, ties to even, and
  saturates it to 16 bits, where the base truncates it. Every bin that leaves
  the block can differ from the base's by one step of the last bit, and bins
  that would wrap in the base now stay at 32,767 or −32,768. The latency and
  the throughput stay those of the base.
- ECO 2 adds the sticky flags ``saturation[3:0]`` in STATUS bits 11:8, one per
  beam, set when the ECO 1 scaling saturates I or Q of an element of an
  emitted frame of that beam, and cleared by writing 1 to the bit. Bits 11:8
  read 0 in the base and in ECO 1, so software that writes 0 there behaves as
  before. ``rst_core_n`` clears the flags; ``presetn`` alone leaves them.
  Clear a disabled beam's flag only after its ``running`` bit reads 0. The
  rules for a clear that meets a new saturation are in the specification
  (*ECO 2: saturation flags*).
- ECO 3 adds CTRL bit 8 (``trunc``), which selects the base's truncation in
  place of ECO 1's rounding and saturation, for comparison with a
  demodulator model written for the base. Change it only while every beam is
  disabled and its ``running`` bit reads 0. ECO 3 is made from spare cells in
  metal and via layers only (met1 to met3 and the vias below met3): a mask
  change of ECO 2 on li1, met1, met2, met3 and their vias, with met4, met5,
  via3, via4 and every placement as ECO 2 left them. In release 1.3 it takes
  21 spare cells and rewires 43 nets (run r19).

Spare cells
-----------

From release 1.2 the base carries spare cells in clusters spread over the
standard-cell area, 1,085 cells in 61 clusters in release 1.3 (run r17;
``runs/r17_spares.png``), clear of the SRAMs,
the soft-decision corridor and the ECO boxes. Every register lies within
250 um of a spare flip-flop on its own clock. A cluster holds inverters,
NAND, NOR, AND, AND-OR, XOR and mux2 gates, a buf_4, a buf_8, two diodes, a
tie cell and resettable scan flip-flops (sdfrbp), which hang on their
clock's tree and sit on the scan chains. Two richer clusters stand beside
the FFT output registers and the register file. A later change of function
can use them in metal and via layers alone; the specification's *Spare cells*
lists the sets, and ``make check-spares`` reports which spares a database
uses. The spares are 2.1% of the placed cells (power in *Power* above).
ECO 1 and ECO 2 take none, so in release 1.3 all of them are free (ties
counted): 120 clk_core and 2 pclk flops, 47 buf_8 and 61 buf_4 repeaters, 122
diodes, 126 inverters, 112 nand2, 112 nor2, 49 and2, 63 a21o, 49 a21oi, 49
o21ai, 49 xor2, 63 mux2 and 61 ties. Every clk_core register lies within
218.0 um of a spare flop and every pclk register within 189.7 um (run r17).

Checking a bit-true model against ECO 1
---------------------------------------

The first ECO revision changes the FFT output scaling from truncation to
rounding half to even with saturation (*Revisions* in the specification). You
can compare your own bit-true model of the channelizer with the vectors of that
revision before you approve it.

``make eco-sources`` writes the revision's sources to ``build/eco1/src``. Its
case files in ``build/eco1/src/tests/cases`` hold, for each case, the APB
configuration, the sample on every clk_core edge, the timed register accesses,
and every bin that leaves the block, in order. The format is in *Salp-PFB
verification* (*Case files*). Feed the configuration and the samples to your
model, with the first sample word at edge 256 x R0, and compare its bins with
the expected words, beam, bin index, carrier, last bit, I and Q.

Start with ``scale.hex``. In that case each bin's phase increment cancels the
rotator's step, so every bin leaves with the scaled FFT value unchanged, and a
difference points at the scaling itself. It holds 6,784 bins: random samples on
beam 0, tones on beams 1 to 3 that put one bin a frame at values just inside
and just beyond the 16-bit range on I or on Q (±32,767.5 and −32,768.5
included), and about 700 values that fall exactly halfway. The other cases
(``workload``, ``burst``, ``enable`` and ``disable``) then check the scaling
behind the rotator with random increments.

The reference is ``build/eco1/src/model/pfb_model.py`` (function
``scale_round_saturate``), and ``python3 model/gen_cases.py`` in that folder
writes the files again.

Test
----

Full scan has eight chains on ``scan_in`` and ``scan_out``. Chain 7 is on
``pclk``; chains 0 to 6 are on ``clk_core``. Both scan modes run both clocks at
20 MHz with ``test_mode`` at 1. In scan capture, pulse only one of ``clk_core``
and ``pclk`` in each capture cycle and hold ``rst_core_n`` and ``presetn`` high.

=======  ==========  ===========================================
Chain    Clock       Flip-flops
=======  ==========  ===========================================
0 to 6   clk_core    793 or 794 each in the base of release 1.3
                     (run r17, spare flops included; release
                     1.1: 776 each); in ECO 2 chains 1 to 3
                     hold 801, 794 and 794
7        pclk        77 (release 1.1: 75)
=======  ==========  ===========================================

The chains are stitched after placement in the order of a curve over the die,
so a chain's order follows the layout, not the design hierarchy. Each
``scan_out`` bit is gated by ``test_mode`` and reads 0 in functional mode. The
chain order of a build is in ``build/flow/reports/3_scan_chains.txt``, and
``make scan-sim`` shifts a pattern through every chain of the final netlist.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its routed database:
the base's from ``build/flow/6_final.odb`` into ``build/handoff``, ECO 1's from
``build/eco1/6_final.odb`` into ``build/eco1/handoff``, ECO 2's from
``build/eco2/6_final.odb`` into ``build/eco2/handoff`` and, from release 1.2,
ECO 3's from ``build/eco3/6_final.odb`` into ``build/eco3/handoff``. Each SDC
file and each timing model is written in an OpenROAD session of its own.
``make handoff-base`` writes the base's views alone, and ``make
eco1-handoff`` to ``make eco3-handoff`` one revision's. Each folder holds the files of the
table, and you can build one view of the base alone with its target.

==============================  ===================  ===================================
File                            Target               Contents
==============================  ===================  ===================================
``salp_pfb.gds``                ``handoff-gds``      Layout as streamed by the flow, with
                                                     the SRAM layouts
``salp_pfb.lef``                ``handoff-lef``      Abstract with the outline, the
                                                     signal pins and the met5 supply
                                                     straps. Every layer from li1 to
                                                     met5 is blocked over the outline.
``salp_pfb.v``                  ``handoff-netlist``  Netlist without supply pins. Taps,
                                                     fill and decaps are left out.
``salp_pfb.pg.v``               ``handoff-netlist``  Netlist with supply pins and every
                                                     cell, for LVS
``salp_pfb_slow.lib``           ``handoff-lib``      Timing model at ss, 1.60 V, 100 C
``salp_pfb_fast.lib``           ``handoff-lib``      Timing model at ff, 1.95 V, -40 C
``salp_pfb_slow.spef``          ``handoff-spef``     Parasitics extracted by OpenRCX
                                                     with the kit's maximum rules
``salp_pfb_fast.spef``          ``handoff-spef``     The same with the kit's minimum
                                                     rules
``salp_pfb_func.sdc``           ``handoff-sdc``      Functional constraints as read
                                                     after the clock tree
``salp_pfb_scan_shift.sdc``     ``handoff-sdc``      Scan shift constraints, the same
``salp_pfb_scan_capture.sdc``   ``handoff-sdc``      Scan capture constraints, the same
``salp_pfb.odb``                ``handoff-odb``      The routed database with filler
==============================  ===================  ===================================

The two SPEF files come from the extraction that the closure stage and the
project's own timing checks use (``flow/extract.tcl``), with the kit's OpenRCX
rules for maximum and minimum wires. Sign-off extracts its own.

Each timing model is written in an OpenROAD session that has loaded the cell
Liberty of its own corner, the SRAM view, the SPEF and the functional
constraints with propagated clocks. Only that corner is loaded, because with
both corners in one session the fast model takes the slow clock-to-output and
hides hold misses in your chip. The models cover the functional mode, with
``test_mode`` and ``scan_en`` held at 0.

The models are written without the ``sky130_fd_sc_hd__buf_2`` input drivers of
the block's constraints. The driver's delay would otherwise be counted into
every arc from a clock or data input, and your chip adds the delay of its own
driver. The models do contain the block's derates (5% for on-chip variation and
10% on the SRAMs), so a derate that you set at the chip level is applied on top
of them. The SRAM has a typical view only, so the models' figures for paths
through an SRAM are estimates.

The SDC files keep the input drivers and the 10 fF output loads with which
the block is timed. Both scan modes run both clocks at 20 MHz.
``salp_pfb_scan_shift.sdc`` holds ``test_mode``, ``scan_en`` and both resets by
case analysis, and ``salp_pfb_scan_capture.sdc`` holds ``test_mode`` and
``scan_en`` only and leaves the resets free. Each port delay refers to the
register nearest the mean clock arrival at the slow corner
(``-reference_pin``).

The abstract carries no antenna data, so ``check_antennas`` in your chip does
not see the gates behind the block's input pins. Add ``ANTENNAGATEAREA`` to the
input pins in a copy of the LEF before you route, so that antenna repair in your
chip covers the nets into the block.

Before the block is routed, you can write early views from another database
with ``HANDOFF_DB`` and ``HANDOFF_PARASITICS=placement``. The timing models and
the SDC then rest on placement estimates, and there is no SPEF or GDS. Only a
database with a clock tree gives usable clock latencies.
