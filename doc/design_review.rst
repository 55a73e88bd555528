Salp-PFB design review
======================

The plan was reviewed before design work by reading the requirements and the
plan alone, working concrete cases through it. A second reading of the plan
added the cases A1 to A4. Every finding below changed the specification or the
implementation as its row says. The last column names the testbench run
(``+test=NAME``) or the flow check that shows the fix. A row whose test fails
stays in the table and is listed under *Open items* in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Reading branch 63 first already gives the FFT time order, so a reversal would mirror every carrier. The plan also missed the (−j)^f step per frame and the (−1)^t tap sign, so a tone at bin 5 came out in bins 4 and 6.
     - No reversal. The FIR applies (−1)^t per tap, the rotator adds (−1)^(cf) (−j)^f per bin and frame. Every factor is derived from absolute time in the specification.
     - ``tone`` (without the model), ``workload`` (bin by bin)
   * - R2
     - high
     - A count of 32 per round lets beam order 0,1,2,3 then 3,2,1,0 give beam 3 hops of 64 and 0 samples with no flag.
     - The contract counts 32 samples of each beam between its own cuts, and the rate-error flag checks that window.
     - ``rate``, ``burst``, ``workload``
   * - R3
     - high
     - A toggle handshake rests at req = ack = 1, so a core reset alone replays the last access.
     - Four-phase handshake idle at 0/0. The core-reset flag makes the bridge answer PSLVERR and drop a request in flight. The minimum reset length covers that chain.
     - ``core_reset``, ``reset_both``
   * - R4
     - medium
     - Eleven fill frames are one too few: an enable at cycle 100 gives a first emitted frame whose 13 oldest taps hold power-up data.
     - A frame is emitted only once a full ring (L = 64 x TAPS samples, 320 with five taps) was written since the enable cut. The tag travels with the frame.
     - ``enable``, ``workload``
   * - R5
     - medium
     - The lane rotation changes inside a frame where n − k crosses a multiple of 64, not every two frames.
     - Rotation taken per branch from the upper bits of (n − k) mod L, the sign of each lane selected by the same rotation.
     - ``workload``, ``burst``, mutants on the rotation select
   * - R6
     - medium
     - A map write right after a disable tears a frame still in flight, or meets a rotator read in the same cycle.
     - Enable and disable act at the cut as a tag. The running bit covers frames in flight, and map and coefficient writes answer PSLVERR meanwhile.
     - ``disable``
   * - R7
     - medium
     - With every bin active the read side of the reorder buffer has no source for its tags.
     - Tag store of 2 bits x 64 bins x 2 frames in the reorder buffer, fed by the rotator.
     - ``workload`` (all active), ``burst`` (none active, band edges)
   * - R8
     - medium
     - Two samples at consecutive edges lose one sample while the count still reaches 32. Where the first sample's write is deferred, a second sample that replaces it in the write registers costs the first sample's beam, which kept the contract, its frames.
     - The flag is also set on two samples at consecutive edges. While a deferred write is held, the writer takes no new sample, so the sample one edge later is dropped and only its own, flagged beam loses frames.
     - ``rate``; ``burst`` (round 12: beam 1's sample one edge after beam 0's deferred write, every bin of beam 0 against the model, beam 1's flag alone)
   * - R9
     - high
     - Two of four met3 tracks per row pass the via stacks, so a 200 um corridor gives 74 to 118 tracks against 129 bus nets.
     - A corridor of about 280 um as a placement blockage for all but the bus's own cells, and a met3 budget per cut line.
     - ``make check-corridor`` on the placed and routed databases of every revision (of 412 tracks, at least 263 free at every cut line on run f1's base and on ECO 1, 260 on ECO 2; supply shapes take one track in four, not two), global-route overflow in the runs table. The bus itself runs on met1 in the middle of the corridor, not on met3 (specification, *Soft-decision corridor*).
   * - R10
     - medium
     - Macro pin edges fell 3.8 and 3.0 um from a 6.9 um routing-grid line, where overflow was seen at 2.5 and 3.6 um.
     - Rows placed so that each pin edge lies 0.8 um inside a grid line, recomputed from the die.
     - floorplan check (macro positions)
   * - R11
     - medium
     - 100 um of met4 and 50 um of met3 to a capture register load a dout pin with about 30 fF, over its 27.56 fF.
     - Capture registers within about 100 um of routed wire, or one buffer at the pin.
     - sign-off ``electrical`` at the slow corner (not run yet)
   * - R12
     - low
     - Sign-off utilization reads a point above the floorplan figure, and 10 um margins gave a 1.987:1 die.
     - 44% is the floorplan figure before taps, and the die is exactly 2:1.
     - floorplan check (utilization, outline)
   * - R13
     - low
     - An asynchronous presetn copy in clk_core can cut a perform strobe inside a setup window.
     - The clk_core copy of presetn is asserted and released synchronously.
     - ``apb_reset``
   * - R14
     - low
     - No Liberty arc describes how long SRAM read data stays valid after the rising edge, so static timing does not check the hold side of the capture registers.
     - The SRAM clock pin must lead the latest clock of the registers that capture its read data by at least 0.05 ns at the slow and the fast corner, with the 5% on-chip derates and no output hold credited to the macro (specification, SRAM read capture). Static timing does not cover it.
     - ``make check-sram-clock``, which measures that lead for every read port on the routed database and its extraction at both corners. Run d3 fails it on ``u_coef0`` port 0 (lead −0.056 ns slow, 0.042 ns fast) and ``u_coef1`` port 0 (−0.154 ns slow, −0.009 ns fast), whose readers sit behind the register file's capture gates. The other eleven read ports lead by 0.074 ns or more. The tree stage now delays those two SRAM clocks (specification, SRAM read capture), and on run f1 every read port meets the 0.05 ns lead at both corners, the least slack being 0.032 ns on ``u_coef0`` port 1 at the fast corner.
   * - A1
     - high
     - presetn clears the pclk side, address and data included, while the core still performs the request; rst_core_n clears read data that pclk is capturing.
     - Address, write data and read data registers have no reset and change only while the handshake is idle, and the minimum reset lengths include the time to clear both sides.
     - ``apb_reset``, ``core_reset``, ``reset_both``
   * - A2
     - medium
     - Bins 32 to 63 are the negative frequencies, so a scan from bin 0 splits a carrier on bins 62, 63, 0 and 1.
     - Bins are scanned and carriers counted 32 to 63, then 0 to 31, and a carrier may run from bin 63 into bin 0.
     - ``burst`` (carrier across 63 → 0), ``workload``
   * - A3
     - medium
     - An asynchronous core reset reaches the coefficient and map SRAM input registers at slightly different times, which can write another beam's word.
     - The chip selects of the coefficient and map SRAMs are cleared by a copy of rst_core_n that is asserted and released synchronously, and their address and data registers have no reset, so nothing that the macro samples changes between clock edges.
     - ``scripts/check_structure.tcl`` in CI (no register behind the port 0 inputs of the coefficient and map SRAMs has an asynchronous reset); ``core_reset`` and ``reset_both`` check that no other word changes
   * - A4
     - medium
     - A beam disabled and enabled again between two cuts keeps running at 0, so its map can be rewritten under a live phase state.
     - running stays 1 until a cut has taken the disable and every live frame, fill frames included, has left the reorder buffer.
     - ``disable``

ECO revisions
-------------

The plan of the two ECO revisions (specification, *Revisions*) was read once
more from the specification alone. Rows E1 to E5 concern the physical ECO, and
their figures come from the runs of the ECO scripts on run f1's base
(specification, *Physical plan*). A row that no test covers says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The base scaler is only wires in a flat netlist, so ``in_value[19:4]`` and ``out_value`` may be merged nets, and bits 21, 20 and 3:0 may have been swept as dead logic. "Only the logic between two named nets changes" and "no flip-flop is added" rest on those nets.
     - The ECO 1 script checks, before it changes anything, that every ``in_value`` and ``out_value`` bit of both instances is a driven net, and rebuilds a swept input bit from the last butterfly's select. On run f1's base all 22 and 16 bits of both instances are driven, so nothing was restored.
     - ``make eco1`` on run f1 (its log lists the driven bits), and ``equiv`` of ``signoff/salp_pfb_eco1.toml``, which passes
   * - E2
     - high
     - The physical plan gave no cell ceiling and no count for ECO 2's logic, repeaters, clock and hold buffers. ECO 1 alone is 106 cells in the standalone synthesis.
     - *Physical plan* states the ceiling of 250 cells per ECO and gives the cell table of each run: 103 cells for ECO 1 and 67 for ECO 2 as sign-off counts them (75 with the antenna diodes), none moved.
     - The ``eco_cells`` goal of each sign-off configuration, which passes, and the scripts' own count, which stops a run over 250
   * - E3
     - high
     - The nine new flip-flops are not named as scan cells or given a chain. Chains 0 to 6 must stay within 5%, and five new sinks on clk_core and four on the ``u_access_gate`` net can move the SRAM clock leads.
     - *Physical plan* names the leaf and chain of each new flip-flop: ``out_saturated`` in chain 2, the flags and ``reg_rdata[11:8]`` in chain 1. Chains 0 to 6 are 776, 784, 777, 776, 776, 776 and 776 (1.0% apart). The SRAM leads keep their least slack of 0.032 ns at the fast corner.
     - Scan shift simulation of the ECO 2 netlist (every chain passes), the SRAM read-capture check on both ECO databases (passes), ``frozen`` of ``signoff/salp_pfb_eco2.toml`` (no clock cell added or moved)
   * - E4
     - medium
     - ECO 1 puts a 19-bit increment, a 4-bit compare and a 16-bit select between the stage-5 select and ``out_i``/``out_q``, with no slack given on the routed database.
     - *Physical plan* gives the slack through both steps on the base and after each ECO: at the slow corner setup falls from +3.988 ns to +0.673 ns (I) and from +4.058 ns to +0.891 ns (Q) with ECO 1.
     - ``slack`` of ``signoff/salp_pfb_eco1.toml`` and ``signoff/salp_pfb_eco2.toml``, which pass
   * - E5
     - medium
     - Five nets run from the FFT in the middle of the band to the register file by ``u_hist2``, along or across the soft-decision corridor.
     - The ECO 2 script puts two or three repeaters on each of these nets (22 in all, over 1.0 to 1.5 mm). Decoding the set term per beam next to the FFT (four wires) is an RTL change that is not made, because the ECO scripts are built on the current RTL.
     - ``routing``, ``slack`` and ``electrical`` of ``signoff/salp_pfb_eco2.toml``, which pass. ``make eco2-check-corridor`` on the ECO 2 database leaves at least 260 met3 tracks free for the bus at every cut line (263 on the base).
   * - E6
     - medium
     - The plan did not say what ``reg_rdata[11:8]`` holds on CTRL or other reads, how the bits reach PRDATA with ``pfb_apb_bridge`` outside the change list, nor update the interface table.
     - Other reads load 0 into bits 11:8. The bridge's ``apb_prdata`` register already takes bits 11:8 of ``ack_rdata``, so no pclk flip-flop is added. The interface has a revision note with the bits.
     - STATUS reads with mask 0xFFF in every case of ECO 2, and CTRL reads with all 32 bits checked in ``core_reset`` and ``apb_reset``. Whether one of those CTRL reads falls while a flag is set was not checked, so the CTRL side stays open.
   * - E7
     - medium
     - ``reg_rdata`` is a held bus sampled by pclk, so bits 11:8 widen an existing crossing, and the plan did not carry over its constraint.
     - The max-delay between the clocks in ``constraints/crossings.sdc`` is by clock, so it applies to bits 11:8, and the crossing check names ``u_regfile.reg_rdata`` as a whole. The crossing check is in the ECO 2 sign-off list.
     - ``crossings`` of ``signoff/salp_pfb_eco2.toml``, which passes
   * - E8
     - medium
     - "Set before the first bin leaves" cannot be tested as stated.
     - The flag is 1 from edge E + 1, where E loads the saturating element into the FFT output registers, and the reorder buffer reads a frame only after its last element is written.
     - ``RegfileFlags`` in ``model/test_model.py`` of the ECO 2 copy: a set term sampled at an edge is read as 1 by the next access and not by a read performed at that edge. The FFT side (``out_saturated`` loaded at E) and the order against the first ``bin_valid`` are not tested, because the bench may not reach inside the design.
   * - E9
     - medium
     - "As for the rate-error bits" pointed to a rule the base never states, and "same cycle" and a read while a flag sets were undefined.
     - Both are defined at the clk_core edge at which the access is performed: set over clear, other beams' bits unchanged, and a read at the setting edge returns the old value.
     - ``RegfileFlags``: clear only, set only, set and clear at one edge from 0 and from 1, clear of beam 0 with a set of beam 2, a write of 0, read at the setting edge. It fails with a clear that wins (``--inject clear_wins``).
   * - E10
     - medium
     - The flag counts every bin of an emitted frame, inactive bins included, ignores the rotator's own saturation and has no marker on the bin port.
     - The specification says so, and the RTL is unchanged.
     - ``core_reset`` in ECO 2 (the saturating bin 9 of beam 2 is inactive and the flag reads set), ``disable`` in ECO 2 (beam 3 saturates in the rotator only and every STATUS read expects bit 11 at 0)
   * - E11
     - medium
     - Live frames in flight can set a flag up to three rounds after a cut takes the disable, and after a rate error the frames, and so the flag, are not specified.
     - Firmware clears a disabled beam's flag only after its running bit reads 0. saturation[b] is not specified after a rate error until the beam is disabled and enabled again and the flag is cleared.
     - Specification only. The ``rate`` case in ECO 2 still expects bits 11:8 at 0 after rate errors, which the specification no longer fixes.
   * - E12
     - low
     - Bit 21 differing from bit 20 and large ``|y|`` cannot be reached through the datapath, and the rule is not symmetric (524,280 saturates, −524,296 does not).
     - The specification states the asymmetry. The step is checked alone over all 2^22 inputs.
     - ``ScaleRtl`` in ``model/test_model.py`` of both copies: ``tb/pfb_fft_scale_tb.sv`` checks every input, the ties −8, −24, 8, 24 and the table rows, and its digest equals the model's. It fails with round half up (``--inject scale``). ``scale`` covers I alone, Q alone and −32,768. A block case with I and Q saturating in one element is not in any run.
   * - E13
     - low
     - No reset is stated for ``out_saturated``.
     - It has no reset, and the set term is masked by ``out_valid`` and the emit tag, which the core reset clears.
     - ``core_reset`` in ECO 2 (STATUS read in the first access after the reset), ``apb_reset`` in ECO 2 (presetn alone with a flag set), ``RegfileFlags`` (presetn copy and core reset). presetn during a STATUS clear is not in any run.
   * - E14
     - low
     - Rounding removes truncation's −1/2 LSB bias and changes the expected outputs, and firmware that clears rate errors by writing all ones now also clears the saturation flags.
     - Revision notes for firmware and the demodulator in *Salp-PFB interface*.
     - Documentation only

Release 1.1
-----------

Release 1.0 (commit bc29c08) did not sign off when rebuilt from a clean
checkout on another machine, and its layout carried faults that the chip
would inherit. Rows L1 to L7 are those findings. The changed physical plan
(specification, *Soft-decision corridor*, *ECO whitespace*, *Clock tree* and
*Closure margins and stage checks*) was then read by a reader who had only the
requirements and the specification, and rows F1 to F9 are that reading's
cases. Run r3 is the first release run, ``SIGNOFF_ARGS="--release --record" make
signoff`` in a clean clone of commit 6c95ea3 with an empty build folder. It
stopped in the antenna stage. Runs r3c, r4, r5 and r5b went on towards
sign-off (record of runs r3c to r5b), and rows S1 to S4 are the faults that
they found. Runs r5c, r6 and r6r (record of runs r5c to r7) found rows S5 to
S7 and signed off all three revisions on run r6's build. The clean release
run r9 (record of runs r6x to r9c) signed off the base and found row S8 on
ECO 1. Run r10 found row S9, and the clean release run r12 of the commit with
its fix signed off all three revisions (record of runs r10 to r12r).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - A clean rebuild of commit 5e2fd4f on another machine failed ``antenna`` (``core_rst_n`` at 450.9 against 400 on met1, ``u_apb_bridge/net4496`` at 5,422.9 against 2,778.2 on met4, ``net8160`` at 411.3 against 400), ``electrical`` (``u_coef0/u_macro/dout0[14]`` at 28.94 fF against 27.56) and ``record`` in all three revisions. The closure's second pass had reported the antenna nets and the capacitance miss, and the make went on.
     - Repairs aim at the limits less a margin and each repairing stage checks its rules after its last change and fails the make (*Closure margins and stage checks*). Nets that diodes and jumpers cannot repair get upsized gates.
     - Antenna half: run r3a's antenna stage left no net over the rule after diode rounds at 85% and eight upsized gates. Run r3b: the closure's stage check passed at both corners (setup +0.073 ns, hold +0.091 ns slow, no slew, capacitance or antenna miss). The self-test failed on all five figures when run by hand on run r1's closed database. Sign-off's ``antenna`` and ``electrical`` passed in all three revisions in run r3c (on run r3b's base). Run r4 then failed the antenna stage on one clock net (row S3), and run r5 the closure's hold floor (row S4). Clean release run r12 (commit 574eb34): the closure's stage check passed at both corners on the flow's extraction (slow setup +0.186 ns and hold +0.419 ns, fast hold +0.091 ns, no slew, capacitance or antenna miss), its self-test failed on all five figures as required, and sign-off's ``antenna`` and ``electrical`` passed in all three revisions.
   * - L2
     - high
     - The soft-decision bus ran 338 of its 365 mm between the stages on met1 (runs f1, r1), with 4,371 diodes on 514 pipe nets, although 263 met3 tracks were free.
     - met1 obstructions over the middle region, open only at four buf_8 repeater columns placed by detailed placement at a spacing set by the met3 antenna rule. The corridor check fails below 90% of the bus's horizontal wire on met3.
     - The corridor check on run r3's detailed route passes with 99.8% of the bus's wire on met3 and 291 tracks free. It fails on run r1's base (7.2%), and its self-test passed in a trial on run r1's placement. Run r3c: 99.8% on met3 on the base and both ECO revisions, and the self-test failed on each as required. Run r12: 99.8% on met3 and at least 293 free tracks on the base and both revisions, the self-test failing on each as required.
   * - L3
     - high
     - clk_core reached the port registers 4.92 to 5.34 ns after its pin at the slow corner, because the tree builder delayed the register tree to the gates' subtrees.
     - Gates placed among their registers, built as separate roots and hung on the register tree at a matching depth, port registers aligned to the mean (*Clock tree*).
     - ``flow/clock_report.tcl`` on run r3's clock-tree database (placement parasitics): free registers at a mean of 3.49 ns slow and 1.42 ns fast. Run r3c (routed, sign-off's parasitics): port-register skew 0.32 ns at ss_100C_1v60 within 0.5 ns, clk_core at a mean of 3.30 ns slow and 1.25 ns fast at the port registers; ``clocks`` failed on clock slew (row S2). Run r12 (``make clock-report`` on the flow's extraction): free registers at a mean of 3.264 ns slow and 1.239 ns fast, 6 to 9 levels; clk_core port registers 3.124 to 3.439 ns slow; sign-off's port skew 0.163 ns and ``clocks`` passed (130.5 ps) in all three revisions.
   * - L4
     - medium
     - The STATUS box covered about half of ``u_hist2`` and the FFT-output box a fifth of ``u_map`` and ``u_phase``. ECO 2 placed 27 of its 67 cells outside the boxes.
     - Boxes sized from the ECO cell counts and found by a search for whole rows clear of every macro and halo, blockage and region, within 100 um of their registers (*ECO whitespace*).
     - The floorplan check and its self-test (both boxes over SRAMs must fail) in CI at commit 6c95ea3. Run r3's boxes overlap no macro. Run r3c: ECO 1 placed its cells in its box; ECO 2 placed 14 repeaters outside the boxes (at most 708 um from one) and no other cell; ``frozen`` passed. Run r12: the same, 14 repeaters outside at most 708 um from a box; ``frozen`` passed on both revisions.
   * - L5
     - medium
     - The antenna stage's route stopped with DRT-1231 on ``u_sample_writer/live[1]`` RESET_B in runs f1 and r1, and its retry reported 2,438 violations that the database did not hold.
     - The cause is a wire ending on a router tile border inside the pin. Such nets' wires are taken off before every incremental route, and a stopped route fails the stage instead of running again in the same session.
     - Run r3a: the antenna stage passed, every incremental route ending at 0 violations with no DRT-1231. In run r3 it had stalled at 20 to 32 met1 shorts, because 20 diodes were placed under the corridor's met1 obstructions, which the diode rounds now keep clear (record of run r3). Run r12: four incremental routes of the antenna stage, each ending at 0 violations, and no DRT-1231 in its log.
   * - L6
     - low
     - The integration notes listed the chip's input and output delays under the heading "Block's share".
     - Both sides in named columns, counted from the clock edge at the register nearest the mean arrival.
     - Documentation only
   * - L7
     - low
     - The README named a tag ``release-1.0`` that the repository does not hold.
     - Releases are named by commit.
     - Documentation only
   * - F1
     - high
     - A gate hung at leaf arrival adds its own delay (0.44 to 0.68 ns at the slow corner), so every gated register lands late and no gate is ever early, and the plan delayed only early gates.
     - Each gate is hung at the tree buffer whose arrival plus the gate's own branch comes nearest the free registers' mean, early rather than late, and early gates then get delay buffers.
     - ``flow/clock_report.tcl`` on run r3's clock-tree database: every gate's registers within 0.11 ns of the free registers' mean at the slow corner. Not yet on a routed base.
   * - F2
     - high
     - The stage checks named corners but not modes, and a shift hop from a free to a gated register can miss hold at the fast corner.
     - The flow's constraints leave scan_en and test_mode free, so repair and the stage check time shift and capture paths with the functional ones.
     - Run r3b's stage check passed with the flow's constraints at both corners; sign-off's ``slack`` passed in every mode in run r3c (hold +0.047 ns at ff in scan shift and capture as in func).
   * - F3
     - high
     - A single 1.35 ns slew target ignores the SRAM pins' own limits (0.5 ns default on din, csb, web and clk; 0.04 ns on addr and wmask).
     - The check compares each pin with its own Liberty limit and the 1.35 ns design limit, whichever is lower. addr and wmask stay listed under ``[[timing.macro_pin]]`` with their reason, as before.
     - Sign-off's ``electrical`` passed in all three revisions in run r3c.
   * - F4
     - medium
     - The SRAM LEF has no antenna values, so long nets into the macros pass check_antennas.
     - Already in the flow since release 1.0: a run-time copy of the LEF gives each SRAM input 0.06 um2 of gate, and sign-off reads that copy. Two SRAM clock nets broke the rule on it in a trial, so the SRAM clock buffers now stand beside the pins.
     - Sign-off's ``antenna`` (which reads the copy) passed in all three revisions in run r3c. In a trial on run r1's route the two SRAM clock nets were the leftovers that no diode repairs.
   * - F5
     - medium
     - The 90% rule sums the whole bus, so a dozen nets could still run on met1 above or below the corridor and pass.
     - Not changed. The rule stays a bus-wide sum, as the specification says, and the check prints the lengths per layer. A per-net rule is open.
     - Open
   * - F6
     - medium
     - The boxes are checked only for position at placement, and later stages can fill them again.
     - The floorplan check adds the 100 um distance rule. Free area on the routed base is not measured.
     - Open. Run r3c: ECO 2 placed 14 repeaters outside the boxes on the release 1.1 base (15 cells in a trial on run r1's database).
   * - F7
     - medium
     - A setup target of 0 ns leaves no room for differences between machines (release 1.0 signed off at +0.069 ns).
     - The closure repairs setup to +0.05 ns and its check fails under +0.02 ns on the flow's extraction.
     - Run r3c: sign-off's setup +0.073 ns at ss_100C_1v60, the flow's extraction +0.073 ns.
   * - F8
     - low
     - Self-tests of the project's checks could be read as tests of the build scripts, which the requirements put out of scope.
     - Not changed. Each own check is shown failing once on a bad input, which the project's rules require. The self-tests are make targets, not a test framework.
     - None
   * - F9
     - low
     - At 0.32 to 0.33 ns a level the tree needs 11 to 12 levels to the far corner, so "about 3 ns" was low.
     - The specification gives about 3.5 ns, from six to nine clock cells at 0.40 to 0.50 ns a level as built.
     - ``flow/clock_report.tcl`` on run r3's clock-tree database: 3.49 ns mean at the slow corner, 6 to 9 levels
   * - S1
     - high
     - Sign-off on run r3's base (probe: ``make signoff`` on the build of runs r3, r3a and r3b) failed ``grid``: the 516 repeaters of the soft-decision leg had their 2,064 supply pins on no net, and ``ir`` could not count their current. Detailed placement marked them dont_touch before ``global_connect``, which leaves such cells alone.
     - The repeaters' supplies are tied before they are marked.
     - Own trace of run r3c's final database (the 2,064 pins). On run r5's detailed placement all 516 repeaters have their four supply pins on a net and are dont_touch (own query). Sign-off's ``grid`` and ``ir`` passed on runs r5c and r6r in all three revisions.
   * - S2
     - high
     - The same probe failed ``clocks``: 230 register clock pins at up to 455 ps at the typical corner (limit 150 ps). Leaf nets also carried the long wires (up to 950 um) to the SRAM clock buffers beside the macro pins, and one port register's clkbuf_2 delay buffer was taken as the leaf for ``u_coef0``'s clk0, 539 um away. No flow step looked at the typical corner.
     - A feed buffer beside the leaf drives each SRAM clock wire longer than 150 um, delay buffers are never leaves, and ``flow/clock_slew_check.tcl`` fails the clock-tree stage (placement parasitics) and the closure (slow extraction) on a clock pin over 150 ps at the typical corner, with ``make clock-slew-check-self-test``. The tree's ordinary leaves stay at 0.144 to 0.146 ns, so the margin is about 4 ps (open, *Clock tree*). After run r6r the tree stage splits every leaf over 0.19 ns at the slow corner and checks at 135 ps.
     - Run r5b: the clock tree stage's check read 0.146 ns on placement parasitics and the closure's 0.150 ns on the slow extraction, none over. Sign-off's ``clocks`` passed on the bases of runs r5c (144.8 ps) and r6r (144.8 ps); for the revisions see row S5. Run r7 (clean rebuild) stopped in the closure at 0.151 ns. The leaf split on run r6's placement (trial t8): 12 leaves, 0.146 to 0.126 ns at the tree stage, global route overflow 0, detailed route 0 violations. Clean release run r9 with the split: tree stage 0.126 ns, closure 0.133 ns on the slow extraction, sign-off ``clocks`` 126.3 ps on the base and on ECO 1 (23.7 ps under the limit).
   * - S3
     - high
     - Run r4 (clean clone of commit 0599e41, empty build folder) failed the antenna stage: the third of three diode rounds still added 67 diodes, and its route left ``clknet_leaf_137_clk_core_root`` at a met3 side-area ratio of 2,184 against 400 at ``u_reorder_buffer/read1_valid`` CLK, which neither the jumper round nor upsizing repaired. A fourth round on that database put one diode at the pin (probe).
     - Up to five diode rounds while a round adds diodes, and diode rounds again after the jumper and upsizing routes (*Closure margins and stage checks*).
     - Run r5: the antenna stage passed in five rounds (2,087, 475, 99 and 19 diodes, then none), every route at 0 violations, no net over the rule; no jumper or upsizing was needed.
   * - S4
     - high
     - Run r5 (clean clone of commit 0c2d8d4, empty build folder) failed the closure: its third pass left +0.008 ns of hold at the fast corner against the +0.05 ns floor. 45 clock nets of the tree stage were named like their driving instances, so the flow's SPEF reader dropped their parasitics (STA-1652), and the closure had repaired hold on those figures since run r3b (whose check read +0.100 ns fast where sign-off found +0.047 ns in run r3c).
     - The tree stage names those nets apart from their drivers, and the extraction fails on any net that shares an instance's name.
     - The extraction's name check failed on run r5's antenna database (45 nets). Run r5b: no clash, the closure added 120 hold buffers in its first pass, and its stage check passed at both corners (hold +0.067 ns fast). Sign-off's hold: +0.101 ns on r5c's base, +0.102 ns on r6r's (flow's check +0.061 ns).
   * - S5
     - high
     - Run r5c (sign-off of run r5b's base and its ECO layouts) failed ``clocks`` on ECO 2: 31 register clock pins at up to 155.3 ps at the typical corner. ECO 2 had hung its element flag on the nearest start flop's leaf, which already drove 30 registers at 0.149 ns (clock slew check's method), and all four status flags on one leaf (25 to 29 registers, 0.127 to 0.151 ns). ECO 1 had already moved that full leaf's wires in its incremental route (65.8 to 74.6 fF) without changing its pins, and sign-off read 149.5 ps on ECO 1.
     - ECO 2 tries each new flop's clock pin on the leaves of its signal within 100 um and keeps the one with the lowest slew at the slow corner on placement parasitics (commit 8d87ec0). The base tree's margin stays open (row S2).
     - Run r5d: ``clocks`` passed on ECO 2 laid out by the new rule (147.3 ps). Run r6r: ECO 1 149.0 ps, ECO 2 148.5 ps. The clock slew check on a revision's slow extraction is 5 to 10 ps more pessimistic than sign-off (ECO 1 of r5c: 0.159 ns against sign-off's 149.5 ps), so it is not a make-time check on the revisions; sign-off's ``clocks`` is the only check there.
   * - S6
     - medium
     - Run r6 (clean clone, empty build folder, ``SIGNOFF_ARGS="--release --record" make signoff``) built everything and passed every own step, and its three sign-off commands stopped at once: ``signoff`` refuses ``--release`` with ``--record`` ("write it in a run of your own"). Runs r3, r4 and r5 were started the same way and never reached the commands.
     - The record is written by a run of its own (``--record``) and committed; the release run (``--release``) then compares with it. README and records give that order.
     - Run r6r: the record runs passed (28, 29 and 29 checks) and wrote ``runs/signoff.csv``; the release runs on the same build then passed with ``record`` among their checks. Run r9, from a clean checkout of the commit that holds the renewed record (7144548), passed the base with ``record``; its ECO 1 failed on row S8. Run r9c signed off both revisions, laid out with that fix, on the base of the clean run r9b. Run r12, a clean clone of commit 574eb34 on an empty build folder, passed ``record`` in all three revisions against the record of its commit, and run r12r then renewed the record on run r12b's build, whose databases equal r12's.
   * - S7
     - medium
     - Rebuilds are not bit for bit. Runs r5b and r6 (same cores, same thread count) built the same detailed route and then different antenna diodes; run r7 on other cores differed from detailed placement on. Sign-off's ``record`` counts excepted endpoints, which include the antenna diode pins on the reset nets in scan capture, and the count moved from 1,494 (run r5c) to 1,508 (run r6). Release 1.0's rebuild failed ``record`` at 1,518 against 1,514.
     - The diode pins were endpoints of the reset bound only because it named no end: with ``-from`` the ports alone, every pin without a check that the reset nets reach, each antenna diode among them, became an endpoint of the exception. The bound and its hold cut now end at the registers and the clock gates (``constraints/crossings.sdc``, commit 7144548). The rebuilds still differ in their diodes; the cause of that is not found.
     - ``signoff run --only exceptions,constrained`` with the new constraints on the builds of runs r5c and r6: both passed and both read 1,388 excepted endpoints and 35,924 timed endpoints (they had read 1,494 and 1,508). Against the old constraints the only endpoints dropped were four reset-bypass mux inputs that func's case analysis leaves without a check, and every register and clock-gate endpoint kept its bound (own diff of sign-off's endpoint lists of run r6's base at the typical corner, all three modes). The record was renewed for those two checks on run r6's build (base and ECO 1 1,388, ECO 2 1,452). The clean release runs r9 and r9b, on other diodes than r6, read 1,388 on the base and on ECO 1, and ``record`` passed on both bases (record of runs r6x to r9c). Clean release run r12, on other diodes again, read 1,388, 1,388 and 1,452 on the base, ECO 1 and ECO 2, and ``record`` passed in all three (record of runs r10 to r12r).
   * - S8
     - high
     - Clean release run r9 failed sign-off's ``antenna`` on ECO 1: ``clock_gate_feed_10_net`` on met3 at ``u_rotator/u_gate2/u_cell/CLK``, ratio 1,937 against 400 (run r9b the same). The net has no pin that ECO 1 changes; the revision's incremental route moved its wires. The ECO scripts repaired and checked the changed nets only, so their own ``check_antennas`` found the net and the layout went on.
     - Each ECO antenna round takes the changed nets and every net that ``check_antennas`` names, at 85% of the rule, and the layout fails when a net is still over the rule (``flow/eco_antenna.tcl``, commit a82fdfb).
     - The final check names the net and fails on run r9's ECO 1 database (probe). Run r9c on run r9b's base: ECO 1 put one diode on the net, 0 nets over; ``antenna`` and ``frozen`` (clock tree 0 changes) passed; ECO 2 repaired 12 nets, one of them (``hs_addr[7]``) moved by its own first round's route. ``SIGNOFF_ARGS=--release make signoff`` on that build (run r9c): SIGNOFF PASS for the base, ECO 1 and ECO 2, 44 own steps passed.
   * - S9
     - medium
     - Run r10 (clean clone of commit f4bc197, run r9's machine) routed another base than runs r9, r9b and r10b from the same global placement (``3_place_gp.odb`` and ``3_place_stitch.odb`` equal byte for byte): its detailed placement gave ``input7340`` and ``input7341``, two equal west-corridor input buffers, each other's sites, and its detailed route measured 2,509,965 um against 2,509,925 um, with other diode counts in the antenna rounds. ``flow/detail_place.tcl`` added each fence group's cells in the order of ``lsort -unique`` on their object handles, whose text holds a memory address that changes between runs, and the legalizer visits a group's cells in that order. The SRAM clock step of ``flow/cts.tcl`` sorted the capture leaves the same way before taking the latest.
     - Both lists are sorted by instance name (commit 574eb34). The flow's other sorted lists were read (every ``lsort`` in ``flow/``): they hold names or numbers, and the one list of object handles left (an SRAM port's capture clock pins in ``flow/cts.tcl``) is used only for its least lead, which does not depend on the order.
     - Runs r11 and r11b (commit 574eb34, side by side in clean clones on the next build machine): global placement, detailed placement, clock tree, global and detailed route databases equal byte for byte, with the two buffers at r9b's sites. Runs r12 and r12b: every database from global placement to the final base, ECO 1 and ECO 2 equal byte for byte, and the GDS files equal apart from their date fields; r12's detailed route equals r11's (2,509,919 um). Whether the old machine would now give r9b's route was not tested (it was replaced); the new machine's route differs from r9's by 6 um.

Release 1.2
-----------

Release 1.2 puts a spare-cell fabric into the base, lays out ECO 1 and ECO 2
again on it, and makes ECO 3 on ECO 2's routed database in metal only
(specification, *Spare cells*, *ECO 3: truncation select* and *ECO 3
layout*). The plan was read once for faults before work began, and rows M1
to M5 are that reading's findings. A trial of ECO 3's layout on run r12's ECO
2 database, with 23 spare cells placed there by a probe, found rows T1 to T6,
and run r13 rows T7 and T8, trial t14a row T9, and the release run r15
rows T10 and T11. Release 1.3's layouts of ECO 1, ECO 2 and ECO 3 (runs r17,
r18d and r18r) found rows T12 to T14.
A reader who had only the requirements and the changed specification then
tried to break the spare plan and ECO 3, and rows R1 to R13 are that reading's
cases, with the check made of each. Run r13 is the first development build of the
release 1.2 flow (record of runs r13a to r13r and trial t13), whose ECO 3
layout was not equivalent to the RTL (row T7), and run r14 the second, in
which the fixes of rows T7 to T9 were built and measured (record of run r14).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - ECO 3's select sits on ECO 2's worst path, the scaling step (``u_fft/u_butterfly5/delayed_im[2]`` to ``u_fft/out_q[1]``, +0.081 ns in run r12), and a spare gate in series costs about 0.2 to 0.3 ns at the slow corner, with no resizing allowed.
     - The select's two data inputs are rebuilt in one stage each by a spare a21o and o21ai that replace ECO 1's and2 and nor2. Rich clusters stand at the nearest clear site to each ECO box. ECO 1 sizes its own cells to 1 ns of setup margin on placement parasitics. The trial (row T1) put the merged stage at 0.29 ns of cost, and the sizing gained 0.46 ns on run r12's ECO 1 database (probe).
     - Run r14, with the step gated at every place that reads the top bits (row T7) and the critical nets in guide boxes (row T9): +0.703 ns (``u_scale_i``) and +0.341 ns (``u_scale_q``) of setup at the slow corner on the flow's extraction (``make eco3-paths``); sign-off's ``slack`` passes in run r14r. Run r13's +0.038 and +0.161 ns were of a layout that was not equivalent.
   * - M2
     - high
     - The incremental route moves untouched wires, ECO antenna repair adds diodes, and a jumper goes onto met4, so a held met4 would fail ``frozen``.
     - The changed nets are routed with every other wire held as special wiring, in a session read from DEF, on met1 to met3, and spliced back; the splice fails on any other layer. Spare buf_8 repeaters at most every 800 um and spare diodes handle the antenna rule. ECO 1 and ECO 2 take met4 out of their changed nets' guides.
     - On run r13 the held-wire route did not converge in three attempts; the incremental route with the other nets' guides taken off routed clean, changed no wire on a held layer, and one spare diode mended ``eco3_trunc``. ``frozen`` (``base_layers``, ``layers``) and ``make eco3-layers`` with its self-test pass (record of run r13).
   * - M3
     - high
     - The base flow would delete the spares: detailed placement passes every buffer on a tie to remove_buffers, which takes a named list regardless of do-not-touch, and the tie fan-out repair gives every tied input its own tie.
     - Do-not-touch buffers stay off the removal list, and the tie repair skips do-not-touch ties and nets. The spare check runs on the placed database in CI and on every revision's final database.
     - Run r13's detailed placement inserted the same 47 and 330 tie cells as run r12 and kept all 1,047 spares; ``make check-spares`` passed on its placed and final base. CI (clean clone of 4f9654c) ran ``check-spares-ci`` and its self-test.
   * - M4
     - medium
     - A spare flop on a clk_core leaf cannot serve a pclk register, and a distance counted to any flop would hide it.
     - Spare flops are placed and counted per clock, with pclk flops beside the APB bridge.
     - ``make check-spares``: on run r13's final base every clk_core register lies within 200.2 um of a clk_core spare flop and every pclk register within 194.6 um of a pclk one, against 250 um.
   * - M5
     - medium
     - ``--release`` allows nothing open, so a target left open after three attempts could not coexist with SIGNOFF PASS for all four revisions.
     - Two endings: all four revisions pass, or the base, ECO 1 and ECO 2 pass and ECO 3 ends SIGNOFF OPEN with its pending row. ``make signoff`` lays ECO 3 out as a step of its own, so that its failure leaves the other revisions' sign-off running.
     - ``scripts/run_signoff.sh``; README.
   * - T1
     - high
     - The trial's merged select stage took ``u_scale_q`` from +0.085 to −0.204 ns at the slow corner: 0.10 ns more on ``last_im[21]``'s driver for the wire to the cluster, 0.14 ns in the a21o_2 against ECO 1's and2_0, and 0.05 ns of clock arrival from the probe's own flop on the clock root.
     - ECO 1 sizes its own cells for setup (row M1).
     - Run r13: ``u_scale_q`` +0.161 ns with ECO 3 in place against the trial's −0.204 ns; ``u_scale_i`` is now the least at +0.038 ns.
   * - T2
     - high
     - In run r12, ECO 1 had put ``u_fft/u_scale_i/eco1_net_54`` (21 um) and the select net on met4, so the trial could clear neither pair of select inputs without changing met4.
     - ECO 1 and ECO 2 give met4 no capacity for their changed nets' guides. ECO 3 picks the first pair of select inputs whose nets are off the held layers and fails when none is.
     - Run r13: ECO 1 still put 21 of its 148 changed nets on met4, none of them a net that ECO 3 rewires, so the fix narrows the case and does not close it. Run r14: 22 of ECO 1's 148 and 5 of ECO 2's 95 changed nets have met4 wire, none of them a net that ECO 3 rewires. Run r17, on the base laid out again for the mended sample writer: ECO 1's route put ``u_fft/last_re[19]`` and ``u_fft/last_re[21]``, two of the scaling step's inputs that ECO 3 rewires, on met4 (two and one segments; both are short met1 nets in the base), and ECO 3's layout stopped. From commit 842285b a session of their own routes every net that gained met4 wire again on met1 to met3 (row T12). Run r18d, on run r17's base: ECO 1 took its 27 such nets off met4 and adds met4, met5, via3 or via4 wire to no net of the base, ECO 2 took its five off, and ECO 3 found none of its nets on a held layer and was laid out. Closed.
   * - T3
     - high
     - With every other wire held, the router left three violations against FFT nets beside the scaling steps through 40 iterations.
     - The other nets that the violation report names are routed again with the changed nets, when their wire lies on met1 to met3 and they carry no clock.
     - The trial routed clean in its third round with three neighbours taken up. On run r13 neither the named nets nor every net within 3 um of a violation, nor 1,732 nets released around the change, gave a clean route, and the held-wire session was replaced by the incremental route (row M2).
   * - T4
     - medium
     - Detailed placement's repair sized three spare flops on long scan wires from sdfrbp_1 to sdfrbp_2, and the spare check failed on their masters.
     - Any drive of sdfrbp counts as the spare flop.
     - ``make check-spares`` on run r13's placed and final base.
   * - T5
     - medium
     - A top routing layer of met3 stops the global router on the SRAM pins, which lie on met4 (GRT-0029), in the held session and in ECO 1's incremental route.
     - In the held session, nets without wire are made special too; ECO 1 and ECO 2 take met4's capacity instead of its layer.
     - The trial and run r13's ECO layouts.
   * - T6
     - medium
     - The held session's Tcl commands ran from Python, whose call returns on an error, so a failed global route went on to a route that wrote no report.
     - Each command runs under ``catch`` and raises in Python, and the layout fails without a violation report.
     - The trial.
   * - T12
     - high
     - ECO 1 and ECO 2 route with met4 as the top layer, and taking met4's capacity out of their guides does not keep their nets off it (row T2). Routing the nets again on met1 to met3 in the same session left 4 of 28 nets on met4 after three rounds, because the router keeps the top layer of the session's first detailed route.
     - Each revision hands its routed database to a session of its own (``flow/eco_finish.tcl``), whose first detailed route takes every net that gained wire on met4 or a via above met3 since the start database, guides it in one box on li1 to met3 with the other nets' guides set aside, and routes it with met3 as the top layer (``flow/eco_low_route.tcl``). The revision fails when such a net remains.
     - Probe on run r17's ECO 1 database: a session of its own routed all 27 nets on met1 to met3 in one round. Run r18d (commit 842285b on a copy of run r17's base): ECO 1 took 27 nets off met4, and its database adds no wire on met4, met5, via3 or via4 to any net of the base; ECO 2 took 5 (two of them ECO 1's nets that ECO 2's route had moved). Run r18, a clean clone with 842285b, gave ECO 1's database byte for byte.
   * - T13
     - medium
     - A net routed on met1 to met3 in place of its met4 hop can break the antenna rule (ECO 2's ``u_regfile/eco2_net_7``, met2 side area 709.8 against 400), and ``repair_antennas`` stopped with a segmentation fault in ``grt::GlobalRouter::mergeSegments`` in the finish session.
     - The finish session places a diode_2 at the first pin that ``check_antennas`` names, legalized with every other cell locked, joins it to the net and routes the net again on met1 to met3, up to three rounds.
     - Run r18d: one diode, 2.7 um from ``eco2_repeater_15``, and no net over the rule after one round; sign-off's ``antenna`` on ECO 2 (run r18r).
   * - T14
     - high
     - ECO 3's trunc inverter (an inv_2 spare) drove the first hop of the run to the FFT output itself, and the buf_8 aimed at the run's midpoint was taken 282.1 um from that point, over an SRAM: 215.6 fF against the inv_2's 209.7 fF limit at 1.537 ns of slew, and sign-off's ``electrical`` failed at the slow corner (run r18r).
     - The run starts at a buf_8 spare beside the inverter and ends at the one nearest the FFT output; between them the script takes the shortest chain of free buf_8 spares whose hops are at most 800 um, centre to centre, and stops when there is none (commit 579570e).
     - Run r19d on run r18d's ECO 2: ``spare_c30_buf8_0`` (3.0 um from the inverter), ``spare_c34_buf8_0`` and ``spare_c51_buf8_0``, hops of 711 and 774 um, no net over the antenna rule. Run r19r: sign-off's ``electrical`` passes (28 of 28 items) and ``salp_pfb_eco3`` gives SIGNOFF PASS.
   * - R1
     - high
     - Gating the select input S alone leaves the chosen data input live, so negative or positive values would saturate with the select at 1.
     - Checked: the fallback forced two inputs, S low with A0 high or S high with A1 high, which clears the select. From run r14 the script has no fallback: it rebuilds A0 and A1 and stops when either net has wire on a held layer.
     - Runs r13 and r14 rebuilt A0 and A1 of both steps.
   * - R2
     - high
     - A base net that ECO 3 taps (core reset, ``req_wdata[8]``, the CTRL decode) may carry met4, and ECO 3 then stops.
     - Not fixed: routing only the new branch with the net's old wire held is not built. The layout fails with the net's name.
     - Runs r13 and r14: none of the base nets that ECO 3 rewires had wire on a held layer. Run r17: the layout stopped on ``u_fft/last_re[19]``, a net that ECO 1 had routed onto met4 (row T2). From commit 842285b ECO 1 and ECO 2 add no met4 wire (rows T2 and T12), and in run r18d none of the nets that ECO 3 rewires had wire on a held layer. A base net that ECO 3 taps with met4 wire of the base's own route would still stop it. Open.
   * - R3
     - high
     - The gate plan depends on ECO 1's mapping (mux2i with and2 and nor2 inputs) and on net names.
     - The script checks each named net and the master of each cell that it rewires and stops on a mismatch.
     - ``make eco3-anchors-self-test`` on run r14's ECO 2 database: the unchanged database gives every anchor, and a renamed select net, the bit 21 inverter fed from bit 20, bit 15's a31oi fed from bit 19 and the select's A0 fed from bit 19 each stop the script with its own message. Its first run found that a missing select net stopped the script without naming it; the script now names it.
   * - R4
     - high
     - The layer comparison's self-test compared ECO 2 with ECO 1, which differ in placements, so a comparison blind to met4 would pass it.
     - The self-test adds a box on met4, via3, via4 and met5 of ECO 3's GDS in turn and each must be named; a box on met3 alone must pass.
     - The self-test passed on run r12's ECO 2 GDS against itself (probe). ``make eco3-layers-self-test`` passed on run r14's ECO 3 GDS and in the release run r15.
   * - R5
     - medium
     - The spare check's reach case moves a register 1,000 um, which may land near another cluster or off the die; no case covers a tie without do-not-touch or a used flop counted as free.
     - Not changed: the reach case failed as required on run r13's placed database (1,165.2 um), and the check counts only unused flops for reach.
     - ``make check-spares-self-test`` in CI. From run r14 it also clears dont_touch on a tie (rule dont_touch must fail) and takes both pclk spare flops into use by their D pins (rule reach must fail); both failed as required on run r14's placed base and ECO 3.
   * - R6
     - high
     - ECO 3 gets no scan or crossing check, and the tie of the spare flops' RESET_B is not stated.
     - ``make signoff`` runs the scan shift and four-state simulations and every own check on ECO 3, sign-off runs ``crossings`` in its configuration, and the specification states RESET_B high with SCD, SCE and CLK left to stitching and the tree.
     - Run r13: the scan shift and four-state simulations of ECO 3's netlist and sign-off's ``crossings`` pass.
   * - R7
     - medium
     - Neighbours routed again get no antenna repair, and a clock net could be one.
     - The antenna check covers every net, and a net over the rule that is not routed by the revision stops it; clock nets are never taken up. Repair is to the full rule, not 85%.
     - Run r14: the route converged in one round with no net over the full rule, and sign-off's ``antenna`` passes. The 85% margin of the other stages is not applied here. A probe on run r15's ECO 3 database (OpenROAD ``check_antennas -verbose`` on each rewired net, each layer's ratio over its required ratio) found the worst of the 42 nets that still connect pins at 38% of the rule (``u_regfile/eco2_net_29``, met2 side area, 152.7 of 400), so this layout keeps the margin, but the script does not hold a later one to it. Open.
   * - R8
     - medium
     - The rich cluster's distance to its box is not bounded, and ``round_up``'s slack cites no run.
     - ``make eco3-paths`` reports every new net and the scaling steps at both corners.
     - ``make eco3-paths`` on runs r13 and r14. The spare check now holds each ECO box to a rich cluster within 100 um, centre to centre (run r14: 66.8 and 67.3 um), on the base's placed database (CI: ``make check-spares-ci``), and its self-test moves a box 1,000 um away, which must fail; the final databases hold no ECO box, and the check says that it does not judge the rule there.
   * - R9
     - medium
     - Hold from ``trunc`` on an ungated leaf to ``reg_rdata[8]`` on the later access clock, with no delay cell among the spares.
     - The layout checks hold at both corners into the new flop inputs and puts a spare buf_4 in front of a pin under 0.05 ns.
     - Run r13: +0.459 and +0.416 ns of hold at the fast corner at the flop's D and ``reg_rdata[8]``, so no buf_4 went in; sign-off's ``slack`` passes.
   * - R10
     - medium
     - Wrapping and no flag under the select are not tested beyond the filters' range.
     - The unit check of the scaling step covers every ``in_value`` with the select at 0 and at 1.
     - ``eco-model-test`` and ECO 3's bench.
   * - R11
     - low
     - The CTRL hit of a read is an address match without a direction.
     - Checked: the RTL loads ``reg_rdata`` on every access, writes included, with the CTRL value on a CTRL hit, so the address match is the RTL's term.
     - ``equiv`` of ECO 3.
   * - R12
     - low
     - The regular set's count read 20 for 19 cells.
     - Corrected in the specification.
     - ``python3 scripts/check_docs.py``.
   * - R13
     - low
     - The spares and ECO 3 trace to no requirement.
     - They are release 1.2's request.
     - README.
   * - T7
     - high
     - Run r13's ECO 3 layouts differ from the RTL under the select. Gating the named net ``round_up`` left the output rounding, since ECO 1's mapping uses bit 3 of the step's input in three more cells; with bit 3 gated at every pin of the step, bit 15 of ``out_i`` and ``out_q`` still comes out wrong (``gatesim``: ``q -7894`` for ``24874``), and ``equiv`` finds all 32 output registers different, since the mapping gives every output bit its saturated value through an o31ai that reads bits 19 to 21 apart from the forced mux2i.
     - Each place where ECO 1's mapping reads the top bits is gated: the select's inputs as before, a spare nor2 in place of the inverter of bit 21 at the saturated value's o31ai, a spare a21oi and and2 at bit 15's a31oi, and bit 3 through a spare mux2. Gating the step's inputs through mux2 cells was set aside, since it puts a gate in series on bits 20 and 21. The script checks the mapping by master and connection and stops on any other.
     - ``make eco3-scale-eval``: ECO 3's final netlist of run r14 gives the RTL's output and flag on all 2^22 inputs of each step with ``trunc`` at 0 and 1; its self-test fails on ECO 2's netlist. Run r14r: sign-off's ``equiv``, ``rtl`` and ``gatesim`` of ECO 3 pass, and ``salp_pfb_eco3`` gives SIGNOFF PASS (30 checks).
   * - T8
     - high
     - The spares cost the base its SRAM read-capture lead: on run r13's base ``make check-sram-clock`` fails at four ports at the fast corner (worst −0.033 ns at ``u_phase`` port 1) and at one at the slow corner, against +0.004 ns in run r12. The tree stage sets the lead on placement parasitics, and the long SRAM clock wires came out about 0.3 ns faster once extracted.
     - Each closure pass measures every port's lead by the own check on its input's extraction at each corner and puts clkbuf_2 delays in front of the SRAM clock buffer of each port under 0.10 ns (specification, *SRAM read capture*).
     - Run r14: the first pass put 10 delays in front of six ports; ``make check-sram-clock`` on the final base passes at both corners with the least lead 0.105 ns at the fast corner (``u_coef0`` port 1), and on ECO 1, ECO 2 and ECO 3 (record of run r14).
   * - T9
     - high
     - With the step gated correctly, the global route took a rebuilt select input 245 um round the dense FFT area between cells 56 um apart, and the scaling steps missed setup by 0.131 and 0.186 ns at the slow corner (trial t14a on run r13's ECO 2 database).
     - The nets on the steps' critical paths get one guide box each, the box of their cells widened by one global-route cell, on li1 to met3, in place of the global route's guides; each spare is taken by the least sum of distances to the cells of its nets.
     - Trial t14b: +0.725 and +0.224 ns. Run r14: +0.703 and +0.341 ns through ``u_scale_i`` and ``u_scale_q`` at the slow corner (``make eco3-paths``).
   * - T10
     - medium
     - The closure check's self-test takes every diode off its net in memory so that the antenna figure must fail. With the spare fabric it reached a do-not-touch spare diode, which the database will not disconnect (ODB-0370), and stopped before the antenna figure, so the self-test saw four of five figures fail and failed. No run before the release run r15 had run it on a base with spares.
     - The self-test leaves the do-not-touch diodes on their nets: the spare diodes sit on their cluster's tie net and protect no gate (commit 573bebc). The check itself, which the closure runs, takes no diode off and is unchanged in effect.
     - Run r15: ``make closure-check-self-test`` failed in the release run, its only own step that failed. Run r15s, the same build at commit 573bebc: the closure ran again (its check is one of its inputs) and gave the same database byte for byte, and the self-test took 2,638 diodes off, left the 118 spare diodes, and saw all five figures fail as required. Run r17, the clean release run of release 1.3 (commit 8359f8b, which holds 573bebc): the self-test passed in the make.
   * - T11
     - medium
     - Sign-off's port skew at the slow corner reads 0.368 ns in the base of release 1.2 (limit 0.5 ns) against 0.163 ns in release 1.1 (run r12). The latest port registers are the head of a clk_core scan chain, ``u_fft/u_stage0/u_butterfly/line_re[44]`` (3.777 ns on the flow's extraction against a mean of 3.338 ns over the port registers), and the valid flops of the bin and soft-decision outputs (3.562 and 3.584 ns). The clock tree stage aligned them within its 0.25 ns window on placement parasitics, and moved ``bin_valid`` to another leaf at an expected +0.196 ns.
     - Not fixed in release 1.2. The cause was not traced further; the spares' stitching gave the chains other heads than in release 1.1, and the extraction moves the long clock wires as it did at the SRAMs (row T8).
     - Run r15: sign-off's ``clocks`` passes in every revision (0.368, 0.367, 0.366 and 0.366 ns); ``make check-port-skew`` reports the arrivals. Run r17 (release 1.3): 0.345, 0.344 and 0.344 ns in the base, ECO 1 and ECO 2, the latest being ``u_sd_pipe/sdo_valid`` (3.674 ns on the flow's extraction), ``u_reorder_buffer/bin_valid`` and ``read1_last`` at a scan chain's head (3.666 ns) against a mean of 3.328 ns. Open.
