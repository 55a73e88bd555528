# Salp-PFB

Salp-PFB is the four-beam polyphase channelizer of a return-link burst
demodulator: each beam's spectrum is split into 64 bins, twice oversampled,
every bin is rotated by its carrier's frequency offset, and the bins of active
carriers leave in carrier order. It is one flat sky130hd block (`salp_pfb`) at
75 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, an APB3 port on a
50 MHz clock, and a 128-bit soft-decision bus that passes from the west edge to
the east edge through two register stages.

![Cells of the final database by unit, with the SRAMs, the soft-decision corridor and the ECO boxes (run f1)](runs/f1_units.png)

The picture shows the standard cells of run f1's final database colored by
unit, with the data flow from the sample port to the bin port. The global
route's congestion map of the same run is `runs/f1_congestion.png`, and the
wires of the final layout are in `runs/layout_routed.png`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and the
testbench and its cases are described in `doc/verification.rst`. Notes for
placing the block in the chip are in `doc/integration.rst`.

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

Signed off: the base revision and both ECO revisions, each with SIGNOFF PASS
under the release bars, at the targets of the specification. Open: the items
below.

## Status

The base revision is closed (runs f1 and r1, flow of commit 29c21da, RTL frozen
at 137ab82, TAPS = 5): `make signoff` builds it from synthesis to GDS on an
empty build folder, and runs f1 and r1 gave the same routed database. The flow
carries the frozen RTL to a routed, closed database and a GDS: scan chains
stitched by placement, clock trees with the gated subtrees balanced to the free
registers and the SRAM clocks hung behind their readers, global routing with no
overflow, detailed routing on met1 to met4, one antenna round, then a closure
stage on the routed database (`make closure`, two passes) that repairs slew,
capacitance and hold on the flow's own extraction at both corners, routes the
changed nets again and checks each of them for a full connection.

The two functional ECO revisions (specification, Revisions) are patches in
`eco/` with their testbench cases, and CI runs both benches. `make eco1` lays
out ECO 1 on the base's closed database and `make eco2` lays out ECO 2 on ECO
1's, by script (`flow/eco1.tcl`, `flow/eco2.tcl`): 103 and 67 cells added, none
moved, the clock tree unchanged. The records are `runs/e1_closure.rst` (base),
`runs/eco_revisions.rst` (ECO layouts) and `runs/r1_release.rst` (release),
and every sign-off figure is in `runs/signoff.csv`.

CI (`make test` through `.ci/run`) took 16 min 58 s from a clean clone of
commit bc29c08 with an empty HOME, 8 of 8 steps passing (the last sign-off
command of run r2 was still running during its first minutes); the flow lane
through global placement is most of it. CI runs the corridor track check and
its self-test on the placed database.

Open items:

- The soft-decision bus runs on met1, not met3, through the middle of the
  corridor (338 mm of its 365 mm there, run f1 and r1), although the global
  route takes 80% of met1's capacity away in the corridor; 4,371 of the
  antenna diodes sit on the pipe's nets. The corridor keeps at least 263 met3
  tracks free (260 after ECO 2) against 129 needed, but the bus does not use
  them. Routing, DRC, LVS, antenna and timing pass.
- ECO 2 places 27 of its 67 cells outside the ECO boxes (22 of them repeaters
  on the 1.0 to 1.5 mm nets from the FFT to the register file), and the
  status box lies up to 352 um from the register-file cells it serves.
- Both ECO whitespace boxes overlap SRAMs (the status box about half of
  `u_hist2`, the FFT-output box about a fifth of `u_map` and `u_phase`),
  because the plan centres a 200 um box on registers that sit at a macro
  edge. The free part of each box is still held at 50% density.
- After the DRT-1231 stop in the antenna stage, the repeated route reports
  2,438 violations of its own (runs f1 and r1 alike) that the written
  database does not show. The routing, DRC and LVS checks of sign-off pass on
  the result, but the count is not explained.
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

Figures from the release run r2 (commit bc29c08, on the build of run r1 at
f37e753) for each revision; the flow's own figures are those of runs f1 and r1.
Slacks through an SRAM rest on the macro's typical-only Liberty view, derated
at the slow and fast corners, so they are estimates; the worst paths of each
corner are listed in `runs/e1_closure.rst`.

| Target | Specification | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.069 ns | met, +0.069 ns | met, +0.069 ns |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.099 ns | met, +0.099 ns | met, +0.099 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 4.917 to 5.343 ns slow (0.43 ns, own check) within the 0.5 ns limit | met; 4.917 to 5.343 ns | met; 4.926 to 5.345 ns |
| SRAM read capture (design review R14) | clock at the SRAM at least 0.05 ns after its capture registers, both corners | met, least slack 0.032 ns (`u_coef0` port 1, fast), estimate | 0.032 ns | 0.032 ns |
| Scan | full scan, 8 chains, 0 to 6 within 5% | 776 x 7 and 75; scan shift simulation passes | as base | 776, 784, 777, 776, 776, 776, 776 (1.0%) and 75; passes |
| Soft-decision latency | exactly 2 cycles | 2 cycles in the bench and in gate-level simulation | as base | as base |
| Corridor | 129 met3 tracks free for the bus at every cut line | 263 (own check) | 263 | 260 |
| Outline | 2:1, 44% at the floorplan | 3151.68 x 1575.84 um, 44.14% at the floorplan, 45.30% closed | 45.32% | 45.33% |
| Layers | signals met1 to met4, grid met4/met5 | `routing`, DRC and LVS pass, global overflow 0 | pass | pass |
| Static IR drop | 3% per rail | 0.04% (ideal supplies on the met5 pins), estimate at the SRAMs | 0.04% | 0.04% |
| Antennas | kit rules | `antenna` passes | passes | passes |
| Power | no limit | 122.0 mW (SRAM share estimated) | 122.0 mW | 122.1 mW |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 100% of the counted points (twiddle table's unaddressed half excluded) | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 103 added, 0 moved | 67 added, 0 moved |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,848 after synthesis, 47,640 closed (taps and diodes aside) | 44,958 after synthesis | 45,282 after synthesis |

## Using the repository

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts as
signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and
the sky130A kit in $PDK_ROOT with its SRAM macros.

Make `build/` a link to a folder outside the checkout first if you want the
results kept (for example `ln -s /var/cache/salp-pfb/build build`).

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`. Two lanes run side by side. One runs the model self-checks, the document check and `signoff run -j 6 --only lock,design,bench,mutants,coverage`. The other runs the flow through global placement and scan stitching at 8 threads, then `signoff run -j 8 --early` on that database, the floorplan and chain check and the reset-structure check. Each step logs to `build/ci/NAME.log`, and the run ends with each step's time, the wall time and `N passed, M failed` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make floorplan` | scan replacement, outline, macros, pins, corridor and keep-outs, power grid and taps |
| `make place` | global placement, scan stitching, buffering and detailed placement, with the placed timing report |
| `make cts` | clock trees, SRAM clocks on the register tree, gated subtrees balanced to the free registers, timing repair at both corners |
| `make groute`, `make route` | global routing with repair, then detailed routing and antenna repair |
| `make closure` | closure on the routed database in two passes: extraction at both corners, slew, capacitance and hold repair on the extracted parasitics, incremental routing of the changed nets and a check that each of them connects every pin, then extraction and timing report of the result |
| `make gds` | filler, final database, DEF, netlist and the GDS |
| `make image` | layout pictures of the placed and final databases and the unit and congestion pictures (`runs/layout_routed.png`, `runs/f1_units.png` and `runs/f1_congestion.png` are those of run f1) |
| `make signoff` | everything to GDS for the base and both ECO revisions, then the three `signoff` commands one after another (4 cores each, in the background) and, beside them, the own steps on each revision: gate-level scan and four-state simulations, outline, corridor tracks, port-register skew and SRAM read capture with their self-tests, worst paths (base) and the hand-off views. `SIGNOFF_ARGS` passes `--release` or `--record` to the commands. About three hours on an empty build folder (run r1: 66 minutes of stage time for the base to GDS, 25 for the ECO syntheses and layouts, 23 to 24 for each command) |
| `make scan-sim`, `make xprop-sim` | scan shift simulation of every chain and the four-state reset run of the final netlist (Icarus) |
| `make check-outline`, `make check-corridor`, `make check-port-skew`, `make check-sram-clock` | the project's own checks: outline and utilization, met3 tracks free for the bus in the corridor, insertion delay at the port registers, SRAM read-capture clocks (design review R14); `make eco1-check-corridor` and so on run one on a revision |
| `make eco1`, `make eco2` | the ECO revisions on the closed base: synthesis of each patched copy, the layout script on the database below, GDS under `build/eco1/` and `build/eco2/`; `make signoff` signs them off, or `signoff run signoff/salp_pfb_eco1.toml` (and `eco2`) alone |
| `make eco-bench`, `make eco-mutants` | benches and mutant runs of both patched copies |
| `make handoff` | for each revision: routed database, GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode, under `build/handoff/`, `build/eco1/handoff/` and `build/eco2/handoff/` (`make handoff-base`, `make eco1-handoff`, `make eco2-handoff` for one) |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |

Each flow stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes.
