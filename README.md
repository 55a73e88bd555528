# Salp-PFB

Salp-PFB is the four-beam polyphase channelizer of a return-link burst
demodulator: each beam's spectrum is split into 64 bins, twice oversampled,
every bin is rotated by its carrier's frequency offset, and the bins of active
carriers leave in carrier order. It is one flat sky130hd block (`salp_pfb`) at
75 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, an APB3 port on a
50 MHz clock, and a 128-bit soft-decision bus that passes from the west edge to
the east edge through two register stages. It has four revisions: the base,
ECO 1 (rounding and saturation at the FFT output), ECO 2 on ECO 1 (sticky
saturation flags in STATUS) and ECO 3 on ECO 2 (a CTRL bit that selects the
base's truncation, made from spare cells in metal only).

![Cells by unit on the final base of run r17 (release 1.3), with the SRAMs, the soft-decision corridor and its four repeater columns, and the ECO boxes clear of the SRAMs](runs/r17_units.png)

The picture shows the standard cells of release 1.3's final base, drawn from
run r17's database, colored by unit, with the data flow from the sample port
to the bin port (`make unit-image`). Run r19 rebuilt that database byte for
byte. The global route's
congestion map of the same run is `runs/r17_congestion.png` and its spare
cells are in `runs/r17_spares.png`. The pictures of earlier releases' runs are
listed in `runs/releases.md`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and the
testbench and its cases are described in `doc/verification.rst`. Notes for
placing the block in the chip are in `doc/integration.rst`.

## Status

Release 1.3 is signed off as a whole. Run r19 (record
`runs/r19_release.rst`, verdict lines `runs/r19_signoff.txt`) is its
release run: `SIGNOFF_ARGS=--release make signoff` in a clean clone of
commit d457626 with no build folder, an empty HOME and only the tool
locations in the environment (`env -i`), the flow at 8 threads and the ECO
layouts at 4, on the present build machine (15 cores, 47 GB, Debian 13.6).
Commits 579570e, 12d98c2 and 3b1711b (ECO 3's trunc run and ECO 3's record)
were pulled into the clone before its ECO stage; they change no input of the
base, ECO 1 or ECO 2. The base reached its GDS in 2 h 7 min. Its final
database equals run r17's byte for byte, ECO 1's and ECO 2's equal run
r18d's and ECO 3's equals run r19d's. The make ended after 6 h 2 min with
76 of 76 steps passed, the four sign-off commands and the 72 own steps:

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, `record`
  among them; lock, frozen, rebuilt, levels and faults not applicable
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed,
  `record` and `frozen` among them; lock, rebuilt, levels and faults not
  applicable; 103 cells as sign-off counts them (104 with one diode), none
  moved
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed,
  the same not applicable; 57 cells as sign-off counts them (84 with 27
  diodes), none moved
- ECO 3 (`signoff/salp_pfb_eco3.toml`): SIGNOFF PASS, 30 checks passed,
  the same not applicable; 0 cells added or moved, 21 spares taken, 43 nets
  rewired; `frozen` holds met4, met5, via3, via4 and every placement as
  ECO 2 left them, and `electrical`, `equiv`, `gatesim`, `drc`, `lvs` and
  `antenna` pass
- the own steps, all passed: on each revision the scan shift and
  four-state simulations of the routed netlist, outline, corridor tracks,
  port-register skew, SRAM read capture and spares, each with its
  self-test, and the hand-off views; on the base the worst paths, leg slack,
  clock report and the closure and clock slew checks' self-tests; ECO 3's
  layout, paths, GDS layers and scaling evaluation, the last two with their
  self-tests, and the anchor self-test

`record` compared each revision with `runs/signoff.csv`, which holds run
r17r's figures for the base, run r18r's for ECO 1 and ECO 2 and run r19r's
for ECO 3, each written by `signoff run ... --record` on a database equal to
run r19's. `lock` is not applicable in a clone that has no locked copy
beside it; CI's sign-off step checks the lock. Commits after 3b1711b change
documents and records only.

CI (`make test` through `.ci/run`) runs the model self-checks, the document
check, sign-off's lock, design, bench, mutants and coverage checks, and the
flow through global placement with the floorplan, corridor-track, spare and
reset-structure checks and their self-tests. It passed in 1,238 s on the
landing of commit d457626. It does not build the routed base or the ECO
layouts.

Open items:

- Sign-off's port skew reads 0.345 ns at the slow corner in the base (limit
  0.5 ns; release 1.1: 0.163 ns; review row T11): the valid flops of the bin
  and soft-decision outputs and a scan chain's head arrive late.
- Review rows R7 (ECO 3's script applies no 85% antenna margin; its layout
  passes the rule) and R2 (a net of the base itself that ECO 3 taps with
  wire on met4 would stop it; ECO 1 and ECO 2 add no such wire, row T2) stay
  open.
- ECO 1's and ECO 2's setup margins are +0.412 and +0.276 ns (run r19),
  0.12 and 0.14 ns less than in run r17, where some of their scaling-step
  nets ran on met4; their worst paths run through the scaling steps, whose
  nets now run on met1 to met3.
- The SRAM read-capture lead holds 0.052 ns over its 0.05 ns requirement at
  `u_hist1` port 1 at the fast corner (run r17, own check), an estimate on
  the macro's typical view.
- ECO 2 places 16 of its 57 cells (repeaters) outside the ECO boxes, up to
  685.8 um from the nearest box (run r19), on the long nets to the register
  file.
- The corridor rule judges the bus as a whole, so a few nets on met1 would
  pass it (review row F5). ECO box free area is not measured after placement
  (F6).
- The clock tree's insertion delay is about 3.3 ns at the slow corner (run
  r17: free registers at a mean of 3.328 ns, 7 to 8 levels), not the 3 ns
  first estimated; the specification's *Clock tree* gives the account by
  level. The free registers spread over 0.78 ns, and the port registers are
  aligned to their mean separately (3.073 to 3.674 ns).
- The bridge's copy of the core-reset flag moves only on pclk, so the
  specification requires both clocks to run while a reset is asserted; no
  test stops pclk.
- Rebuilds across machines: on the present build machine at 8 threads the
  same commit has built the same databases byte for byte (runs r11 to r12b,
  r14 to r15, r17 to r19; review row S9), but release 1.1's routed base is
  not run r9's from the previous machine, and whether the machine or the
  name order of commit 574eb34 moved it was not found.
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

## Release 1.3

Release 1.3 mends the sample writer: while a deferred history write is held,
the writer takes no new sample, so a sample one edge later, which is outside
the input contract, is dropped and only its own flagged beam loses frames
(specification, *Sample writer*; interface, *Where requests meet*; design
review row R8). The base RTL is frozen at commit c82e970. The base is laid
out from synthesis, and ECO 1, ECO 2 and ECO 3 are laid out on it by their
scripts. The ECO patches change only in their case files, which each
revision's generator writes again. Every layout script in the tree is used
by the build.

The testbench's burst case puts, in its round 12, beam 1's first sample one
edge after beam 0's sample at beam 0's cut, whose write is deferred, and
compares every bin of beam 0 with the model, with beam 1's flag alone set.
The disable case brings each beam's samples in a block that ends at its own
cut, so that while beam 2 is disabled a sample arrives as the FIR reads the
last written word with no write held (*Salp-PFB verification*, *burst* and
*disable*).

What the layout scripts of release 1.3 do beyond release 1.2's:

- The clock tree stage moves every register that the tree builder left on a
  trunk net to the nearest leaf of its tree (commit 8359f8b; a spare flop at
  0.639 ns of clock slew on an overloaded trunk stopped run r16).
- ECO 1 and ECO 2 hand their routed database, after their route and antenna
  repair, to a session of their own (`flow/eco_finish.tcl`). Its first
  detailed route takes every net that gained wire on met4 or a via above
  met3 since the revision's start database, guides it in one box on li1 to
  met3 with the other nets' guides set aside, and routes it with met3 as the
  top layer (`flow/eco_low_route.tcl`); it has to be the session's first
  detailed route, since the router keeps the top layer of that one (review
  row T12). A net that this route puts over the antenna rule gets a diode at
  its pin and is routed again the same way (row T13). The session then fills
  the rows and writes the final views. So ECO 1 and ECO 2 add no wire on
  met4, met5, via3 or via4 to any net, and ECO 3 finds the nets that it
  rewires off the layers it must leave alone (row T2).
- ECO 3 guides in a box on li1 to met3 every changed net whose global route
  goes above met3. Its trunc run to the FFT output starts at a buf_8 spare
  beside the trunc inverter and ends at the one nearest the output, with
  the shortest chain of free buf_8 spares between them whose hops are at
  most 800 um (review row T14).

The records of release 1.3's runs are `runs/r17_release.rst` (runs r16,
r16d, r17 and r17r: the base), `runs/r18_eco.rst` (runs r18, r18d and r18r:
ECO 1 and ECO 2 kept off met4) and `runs/r19_release.rst` (runs r19d, r19r
and r19: ECO 3's trunc run and the release run). `runs/runs.rst` lists every
run.

## Targets and results

Release 1.3's figures, all from run r19 (the clean release run: stage
checks, own steps and sign-off under the release bars for each revision).
Slacks through an SRAM rest on the macro's typical-only Liberty view,
derated at the slow and fast corners, so they are estimates. The tables of
earlier releases are in `runs/releases.md` (releases 1.1 and 1.2),
`runs/r9_release.rst`, `runs/r6_release.rst` and `runs/r1_release.rst`.

| Target | Specification | Base | ECO 1 | ECO 2 | ECO 3 |
|---|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.540 ns (`u_fft/u_stage3` eighth-turn step) | met, +0.412 ns (`u_fft/u_butterfly5/delayed_im[1]` to `u_fft/out_q[14]`) | met, +0.276 ns (`u_fft/u_butterfly5/delayed_re[3]` to `u_fft/out_i[12]`) | met, +0.252 ns, the same path as ECO 2's |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.097 ns (fast corner, `u_fir/reading` to `u_hist2` csb1) | met, +0.092 ns | met, +0.094 ns | met, +0.096 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 3.073 to 3.674 ns slow (own check), sign-off port skew 0.345 ns (release 1.1: 0.163 ns, review row T11) | met; 3.064 to 3.663 ns, port skew 0.344 ns | met; 3.060 to 3.659 ns, port skew 0.344 ns | met; 3.064 to 3.659 ns, port skew 0.344 ns |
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
| Electrical (slew, capacitance, fanout) | the kit's and the SDC's limits | `electrical` passes | passes | passes | passes |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 99.81% of lines and 99.82% of branches (twiddle table's unaddressed half excluded) | passes | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 103 added as sign-off counts them (104 with the diode), 0 moved | 57 added as sign-off counts them (84 with the diodes), 0 moved | 0 added or moved; 21 spares taken, 43 nets rewired |
| Spare cells | about 1 to 2% of the placed cells; every register within 250 um of a spare flop of its clock (*Spare cells*) | 1,085 in 61 clusters (2.1%); 218.0 um worst on clk_core, 189.7 um on pclk; rich clusters 66.9 and 73.1 um from the ECO boxes | none taken | none taken | 21 taken, 1,064 left |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,850 after synthesis, 50,875 placed as sign-off counts them (no fill, decap or tap cells), 41,185 logic cells | 44,960 after synthesis, 50,979 placed | 45,288 after synthesis, 51,063 placed | 44,995 after synthesis, 51,063 placed |

## Earlier releases

| Release | Commit | Release run | Result | Record |
|---|---|---|---|---|
| 1.2 | cd70e8d | r15 | SIGNOFF PASS for the base, ECO 1, ECO 2 and ECO 3; 71 of 72 own steps (the closure check's self-test, fixed in commit 573bebc) | `runs/r15_release.rst` |
| 1.1 | 574eb34 | r12 | SIGNOFF PASS for the base, ECO 1 and ECO 2; 44 of 44 own steps | `runs/r12_release.rst` |
| 1.0 | bc29c08 | r2 | SIGNOFF PASS for the base, ECO 1 and ECO 2 on run r1's build folder; a clean rebuild on another machine failed, so it is not a hand-off | `runs/r1_release.rst` |

Releases 1.0 to 1.2 were built on the RTL before the sample writer's mend
and carry its fault; each builds from its commit. Their sections of the
README, with their targets tables, are in `runs/releases.md`.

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
| `make signoff` | everything to GDS for the base, ECO 1 and ECO 2, ECO 3's metal-only layout as a step of its own (its failure leaves the other revisions' sign-off running), then one `signoff` command per revision, one after another (4 cores each, in the background) and, beside them, the own steps on each revision (ECO 3's scaling evaluation, anchor self-test, paths and GDS layers among them): gate-level scan and four-state simulations, outline, corridor tracks, port-register skew and SRAM read capture with their self-tests, worst paths, closure and clock slew check self-tests, leg slack (base) and the hand-off views. `SIGNOFF_ARGS` passes `--release` or `--record` to the commands, never both (`signoff` refuses them together: write the record in a run of its own, commit `runs/signoff.csv`, then run `--release`). About six hours on an empty build folder: release 1.3's run r19 took 6 h 2 min (2 h 7 min for the base to GDS, 32, 56 and 19 min for ECO 1's, ECO 2's and ECO 3's synthesis and layout, 30, 32, 33 and 32 min for the four commands at 4 cores) |
| `make scan-sim`, `make xprop-sim` | scan shift simulation of every chain and the four-state reset run of the final netlist (Icarus) |
| `make check-outline`, `make check-corridor`, `make check-port-skew`, `make check-sram-clock` | the project's own checks: outline and utilization, met3 tracks free for the bus in the corridor, insertion delay at the port registers, SRAM read-capture clocks (design review R14); `make eco1-check-corridor` and so on run one on a revision |
| `make eco1`, `make eco2`, `make eco3` | the ECO revisions on the closed base: synthesis of each patched copy, the layout script on the database below, GDS under `build/eco1/`, `build/eco2/` and `build/eco3/`; `make signoff` signs them off, or `signoff run signoff/salp_pfb_eco1.toml` (and `eco2`, `eco3`) alone; ECO 3 uses spares only, and `make eco3-paths` and `make eco3-layers` report its new paths and the GDS layers against ECO 2; `make eco3-scale-eval` evaluates its two scaling steps on every input at both selects (a development aid beside sign-off's equiv), and `make eco3-anchors-self-test` changes each anchor of its script in memory, which must stop it |
| `make check-spares` | the spare cells of a database against the spare stage's cluster list, with the reach of a spare flop of each register's clock (`make check-spares-self-test`; `make eco1-check-spares` and so on for a revision; `make spare-image` draws them) |
| `make eco-bench`, `make eco-mutants` | benches and mutant runs of both patched copies |
| `make handoff` | for each revision: routed database, GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode, under `build/handoff/` and `build/eco1/handoff/` to `build/eco3/handoff/` (`make handoff-base`, `make eco1-handoff` to `make eco3-handoff` for one) |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |

Each flow stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes.
