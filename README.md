# Salp-PFB

Salp-PFB is the four-beam polyphase channelizer of a return-link burst
demodulator: each beam's spectrum is split into 64 bins, twice oversampled,
every bin is rotated by its carrier's frequency offset, and the bins of active
carriers leave in carrier order. It is one flat sky130hd block (`salp_pfb`) at
75 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, an APB3 port on a
50 MHz clock, and a 128-bit soft-decision bus that passes from the west edge to
the east edge through two register stages.

![Cells by unit on the final base of run r17 (release 1.3), with the SRAMs, the soft-decision corridor and its four repeater columns, and the ECO boxes clear of the SRAMs](runs/r17_units.png)

The picture shows the standard cells of run r17's final base (release 1.3's
clean release run) colored by unit, with the data flow from the sample port
to the bin port (`make unit-image`). The global route's congestion map of the
same run is `runs/r17_congestion.png` and its spare cells are in
`runs/r17_spares.png`. Release 1.2's pictures are run r15's
(`runs/r15_*.png`), release 1.1's run r12's
(`runs/r12_units.png`, `runs/r12_congestion.png`, and the corridor's signal
wires by layer in `runs/r12_corridor.png`, met3 blue, against release 1.0's
`runs/r1_corridor.png`, met1 red). Run r9's pictures (`runs/r9_*.png`) show
the release 1.1 flow on the previous build machine, run r6's
(`runs/r6_*.png`) the build before the leaf split, run r3's (`runs/r3_*.png`)
an earlier release 1.1 build; release 1.0's are `runs/f1_units.png`,
`runs/f1_congestion.png` and `runs/layout_routed.png`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and the
testbench and its cases are described in `doc/verification.rst`. Notes for
placing the block in the chip are in `doc/integration.rst`.

## Release 1.3 (base: commit 8359f8b, run r17; ECO 1 to 3: commit a4248f6, runs r18d and r18r; SIGNOFF PASS for the base, ECO 1 and ECO 2; ECO 3 fails `electrical`)

Release 1.3 mends the sample writer: while a deferred history write is held,
the writer takes no new sample, so a sample one edge later, which is outside
the input contract, is dropped and only its own flagged beam loses frames
(specification, *Sample writer*; interface, *Where requests meet*; design
review row R8). The base RTL is frozen at commit c82e970, the base is laid
out again from synthesis, and ECO 1, ECO 2 and ECO 3 are laid out again on
it. The ECO patches change only in their case files, which each revision's
generator writes again. Every layout script of release 1.2 is still used, so
none is left out of the build; ECO 1's, ECO 2's and ECO 3's changed after run
r17 (see *Keeping ECO 1 and ECO 2 off met4* below).

The burst case's round 12 puts beam 1's first sample one edge after beam 0's
sample at beam 0's cut, whose write is deferred, and compares every bin of
beam 0 with the model, with beam 1's flag alone set. The disable case brings
each beam's samples in a block that ends at its own cut, so that while beam 2
is disabled a sample arrives as the FIR reads the last written word with no
write held (*Salp-PFB verification*, *burst* and *disable*).

The flow changes in one place. The clock tree stage moves every register
that the tree builder left on a trunk net to the nearest leaf of its tree
(commit 8359f8b): run r16, the first release run of the change, stopped there
with a spare flop at 0.639 ns of clock slew on an overloaded trunk. The
documents now give the APB transfer length as 7 to 11 pclk cycles, the edges
at which the rate-error flags rise and the scan capture rule (one clock
pulse per capture cycle, resets held high), and close eight smaller gaps.

Run r17 (record `runs/r17_release.rst`, verdict lines `runs/r17_signoff.txt`)
is release 1.3's release run: a clean clone of commit 8359f8b with no build
folder, an empty HOME and only the tool locations in the environment
(`env -i`), `SIGNOFF_ARGS=--release make signoff` at the flow's 8 threads, on
the present build machine (15 cores, 47 GB, Debian 13.6). The base reached its
GDS in 2 h 19 min, ECO 1 and ECO 2 were laid out by their scripts on it,
and ECO 3's script stopped on ECO 2 before it changed anything. The make
ended after 4 h 47 min, with the three sign-off commands passing and every own
step but ECO 3's layout:

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, `record`
  among them; lock, frozen, rebuilt, levels and faults not applicable
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed,
  `record` and `frozen` among them; lock, rebuilt, levels and faults not
  applicable; 103 cells as sign-off counts them (104 with one diode), none
  moved
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed,
  the same not applicable; 57 cells as sign-off counts them (73 with 16
  diodes), none moved
- ECO 3: no layout and no sign-off run. Its script stopped on
  `u_fft/last_re[19]`, one of the nets that it rewires, which ECO 1's
  incremental route had taken onto met4 (with `u_fft/last_re[21]`), and ECO 3
  must leave met4 as ECO 2 left it (review rows R2 and T2). This is fixed
  after run r17, below.

The base closed with more setup margin than release 1.2's (closure stage
check on the flow's extraction: slow setup +0.540 ns, slow hold +0.430 ns,
fast hold +0.099 ns, 0.134 ns of clock slew at the typical corner).
`record` compared each revision with run r17r's figures (see *Status*), and
`lock` is not applicable in a clone that has no locked copy beside it; CI's
sign-off step checks the lock.

### Keeping ECO 1 and ECO 2 off met4 (commits 842285b, 90631df, a4248f6)

Run r17's ECO 1 had added met4 wire to 27 nets (26 of its changed nets and
one neighbour) and ECO 2 to two of its own, although their guides gave met4
no capacity. ECO 1 and ECO 2 now hand their routed database, after their
route and antenna repair, to a session of their own (`flow/eco_finish.tcl`)
that routes again on met1 to met3 every net that gained wire on met4 or a
via above met3 since the revision's start database: one guide box on li1 to
met3 each, the other nets' guides set aside, met3 the top layer
(`flow/eco_low_route.tcl`). It has to be the session's first detailed route,
since the router keeps the top layer of that one (review row T12). A net that
this route puts over the antenna rule gets a diode placed at its pin and is
routed again the same way (row T13). ECO 3 gives any changed net whose global
route still goes above met3 the box guide that its critical nets already had
(`hs_wdata[8]` had a met4 guide, and the router stopped on it, DRT-0155).

Run r18d built the three revisions with these scripts on a copy of run r17's
base in the working checkout (record `runs/r18_eco.rst`):

- ECO 1: the 27 nets routed on met1 to met3 in one round; the result adds no
  met4, met5, via3 or via4 wire to any net of the base. 104 cells added as
  the script counts them (one diode), none moved.
- ECO 2: five nets routed on met1 to met3 (two of them ECO 1's scaling-step
  nets that ECO 2's route had moved), one diode for the antenna rule; 84 cells
  added (57 and 27 diodes), none moved.
- ECO 3: 20 spares taken, 42 nets rewired on met1 to met3, no cell added,
  moved or removed, no net changed on met4, met5, via3 or via4, hold into the
  new flop inputs +0.763 and +0.394 ns at the fast corner.

Run r18, a clean clone of commit 71ea7b1 with commit 842285b pulled before
its ECO stage, rebuilt the base equal to run r17's database byte for byte and
ECO 1 equal to run r18d's byte for byte, and was then stopped by hand, since
the later fixes change ECO 1's layout inputs and the run could not have
ended in the session. Run r18r signed off run r18d's three revisions, one
`signoff run ... --record` each:

- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed;
  setup +0.412 ns at the slow corner (run r17: +0.530 ns; the worst path
  now runs through `u_scale_q`, whose nets came down from met4), hold
  +0.092 ns, 103 cells as sign-off counts them, none moved
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed;
  setup +0.276 ns (`u_fft/u_butterfly5/delayed_re[3]` to `u_fft/out_i[12]`;
  run r17: +0.419 ns), hold +0.094 ns, 57 cells as sign-off counts them
  (84 with the diodes), none moved
- ECO 3 (`signoff/salp_pfb_eco3.toml`): SIGNOFF FAIL, 29 of 30 checks
  passed, `electrical` failed at the slow corner in every mode: the trunc
  inverter `spare_c30_inv_0` (inv_2) drives 215.6 fF against its 209.7 fF
  limit at 1.537 ns of slew (limit 1.498 ns), and the first trunc repeater's
  input `spare_c43_buf8_0/A` sees 1.555 ns (limit 1.5); 4 pins over the slew
  limit, 1 over the capacitance limit. The inverter drives the wire to that
  buf_8, which the script took 282.1 um from the point it aimed at on a
  1,432 um run of two hops. `frozen` (met4, met5, via3, via4 and every
  placement as ECO 2 left them), `equiv`, `gatesim`, `drc`, `lvs` and
  `antenna` pass. Setup +0.248 ns, hold +0.096 ns.

The own steps of the three revisions ran on run r18d's builds, one after
another outside `make signoff`: ECO 1 15 of 15 and ECO 2 15 of 15 passed
(scan shift and four-state simulations with their self-tests, outline,
corridor, port skew, SRAM read capture, spares and their self-tests, hand-off
views), and ECO 3 20 of 21 on their first run: `make eco3-scale-eval` stopped, because the evaluator took the name of the net that carries trunc to the scaling steps from run r15's three repeaters (`eco3_trunc_3`) and this layout has two. With the name taken from the netlist (`eco/eco3_scale_eval.py`, commit 99e3e8c) it passed on both steps at both selects, and its self-test still fails ECO 2's netlist.

What is open:

- ECO 3 is not signed off: `electrical` fails on the trunc net's first hop
  (`signoff/pending`, row `eco3_electrical`). The script's repeater plan
  needs a drive at the inverter that can carry the first hop, or more hops.
- A clean release run of the head (`SIGNOFF_ARGS=--release make signoff` on
  an empty build folder) with every revision signed off and every own step
  passing has not run on the present scripts; ECO 1 and ECO 2 of release 1.3
  are signed off only on run r18d's builds (run r18r), without `--release`
  (`signoff` refuses `--release` with `--record`).
- The other items under *Status*.

## Release 1.2 (commit cd70e8d, SIGNOFF PASS for all four revisions in one clean run: run r15; one own step missed)

Release 1.2 is built on the RTL before the sample writer's mend, so all four
of its revisions carry that fault. It puts a spare-cell fabric into the base,
lays out ECO 1 and ECO 2 again on it, and adds ECO 3, a CTRL bit (`trunc`, bit 8) that selects the
base revision's FFT output truncation, made on ECO 2's routed database in
metal and via layers only. The base RTL stays frozen at 137ab82 and the ECO 1
and ECO 2 patches are unchanged. The specification's *Spare cells*, *ECO 3:
truncation select* and *ECO 3 layout* describe it, and the design review's
*Release 1.2* section lists its faults (rows M1 to M5, T1 to T11, R1 to R13).

![Spare cells on run r15's final base: 59 clusters, flops red, gates, buffers, diodes and ties blue](runs/r15_spares.png)

Run r15 (record `runs/r15_release.rst`, verdict lines `runs/r15_signoff.txt`)
is release 1.2's release run: a clean clone of commit cd70e8d with no build
folder, an empty HOME and only the tool locations in the environment
(`env -i`), `SIGNOFF_ARGS=--release make signoff` at the flow's 8 threads, on
the present build machine (15 cores, 47 GB, Debian 13.6). The base reached
its GDS in 1 h 51 min, ECO 1 and ECO 2 were laid out by their scripts on it,
ECO 3 by its script on ECO 2, every stage check passed, and the make ended
after 4 h 34 min with 75 of 76 steps passed, all four sign-off commands
and 71 of the 72 own steps (ECO 3's layout among them):

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, `record`
  among them; lock, frozen, rebuilt, levels and faults not applicable
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed,
  `record` and `frozen` among them; lock, rebuilt, levels and faults not
  applicable; 104 cells as sign-off counts them (106 with two diodes), none
  moved
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed,
  the same not applicable; 55 cells as sign-off counts them (103 with 48
  diodes), none moved
- ECO 3 (`signoff/salp_pfb_eco3.toml`): SIGNOFF PASS, 30 checks passed,
  the same not applicable; 0 cells added or moved, 21 spares taken, 44
  nets rewired; `frozen` passes with `ports`, `pins`, `pin_order`,
  `outline`, `clock_tree` and `base_layers` kept against ECO 2's final
  database and met4, met5, via3 and via4 unchanged, and `equiv`, `rtl`,
  `gatesim`, `drc`, `lvs` and `antenna` pass
- the own steps: all passed but one, `make closure-check-self-test`, which
  stopped on the first do-not-touch spare diode that it tried to take off
  (ODB-0370) before its antenna figure, so the self-test saw four of its
  five figures fail (design review row T10). The check itself passed in
  the closure. Commit 573bebc leaves the spare diodes on their tie nets; with
  it, the closure of run r15's build ran again and gave the same database byte
  for byte, and the self-test passed with all five figures failing (run
  r15s).

`lock` is not applicable in a clone that has no locked copy beside it; CI's
sign-off step checks the lock. The release run compared its figures with
the record of run r14r (`record` passed in each revision). Every database of
run r15, the base, ECO 1, ECO 2 and ECO 3, equals run r14's byte for byte.

What release 1.2 adds, with run r15's figures:

- The spare stage (`flow/spares.tcl`) places 59 clusters and 1,047 cells
  after global placement, 2.1% of the 51,041 placed cells, so that every
  register lies within 250 um of a spare flop on its own clock (worst
  200.2 um on clk_core, 194.6 um on pclk), with two rich clusters beside the
  ECO boxes (66.8 and 67.3 um from their centres on the placed base). Ties are
  shared and do-not-touch, and the flops hang on the clock tree and sit on
  the scan chains (792 to 793 flops on each clk_core chain, 77 on pclk). The
  base flow's tie clean-ups leave them alone. ECO 1 and ECO 2 take no spare.
- `make check-spares` holds a database to the cluster list (self-test: a
  deleted cluster, a deleted spare, a moved register, a tie without
  do-not-touch, the pclk spare flops taken into use and, on the placed base,
  a moved ECO box); it passes on run r15's final base and on ECO 1, ECO 2 and
  ECO 3, and runs in CI on the placed database.
- Each closure pass delays the SRAM clocks whose read-capture lead is under
  0.10 ns on its input's extraction (review row T8). Run r15's first pass put
  ten clkbuf_2 delays in front of six ports, and `make check-sram-clock`
  passes at both corners with 0.105 ns or more in the base, ECO 1 and ECO 2
  and 0.107 ns in ECO 3. The base keeps its stage margins (slow setup
  +0.251 ns, fast hold +0.100 ns, clock slew 0.130 ns).
- ECO 3's RTL patch (`eco/eco3.patch`) with its model, cases, bench, mutants
  and coverage passes in CI beside ECO 1 and ECO 2.
- ECO 3's layout (`make eco3`) takes 21 spares, rewires 44 nets on met1 to
  met3 and adds, moves or removes no cell. It gates each place where ECO 1's
  mapping of the scaling step reads bits 19 to 21 and 3 (review row T7), and
  routes the nets on the steps' critical paths in guide boxes (row T9): the
  steps hold +0.703 and +0.341 ns of setup at the slow corner on the flow's
  extraction (`make eco3-paths`), met4, met5, via3, via4 and every placement
  are as ECO 2 left them (`make eco3-layers`), and the mapped steps equal the
  RTL on all 2^22 inputs at both selects (`make eco3-scale-eval`).

What is open:

- Release 1.2 asks for one clean run in which every own step passes. Run
  r15 missed it by the closure check's self-test (row T10), fixed in
  commit 573bebc, which changes no database; a clean release run of that
  commit has not run.
- Sign-off's port skew at the slow corner is 0.368 ns in the base (limit
  0.5 ns; release 1.1: 0.163 ns): the head of a scan chain,
  `u_fft/u_stage0/u_butterfly/line_re[44]`, and the valid flops of the bin
  and soft-decision outputs arrive late (review row T11).
- The review rows marked open in the design review's *Release 1.2* section
  (R2: a base net that ECO 3 taps with wire on met4 would stop it; R7: no
  85% antenna margin in ECO 3's script, though run r15's rewired nets reach
  at most 38% of the rule; T2: ECO 1 and ECO 2 still put some of their nets
  on met4).

Runs r13, r14 and r14r were release 1.2's development builds (records
`runs/r13_spares.rst` and `runs/r14_eco3.rst`), and run r14c a clean rebuild
of the base from an empty build folder, equal to run r14's byte for byte.

## Release 1.1 (commit 574eb34, signed off in one clean run: run r12)

Release 1.1 changes the flow at each cause found in release 1.0
(`doc/design_review.rst`, rows L1 to L7, and rows F1 to F9 of a fresh reading
of the changed plan). The RTL stays frozen at 137ab82 and the ECO patches are
unchanged. The flow of commit 574eb34 is release 1.1's, and the specification's
*Physical plan* describes it:

- clock gates off the tree's depth, port registers aligned to their clock's
  register mean, SRAM clock buffers beside their pins (`flow/cts.tcl`,
  `flow/port_clocks.tcl`; figures with `make clock-report`)
- the soft-decision leg rebuilt in four buf_8 columns at a spacing set by the
  met3 antenna rule, under met1 obstructions open only at the columns
  (`flow/detail_place.tcl`); the corridor check fails below 90% of the bus's
  horizontal wire on met3
- ECO boxes found clear of every macro and halo, sized from the ECO cell
  counts, and checked by the floorplan check (`flow/global_place.tcl`)
- antenna repair at 85% of the rule with upsized gates for nets that diodes
  and jumpers cannot repair, tile-border pin nets taken off before each
  incremental route, and no same-session retry (`flow/detail_route_retry.tcl`)
- closure repaired to 80% of each capacitance limit, 1.275 ns of slew, +0.05 ns
  setup and +0.1 ns hold, and a stage check at both corners that fails the make
  (`flow/closure.tcl`, `flow/closure_check.tcl`, `make closure-check-self-test`)
- a feed buffer beside the leaf for each SRAM clock pin over 150 um from it,
  every leaf over 0.19 ns at the slow corner split in two (commit efe70fd),
  and a clock slew check at the typical corner that fails the clock tree stage
  at 135 ps and the closure at sign-off's 150 ps (`flow/clock_slew_check.tcl`,
  `make clock-slew-check-self-test`)
- up to five diode rounds in the antenna stage, clock nets named apart from
  their drivers, and an extraction that fails on a net named like an instance
- ECO 2 hangs each new flop on the leaf of its signal within 100 um that has
  the lowest clock slew with the flop on it (`flow/eco2.tcl`, commit 8d87ec0)
- the reset bound ends at the registers and clock gates, so that the count of
  excepted endpoints no longer follows the antenna diodes on the reset nets
  (`constraints/crossings.sdc`, commit 7144548; review row S7)
- the ECO layouts repair the antennas of every net that their route leaves
  over the rule, not only of the changed nets, and fail when one stays over
  (`flow/eco_antenna.tcl`, commit a82fdfb; review row S8)
- detailed placement adds the corridor groups' members, and the SRAM clock
  step takes the capture leaves, in the order of their names, not of their
  object handles, so that two builds place the same cells on the same sites
  (`flow/detail_place.tcl`, `flow/cts.tcl`, commit 574eb34; review row S9)

Run r12 (record `runs/r12_release.rst`, verdict lines
`runs/r12_signoff.txt`) is release 1.1's release run: a clean clone of commit
574eb34, an empty build folder and an empty HOME,
`SIGNOFF_ARGS=--release make signoff` pinned to eight cores, on the present
build machine (15 cores, 47 GB, Debian 13.6). The base reached its GDS in
1 h 43 min, ECO 1 and ECO 2 were laid out by their scripts on it (104 and 90
cells counted against 250, none moved), every stage check passed, and the
make ended after 3 h 27 min with 47 of 47 steps passed: the 44 own steps and
the three sign-off commands:

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, `record`
  among them; lock, frozen, rebuilt, levels and faults not applicable
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed, `record`
  and `frozen` among them; lock, rebuilt, levels and faults not applicable;
  103 cells as sign-off counts them, and one diode
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed, the
  same not applicable; 55 cells as sign-off counts them, and 35 diodes

The closure's stage check held its margins to the sign-off limits on the
flow's extraction: slow setup +0.186 ns and hold +0.419 ns, fast setup
+4.364 ns and hold +0.091 ns (stage limits +0.02 and +0.05 ns), no pin over
1.35 ns of slew or 90% of its capacitance limit, no net over the antenna
rule, and 0.137 ns of clock slew at the typical corner (limit 0.150 ns).
`lock` is not applicable in a clone that has no locked copy beside it; CI's
sign-off step checks the lock.

Run r12b ran the same make in a second clean clone on seven other cores
beside r12. Every database of its build, from the floorplan to the final
base, ECO 1 and ECO 2, equals r12's byte for byte; its synthesized netlists
differ only in the clone's folder in their source attributes, and its GDS
files only in their date fields. It was stopped when it reached its sign-off
commands, and run r12r wrote the record on its build (`signoff run
signoff/NAME.toml -j 4 --record`, one revision after another: SIGNOFF PASS
with `record` not applicable, its 44 figures equal to r12's). The release run
had compared with the record of its commit (run r6r's figures with run r6x's
exception counts) and passed; `runs/signoff.csv` now holds run r12r's
figures.
Runs r11 and r11b, the same make of the same commit earlier on this machine,
built the same routed base (2,509,919 um of detailed route) before the stop
of their working session ended them.

Runs r9 and r9c (record `runs/r9_release.rst`) had signed off the base of a
clean run of commit 7144548 and the ECO layouts of commit a82fdfb on it, on
the build machine that this one replaced. Run r6r (record
`runs/r6_release.rst`) had signed off all three revisions of the flow of
commit 8d87ec0 on run r6's build, before the leaf split.

The earlier runs of the release 1.1 flow (records `runs/r3_release.rst` and
`runs/r4_release.rst`) each stopped on a fault that the one before had not
reached, fixed since: r3 in the antenna stage; r3c, the first sign-off, on the
leg repeaters' supplies and on clock slew at SRAM feeds; r4 in the antenna
stage (one clock net after three diode rounds); r5 in the closure (clock nets
that lost their parasitics in the flow's SPEF); r5c on ECO 2's clock slew
(155.3 ps, fixed in 8d87ec0); r9 on ECO 1's antenna (fixed in a82fdfb); r10 routed
another base than r9 from the same global placement (fixed in 574eb34). Run
r3's detailed route put the bus 99.8% on met3 (release 1.0: 7.2%) and the ECO
boxes clear of every macro.

## Release 1.0

Release 1.0 is commit bc29c08. Run r2,
`SIGNOFF_ARGS=--release make signoff` in a clean clone of that commit, on the
build folder of run r1, which had built every revision from an empty build
folder at commit f37e753 (the commits between them change no stage input):

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, lock, frozen,
  rebuilt, levels and faults not applicable (23 minutes)
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 passed, lock, rebuilt,
  levels and faults not applicable, 103 cells added (27 minutes)
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 passed, the same not
  applicable, 67 cells added (25 minutes)

All 40 own steps passed beside them (13 or 14 on each revision: scan shift
and four-state simulations of the routed netlist, outline, corridor tracks,
port-register skew and SRAM read capture, each with its self-test, worst paths
on the base, hand-off views); 43 of 43 steps in all. `lock` is not applicable
in a clone that has no locked copy beside it: `signoff lock` at bc29c08 gives
LOCK PASS, and CI's sign-off step checks the lock. In run r1 the three
commands ran side by side, and the kernel's out-of-memory killer ended one of
ECO 1's routing sessions, so its command failed; bc29c08 runs them one after
another. Each revision's hand-off views are built: routed
database, GDS, LEF abstract, netlists, Liberty and SPEF at the slow and fast
corners, SDC of each mode. The record is `runs/r1_release.rst`. Later commits
change only documents and records.

Signed off in run r2: the base revision and both ECO revisions, each with
SIGNOFF PASS under the release bars. A clean rebuild of commit 5e2fd4f (release
1.0's flow) on another machine of the same kind did not sign off: SIGNOFF FAIL
for all three revisions, each failing `antenna` (three nets), `electrical`
(`u_coef0/u_macro/dout0[14]` at 28.94 fF against 27.56 fF) and `record`
(excepted endpoints 1,518 against 1,514). Its layout also carries the faults
that release 1.1 addresses (design review rows L1 to L7). Release 1.0 is kept
for reference and is not a hand-off.

## Status

Release 1.3 (the sample writer mended, the base laid out again and the three
ECO revisions again on it): the base of commit 8359f8b gave SIGNOFF PASS
under the release bars in run r17, a clean checkout on an empty build folder
with an empty HOME. ECO 1, ECO 2 and ECO 3 were laid out on a copy of that
base by the scripts of commit a4248f6 (run r18d) and signed off in run r18r,
one `signoff run ... --record` per revision: ECO 1 and ECO 2 gave SIGNOFF
PASS, ECO 3 SIGNOFF FAIL on `electrical` alone (29 of 30 checks passed; the
trunc net's first hop overloads its inv_2). No clean release run of the head
has run yet, so release 1.3 is not signed off as a whole.
`runs/signoff.csv` holds run r17r's figures for the base and run r18r's for
ECO 1, ECO 2 and ECO 3. Release 1.2 (run r15, commit cd70e8d) and release 1.1
(run r12, commit 574eb34) were signed off on the RTL before the mend and stay
buildable from their commits; they carry the sample writer's fault. Release
1.0's records are `runs/e1_closure.rst`, `runs/eco_revisions.rst` and
`runs/r1_release.rst`.

CI (`make test` through `.ci/run`) took 19 min from a clean clone of commit
7e6eafe with an empty HOME under `env -i` on the present build machine, 9 of
9 steps passing, beside run r18r's ECO 3 sign-off; the flow lane through
global placement is most of it. CI runs the floorplan check (with the ECO box
rules), the corridor track check, the spare check and their self-tests on
the placed database. The later commits change documents, records and
`signoff/pending` only.

Open items:

- Release 1.3's ending, every revision signed off under `--release` and
  every own step passing in one clean run of the head, has not run: run r18
  was stopped after ECO 1 (see *Release 1.3*). The own steps of ECO 1, ECO 2
  and ECO 3 ran on run r18d's builds (ECO 1 and ECO 2: 15 of 15 each; ECO 3: 21 of 21 after a fix to its scaling evaluator, see *Release 1.3*).
- `runs/signoff.csv`: the base rows are run r17r's, recorded on copies of run
  r17's databases; the ECO 1, ECO 2 and ECO 3 rows are run r18r's, recorded
  on run r18d's builds (ECO 3's from its failing sign-off).
- Sign-off's port skew reads 0.345 ns at the slow corner in release 1.3
  (release 1.2: 0.368 ns, release 1.1: 0.163 ns; limit 0.5 ns; review row
  T11): the valid flops of the bin and soft-decision outputs and a scan
  chain's head arrive late.
- Review rows R7 (no 85% antenna margin in ECO 3's script) and R2 (a net of
  the base itself that ECO 3 taps with wire on met4 would still stop it; ECO
  1 and ECO 2 no longer add such wire, row T2) stay open.
- Rebuilds across machines: runs r11, r11b, r12 and r12b, at 8 threads on
  the present build machine, built the same databases byte for byte (review
  row S9), and so did runs r14, r14c and r15 of release 1.2 and runs r16d and
  r17 of release 1.3 up to the clock tree, but release 1.1's routed base is
  not run r9's from the previous machine, and whether the machine or the
  name order of commit 574eb34 moved it was not found. Earlier rebuilds that
  differed (run r7 from r6, r6 from r5b) were not explained.
- The SRAM read-capture lead holds 0.052 ns over its 0.05 ns requirement at
  `u_hist1` port 1 at the fast corner in release 1.3 (run r17; release 1.2:
  0.055 ns at `u_coef0` port 1), own check, estimate on the macro's typical
  view.
- ECO 2 places 16 of its 57 cells (repeaters) outside the ECO boxes, up to
  685.8 um from the nearest box (run r17), on the long nets to the register
  file.
- The corridor rule judges the bus as a whole, so a few nets on met1 would pass
  it (review row F5). ECO box free area is not measured after placement (F6).
- The clock tree's insertion delay is about 3.3 ns at the slow corner (run
  r17: free registers at a mean of 3.328 ns, 7 to 8 levels), not the 3 ns
  first estimated; the specification's *Clock tree* gives the account by
  level. The free registers spread over 0.78 ns, and the port registers are
  aligned to their mean separately (3.073 to 3.674 ns).
- The bridge's copy of the core-reset flag moves only on pclk, so the
  specification requires both clocks to run while a reset is asserted; no
  test stops pclk.
- The ECO layout targets are not in CI, which does not build the routed base.
- Review rows E6, E8, E11, E12 and E13 keep the gaps that their last column
  lists (`doc/design_review.rst`).
- Paths, power and the read-capture lead at the SRAMs rest on the macro's
  typical-only Liberty view, so those figures are estimates.
- No metal density fill is drawn, and the sign-off DRC does not check
  density. The SRAMs are black boxes in DRC.
- The IR drop check uses ideal supplies on the met5 pins, not the chip's
  bumps.
- Two mutant survivors that no test at the ports can observe are explained in
  `doc/verification.rst` (Mutants).

## Targets and results

Release 1.3's figures: the base's from run r17 (the clean release run of
commit 8359f8b: stage checks, own steps and sign-off under the release
bars), ECO 1's, ECO 2's and ECO 3's from run r18r (sign-off with `--record`
on run r18d's layouts by the scripts of commit a4248f6) and from the own
steps run on run r18d's builds. Slacks through an SRAM rest on the macro's
typical-only Liberty view, derated at the slow and fast corners, so they are
estimates. Release 1.2's table (run r15) and release 1.1's (run r12) follow
it, run r9 and r9c's table (previous build machine) is in
`runs/r9_release.rst`, run r6r's (flow of commit 8d87ec0) in
`runs/r6_release.rst`, release 1.0's (run r2) in `runs/r1_release.rst`.

| Target | Specification | Base | ECO 1 | ECO 2 | ECO 3 |
|---|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.540 ns (`u_fft/u_stage3` eighth-turn step) | met, +0.412 ns (`u_fft/u_butterfly5/delayed_im[1]` to `u_fft/out_q[14]`) | met, +0.276 ns (`u_fft/u_butterfly5/delayed_re[3]` to `u_fft/out_i[12]`) | met, +0.248 ns, the same path as ECO 2's |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.097 ns (fast corner, `u_fir/reading` to `u_hist2` csb1) | met, +0.092 ns | met, +0.094 ns | met, +0.096 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 3.073 to 3.674 ns slow (own check), sign-off port skew 0.345 ns (release 1.1: 0.163 ns, review row T11) | met; 3.064 to 3.663 ns, port skew 0.344 ns | met; 3.060 to 3.659 ns, port skew 0.344 ns | met; 3.063 to 3.659 ns, port skew 0.344 ns |
| Clock slew | at most 150 ps at tt_025C_1v80 | 127.7 ps | 129.7 ps | 127.7 ps | 127.7 ps |
| SRAM read capture (design review R14) | clock at the SRAM at least 0.05 ns after its capture registers, both corners | met, least lead 0.102 ns, slack +0.052 ns (`u_hist1` port 1, fast), estimate | 0.102 ns | 0.102 ns | 0.102 ns |
| Scan | full scan, 8 chains, 0 to 6 within 5% | 793 or 794 on each clk_core chain (0.13%), 77 on pclk; scan shift simulation passes | as base | 793, 801, 794, 794, 793, 793, 793 (1.0%) and 77; passes | as ECO 2; passes |
| Soft-decision latency | exactly 2 cycles | 2 cycles in the bench and in gate-level simulation | as base | as base | as base |
| Corridor | 129 met3 tracks free for the bus at every cut line; 90% of the bus's horizontal wire on met3 | 292 free, 99.8% on met3 (own check) | 292, 99.8% | 292, 99.8% | 292, 99.8% |
| Outline | 2:1, 44% at the floorplan | 3151.68 x 1575.84 um, 44.15% at the floorplan, 45.29% closed | 45.30% | 45.32% | 45.32% |
| Layers | signals met1 to met4, grid met4/met5 | `routing`, DRC and LVS pass, global overflow 0 | pass; no net gains wire on met4 or above | pass; no net gains wire on met4 or above | pass; met4, met5, via3, via4 and every placement as ECO 2 left them |
| Static IR drop | 3% per rail | 0.039% (ideal supplies on the met5 pins), estimate at the SRAMs | 0.039% | 0.039% | 0.039% |
| Antennas | kit rules | `antenna` passes; 2,580 diodes from the antenna stage's five rounds | passes (one diode added) | passes (27 diodes added, one of them by the met1-to-met3 route) | passes (no spare diode taken) |
| Power | no limit | 119.63 mW (SRAM share estimated) | 119.67 mW | 119.71 mW | 119.72 mW |
| Electrical (slew, capacitance, fanout) | the kit's and the SDC's limits | `electrical` passes | passes | passes | **fails** at the slow corner: 4 pins over the slew limit (worst `spare_c43_buf8_0/A` 1.555 ns, limit 1.5) and `spare_c30_inv_0/Y` over its capacitance limit (215.6 fF, limit 209.7) |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.82% of branches (twiddle table's unaddressed half excluded) | passes | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 103 added as sign-off counts them (104 with the diode), 0 moved | 57 added as sign-off counts them (84 with the diodes), 0 moved | 0 added or moved; 20 spares taken, 42 nets rewired |
| Spare cells | about 1 to 2% of the placed cells; every register within 250 um of a spare flop of its clock (*Spare cells*) | 1,085 in 61 clusters (2.1%); 218.0 um worst on clk_core, 189.7 um on pclk; rich clusters 66.9 and 73.1 um from the ECO boxes | none taken | none taken | 20 taken, 1,065 left |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,850 after synthesis, 50,875 placed as sign-off counts them (no fill, decap or tap cells), 41,185 logic cells | 44,960 after synthesis, 50,979 placed | 45,288 after synthesis, 51,063 placed | 44,995 after synthesis, 51,063 placed |

### Release 1.2 (run r15)

Release 1.2's figures, all from run r15 (the clean release run of commit
cd70e8d, on the RTL before the sample writer's mend).

| Target | Specification | Base | ECO 1 | ECO 2 | ECO 3 |
|---|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.253 ns (`u_fft/u_stage2` multiplier) | met, +0.253 ns, the same path | met, +0.253 ns, the same path | met, +0.253 ns, the same path; the scaling steps that ECO 3 changes +0.341 ns (`u_scale_q`) and +0.703 ns (`u_scale_i`) on the flow's extraction |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.099 ns (fast corner) | met, +0.099 ns | met, +0.101 ns | met, +0.101 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 3.202 to 3.777 ns slow (own check), sign-off port skew 0.368 ns (release 1.1: 0.163 ns, review row T11) | met; 3.202 to 3.777 ns, port skew 0.367 ns | met; 3.206 to 3.781 ns, port skew 0.366 ns | met; 3.195 to 3.763 ns, port skew 0.366 ns |
| Clock slew | at most 150 ps at tt_025C_1v80 | 125.9 ps | 126.0 ps | 124.5 ps | 124.5 ps |
| SRAM read capture (design review R14) | clock at the SRAM at least 0.05 ns after its capture registers, both corners | met, least lead 0.105 ns, slack +0.055 ns (`u_coef0` port 1, fast), estimate; 10 SRAM clock delays at 6 ports | 0.105 ns | 0.105 ns | 0.107 ns |
| Scan | full scan, 8 chains, 0 to 6 within 5% | 792 or 793 on each clk_core chain (0.13%), 77 on pclk; scan shift simulation passes | as base | 793, 800, 794, 792, 793, 792, 793 (1.0%) and 77; passes | as ECO 2; passes |
| Soft-decision latency | exactly 2 cycles | 2 cycles in the bench and in gate-level simulation | as base | as base | as base |
| Corridor | 129 met3 tracks free for the bus at every cut line; 90% of the bus's horizontal wire on met3 | 292 free, 99.8% on met3 (own check) | 292, 99.8% | 292, 99.8% | 292, 99.8% |
| Outline | 2:1, 44% at the floorplan | 3151.68 x 1575.84 um, 44.14% at the floorplan, 45.28% closed | 45.30% | 45.31% | 45.31% |
| Layers | signals met1 to met4, grid met4/met5 | `routing`, DRC and LVS pass, global overflow 0 | pass | pass | pass; met4, met5, via3 and via4 as ECO 2 left them (`frozen` and `make eco3-layers`) |
| Static IR drop | 3% per rail | 0.039% (ideal supplies on the met5 pins), estimate at the SRAMs | 0.039% | 0.039% | 0.039% |
| Antennas | kit rules | `antenna` passes; 2,808 diodes from the antenna stage's five rounds | passes (two diodes added) | passes (48 diodes added in two rounds) | passes (no diode added; rewired nets at most 38% of the rule, probe) |
| Power | no limit | 119.79 mW (SRAM share estimated) | 119.83 mW | 119.86 mW | 119.87 mW |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.82% of branches (twiddle table's unaddressed half excluded) | passes | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 104 added as sign-off counts them (106 with the diodes), 0 moved | 55 added as sign-off counts them (103 with the diodes), 0 moved | 0 added or moved: 21 spares taken, 44 nets rewired |
| Spare cells | about 1 to 2% of the placed cells; every register within 250 um of a spare flop of its clock (*Spare cells*) | 1,047 in 59 clusters (2.1%); 200.2 um worst on clk_core, 194.6 um on pclk; rich clusters 66.8 and 67.3 um from the ECO boxes | none taken | none taken | 21 taken, 1,026 left |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,848 after synthesis, 51,041 placed as sign-off counts them (no fill, decap or tap cells), 41,189 logic cells | 44,958 after synthesis, 51,147 placed | 45,282 after synthesis, 51,250 placed | 44,857 after synthesis of its RTL (the layout is ECO 2's cells), 51,250 placed |

### Release 1.1 (run r12)

Release 1.1's figures, all from run r12 (the clean release run of commit
574eb34: stage checks, own steps and sign-off under the release bars for each
revision). Slacks through an SRAM rest on the macro's typical-only Liberty
view, derated at the slow and fast corners, so they are estimates. Runs r9 and
r9c's table (previous build machine) is in `runs/r9_release.rst`, run r6r's
(flow of commit 8d87ec0) in `runs/r6_release.rst`, release 1.0's (run r2) in
`runs/r1_release.rst`.

| Target | Specification | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.186 ns (`u_fft/u_stage2` multiplier) | met, +0.155 ns | met, +0.081 ns (`u_fft/u_butterfly5/delayed_im[2]` to `u_fft/out_q[1]`, as on ECO 1) |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.102 ns | met, +0.102 ns | met, +0.102 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 3.124 to 3.439 ns slow (own check), sign-off port skew 0.163 ns | met; 3.124 to 3.448 ns, port skew 0.172 ns | met; 3.126 to 3.450 ns, port skew 0.172 ns |
| Clock slew | at most 150 ps at tt_025C_1v80 | 130.5 ps | 130.5 ps | 130.5 ps |
| SRAM read capture (design review R14) | clock at the SRAM at least 0.05 ns after its capture registers, both corners | met, least slack 0.004 ns (`u_hist0` port 1, fast), estimate | 0.004 ns | 0.004 ns |
| Scan | full scan, 8 chains, 0 to 6 within 5% | 776 x 7 and 75; scan shift simulation passes | as base | 776, 784, 777, 776, 776, 776, 776 (1.0%) and 75; passes |
| Soft-decision latency | exactly 2 cycles | 2 cycles in the bench and in gate-level simulation | as base | as base |
| Corridor | 129 met3 tracks free for the bus at every cut line; 90% of the bus's horizontal wire on met3 | 293 free, 99.8% on met3 (own check) | 293, 99.8% | 293, 99.8% |
| Outline | 2:1, 44% at the floorplan | 3151.68 x 1575.84 um, 44.14% at the floorplan, 45.04% closed | 45.06% | 45.07% |
| Layers | signals met1 to met4, grid met4/met5 | `routing`, DRC and LVS pass, global overflow 0 | pass | pass |
| Static IR drop | 3% per rail | 0.04% (ideal supplies on the met5 pins), estimate at the SRAMs | 0.04% | 0.04% |
| Antennas | kit rules | `antenna` passes; 2,640 diodes from the antenna stage | passes (one diode added) | passes (35 diodes added in three rounds) |
| Power | no limit | 118.7 mW (SRAM share estimated) | 118.7 mW | 118.8 mW |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.82% of branches (twiddle table's unaddressed half excluded) | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 103 added as sign-off counts them (104 with the diode), 0 moved | 55 added as sign-off counts them (90 with the diodes), 0 moved |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,848 after synthesis, 49,823 placed as sign-off counts them (no fill, decap or tap cells), 41,189 logic cells | 44,958 after synthesis | 45,282 after synthesis |

## Using the repository

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts as
signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with docutils and
NumPy (the Debian package python3-numpy, for `make eco3-scale-eval` in `make
signoff`), and the sky130A kit in $PDK_ROOT with its SRAM macros.

Make `build/` a link to a folder outside the checkout first if you want the
results kept (for example `ln -s /var/cache/salp-pfb/build build`).

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`. Two lanes run side by side. One runs the model self-checks, the document check and `signoff run -j 6 --only lock,design,bench,mutants,coverage`. The other runs the flow through global placement and scan stitching at 8 threads, then `signoff run -j 8 --early` on that database, the floorplan and chain check and the reset-structure check. Each step logs to `build/ci/NAME.log`, and the run ends with each step's time, the wall time and `N passed, M failed` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make floorplan` | scan replacement, outline, macros, pins, corridor and keep-outs, power grid and taps |
| `make place` | global placement with the ECO boxes, scan stitching, buffering, the soft-decision leg's repeater columns and met1 obstructions, and detailed placement, with the placed timing report |
| `make cts` | clock trees with the clock gates hung at a matching depth, port registers aligned to the mean, SRAM clocks behind their readers (through a feed buffer beside the leaf when far), the slowest leaves split in two, timing repair at both corners, then the clock slew check at the typical corner on placement parasitics, which fails the make on a clock pin over 135 ps |
| `make groute`, `make route` | global routing with repair, then detailed routing and antenna repair at 85% of the rule; the antenna stage fails if a net stays over the rule |
| `make closure` | closure on the routed database in two passes (a third only when the stage check fails): extraction at both corners, slew, capacitance, setup and hold repair to their margins on the extracted parasitics, incremental routing and antenna repair of the changed nets, a check that each connects every pin, and the stage check at both corners with the clock slew check at the typical corner, which fail the make on a missed margin |
| `make closure-check-self-test` | the stage check with every limit tightened and the diodes taken off in memory; passes only if the check fails on all five figures |
| `make clock-slew-check-self-test` | the clock slew check with a 50 ps limit on the closed database; passes only if the check fails |
| `make leg-slack` | worst setup and hold slack of the soft-decision leg's three hops (data and valid apart) at both corners on the closed database |
| `make clock-report` | insertion delay, levels, tree cells, gate branches and clock power of the closed database at both corners |
| `make gds` | filler, final database, DEF, netlist and the GDS |
| `make image` | layout pictures of the placed and final databases, the unit and congestion pictures and the corridor's wires by layer (`make corridor-image`; run r3's pictures were drawn from its detailed route by the same scripts, since the run did not reach the final database) |
| `make signoff` | everything to GDS for the base, ECO 1 and ECO 2, ECO 3's metal-only layout as a step of its own (its failure leaves the other revisions' sign-off running), then one `signoff` command per revision, one after another (4 cores each, in the background) and, beside them, the own steps on each revision (ECO 3's scaling evaluation, anchor self-test, paths and GDS layers among them): gate-level scan and four-state simulations, outline, corridor tracks, port-register skew and SRAM read capture with their self-tests, worst paths, closure and clock slew check self-tests, leg slack (base) and the hand-off views. `SIGNOFF_ARGS` passes `--release` or `--record` to the commands, never both (`signoff` refuses them together: write the record in a run of its own, commit `runs/signoff.csv`, then run `--release`). About four and a half hours on an empty build folder: release 1.3's run r17 took 4 h 47 min (2 h 19 min for the base to GDS while another build shared the machine for its first 1 h 47 min, 25 and 24 min for ECO 1's and ECO 2's layouts, ECO 3's stopping after 3 min, 32, 27 and 29 min for the commands at 4 cores); release 1.2's run r15 took 4 h 34 min and release 1.1's run r12 3 h 27 min |
| `make scan-sim`, `make xprop-sim` | scan shift simulation of every chain and the four-state reset run of the final netlist (Icarus) |
| `make check-outline`, `make check-corridor`, `make check-port-skew`, `make check-sram-clock` | the project's own checks: outline and utilization, met3 tracks free for the bus in the corridor, insertion delay at the port registers, SRAM read-capture clocks (design review R14); `make eco1-check-corridor` and so on run one on a revision |
| `make eco1`, `make eco2`, `make eco3` | the ECO revisions on the closed base: synthesis of each patched copy, the layout script on the database below, GDS under `build/eco1/`, `build/eco2/` and `build/eco3/`; `make signoff` signs them off, or `signoff run signoff/salp_pfb_eco1.toml` (and `eco2`, `eco3`) alone; ECO 3 uses spares only, and `make eco3-paths` and `make eco3-layers` report its new paths and the GDS layers against ECO 2; `make eco3-scale-eval` evaluates its two scaling steps on every input at both selects (a development aid beside sign-off's equiv), and `make eco3-anchors-self-test` changes each anchor of its script in memory, which must stop it |
| `make check-spares` | the spare cells of a database against the spare stage's cluster list, with the reach of a spare flop of each register's clock (`make check-spares-self-test`; `make eco1-check-spares` and so on for a revision; `make spare-image` draws them) |
| `make eco-bench`, `make eco-mutants` | benches and mutant runs of both patched copies |
| `make handoff` | for each revision: routed database, GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode, under `build/handoff/` and `build/eco1/handoff/` to `build/eco3/handoff/` (`make handoff-base`, `make eco1-handoff` to `make eco3-handoff` for one) |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |

Each flow stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes.
