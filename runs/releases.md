# Salp-PFB: releases 1.0 to 1.2

This file holds the sections of the README that described releases 1.0, 1.1
and 1.2 and their targets tables, moved here unchanged from the README of
commit 3b1711b when the README was cut down to the present release. Their
runs' records are `runs/r1_release.rst`, `runs/r3_release.rst`,
`runs/r4_release.rst`, `runs/r6_release.rst`, `runs/r9_release.rst`,
`runs/r12_release.rst`, `runs/r13_spares.rst`, `runs/r14_eco3.rst` and
`runs/r15_release.rst`. Releases 1.0 to 1.2 were built on the RTL before the
sample writer's mend (release 1.3) and carry that fault.

Pictures of these releases' runs: release 1.2's are run r15's
(`runs/r15_*.png`), release 1.1's run r12's (`runs/r12_units.png`,
`runs/r12_congestion.png`, and the corridor's signal wires by layer in
`runs/r12_corridor.png`, met3 blue, against release 1.0's
`runs/r1_corridor.png`, met1 red). Run r9's pictures (`runs/r9_*.png`) show
the release 1.1 flow on the previous build machine, run r6's
(`runs/r6_*.png`) the build before the leaf split, run r3's (`runs/r3_*.png`)
an earlier release 1.1 build; release 1.0's are `runs/f1_units.png`,
`runs/f1_congestion.png` and `runs/layout_routed.png`.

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


## Targets and results of releases 1.2 and 1.1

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

