# Salp-PFB

Salp-PFB is the four-beam polyphase channelizer of a return-link burst
demodulator: each beam's spectrum is split into 64 bins, twice oversampled,
every bin is rotated by its carrier's frequency offset, and the bins of active
carriers leave in carrier order. It is one flat sky130hd block (`salp_pfb`) at
75 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, an APB3 port on a
50 MHz clock, and a 128-bit soft-decision bus that passes from the west edge to
the east edge through two register stages.

![Cells by unit on the final database of run r6 (release 1.1), with the SRAMs, the soft-decision corridor and its four repeater columns, and the ECO boxes clear of the SRAMs](runs/r6_units.png)

The picture shows the standard cells of run r6's final database (release 1.1,
the base that sign-off passed in run r6r) colored by unit, with the data flow
from the sample port to the bin port (`make unit-image`). The global route's
congestion map of the same run is `runs/r6_congestion.png`, and the
corridor's signal wires by layer are in `runs/r6_corridor.png` (met3 blue)
against release 1.0's `runs/r1_corridor.png` (met1 red). Run r3's pictures of
an earlier release 1.1 build are `runs/r3_units.png`, `runs/r3_congestion.png`
and `runs/r3_corridor.png`; release 1.0's are `runs/f1_units.png`,
`runs/f1_congestion.png` and `runs/layout_routed.png`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and the
testbench and its cases are described in `doc/verification.rst`. Notes for
placing the block in the chip are in `doc/integration.rst`.

## Release 1.1 (signed off on run r6's build; the clean release run is open)

Release 1.1 changes the flow at each cause found in release 1.0
(`doc/design_review.rst`, rows L1 to L7, and rows F1 to F9 of a fresh reading
of the changed plan). The RTL stays frozen at 137ab82 and the ECO patches are
unchanged. The flow of commit 8d87ec0 is release 1.1's, and the specification's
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
  and a clock slew check at the typical corner that fails the clock tree stage
  and the closure at sign-off's 150 ps (`flow/clock_slew_check.tcl`,
  `make clock-slew-check-self-test`)
- up to five diode rounds in the antenna stage, clock nets named apart from
  their drivers, and an extraction that fails on a net named like an instance
- ECO 2 hangs each new flop on the leaf of its signal within 100 um that has
  the lowest clock slew with the flop on it (`flow/eco2.tcl`, commit 8d87ec0)

The flow at the head differs from the signed-off build in one stage: after
run r6r the clock tree stage splits its slowest leaves (every leaf over
0.19 ns at the slow corner gets a twin on its own input net) and checks clock
slew at 135 ps, 10% under the limit. On run r6's placement that split 12
leaves and took the worst clock pin from 0.146 to 0.126 ns at the typical
corner, and its global route had no overflow (setup +0.016 ns, hold
+0.031 ns after the stage's repair), and its detailed route ended at 0
violations; no run has taken it further yet (specification, *Clock tree*). Run r6r's figures below are those of the
flow of commit 8d87ec0.

Signed off: run r6r, `signoff run signoff/NAME.toml --release` on the build of
run r6 for each revision, after a run of its own with `--record` wrote the
figures to `runs/signoff.csv` (record `runs/r6_release.rst`):

- base (`signoff/salp_pfb.toml`): SIGNOFF PASS, 29 checks passed, lock,
  frozen, rebuilt, levels and faults not applicable
- ECO 1 (`signoff/salp_pfb_eco1.toml`): SIGNOFF PASS, 30 checks passed, lock,
  rebuilt, levels and faults not applicable, 104 cells added
- ECO 2 (`signoff/salp_pfb_eco2.toml`): SIGNOFF PASS, 30 checks passed, lock,
  rebuilt, levels and faults not applicable, 55 cells added

Run r6 built all three from an empty build folder in a clean clone of
b5bcd25 with an empty HOME (`SIGNOFF_ARGS="--release --record" make
signoff`, pinned to eight cores), and the clone was moved to 8d87ec0 while
ECO 2's synthesis ran, so that ECO 2's layout ran the new clock-pin rule;
8d87ec0 changes no other stage input. Every stage passed its own check, and
all 44 own steps passed on the three revisions, the hand-off views of each
(routed database, GDS, LEF abstract, netlists, Liberty and SPEF per corner,
SDC per mode) among them. Its three sign-off commands
stopped at once: `signoff` does not take `--release` and `--record` together
("CI and releases compare figures with the record; write it in a run of your
own"), which no earlier run had reached. So the record was written by a run of
its own on the same build, and the release runs followed. `lock` is not
applicable in a clone that has no locked copy beside it; CI's sign-off step
checks the lock.

Not yet met for release 1.1: a release run that builds from a clean checkout
of the commit that holds this record (`SIGNOFF_ARGS=--release make signoff`
on an empty build folder, about three and a half hours here). Run r7, a clean
clone of 8d87ec0 built beside r6 on cores 8 to 14, stopped in the closure:
every margin passed, but the clock slew check read 0.151 ns (33 clock pins
over 0.150 ns at the typical corner on the slow extraction; 0.146 ns on a
nominal extraction by hand). The tree has no margin for a rebuild that lands
1 ps worse (open items). Such a rebuild must also reproduce the recorded
excepted-endpoint count, which follows the diodes on the reset nets, and the
flow is not bit for bit between runs (run r7 differed from r6 from detailed
placement on; r6 from run r5b in the antenna stage).

The earlier runs of the release 1.1 flow (records `runs/r3_release.rst` and
`runs/r4_release.rst`) each stopped on a fault that the one before had not
reached, fixed since: r3 in the antenna stage; r3c, the first sign-off, on the
leg repeaters' supplies and on clock slew at SRAM feeds; r4 in the antenna
stage (one clock net after three diode rounds); r5 in the closure (clock nets
that lost their parasitics in the flow's SPEF); r5c on ECO 2's clock slew
(155.3 ps, fixed in 8d87ec0). Run r3's detailed route put the bus 99.8% on met3
(release 1.0: 7.2%) and the ECO boxes clear of every macro.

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

Release 1.1's base and both ECO revisions pass sign-off under the release bars
on the build of run r6 (run r6r), with the record written from that build
(`runs/signoff.csv`); the flow is that of commit 8d87ec0. The release run from
a clean checkout of the record's commit has not run (see *Release 1.1*).
Release 1.0's records are `runs/e1_closure.rst`, `runs/eco_revisions.rst` and
`runs/r1_release.rst`.

CI (`make test` through `.ci/run`) took 13 min 55 s from a clean clone of
commit 70fb639 with an empty HOME, 8 of 8 steps passing (979 s at b5bcd25);
later commits change the clock tree stage and documents only; the flow
lane through global placement is most of it. CI runs the floorplan check (with
the ECO box rules), the corridor track check and their self-tests on the
placed database.

Open items:

- The clean release run: `SIGNOFF_ARGS=--release make signoff` on an empty
  build folder in a clean checkout of the commit that holds run r6's record.
  `signoff` refuses `--release` with `--record`, so the record is written by
  its own run (`SIGNOFF_ARGS=--record make signoff`, or `signoff run
  signoff/NAME.toml --record` on a built tree) and committed first.
- Rebuilds are not bit for bit. Run r6 and run r5b, at the same thread count
  and cores, built the same detailed route and then different antenna diodes
  (the antenna stage's list of tile-border pin nets differed after the first
  round); run r7, on other cores, differed from detailed placement on. The
  cause was not found. Sign-off's record counts excepted endpoints, which
  include the antenna diode pins on the reset nets in scan capture (run r3c:
  420 register pins and 57 diode pins), and the count moved from 1,494 (run
  r5c) to 1,508 (run r6) between builds; release 1.0's rebuild failed `record`
  at 1,518 against 1,514. A rebuild that places other diodes on the reset
  nets can fail `record` although nothing else changed.
- The clock tree had no slew margin for a rebuild: run r7, a clean build of
  the signed-off flow, stopped in the closure at 0.151 ns on the clock slew
  check (slow extraction, typical views; the flow's check is 5 to 10 ps more
  pessimistic than sign-off). The head's leaf split (above) gives the tree
  stage 0.126 ns against 0.135; it has run to the detailed route (0
  violations) but not through the antenna stage, the closure or sign-off,
  which is the next step, then the record and the clean
  release run.
- Clock slew at the typical corner holds about 5 ps to sign-off's 150 ps on
  the base (144.8 ps in run r6r), 1.0 ps on ECO 1 (149.0 ps: its incremental
  route moved a full leaf's wires) and 1.5 ps on ECO 2 (148.5 ps). The level above the
  leaves drives 10 to 20 leaf buffers over up to 800 x 500 um at 0.39 to
  0.56 ns of slew, and the fullest leaves drive 30 registers. Cloning that
  level's buffers for far leaves (a trial) cut the worst pin by 2 ps and raised
  the mean insertion delay from 3.67 to 5.13 ns; smaller sink clusters (24, 20
  and 16 sinks) made the worst pin slower (0.160 to 0.312 ns). Not kept. The
  third attempt, splitting the slowest leaves, is in the head's flow (above).
- The SRAM read-capture lead holds 0.003 ns over its 0.05 ns requirement at
  `u_hist0` port 1 at the fast corner (run r6, own check, estimate on the
  macro's typical view).
- The corridor rule judges the bus as a whole, so a few nets on met1 would pass
  it (review row F5). ECO box free area is not measured after placement (F6).
- The clock tree's insertion delay is about 3.3 ns at the slow corner (run r6:
  free registers at a mean of 3.254 ns, 6 to 9 levels), not the 3 ns first
  estimated; the specification's *Clock tree* gives the account by level. The
  free registers spread over 1.32 ns, and the port registers are aligned to
  their mean separately (3.125 to 3.465 ns).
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

Release 1.1's figures, from run r6r (sign-off under the release bars on the
build of run r6, flow of commit 8d87ec0) for each revision, and from run r6's
own steps and stage checks. Slacks through an SRAM rest on the macro's
typical-only Liberty view, derated at the slow and fast corners, so they are
estimates. Release 1.0's table (run r2) is in `runs/r1_release.rst`.

| Target | Specification | Base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| clk_core, setup uncertainty 0.4 ns | 13.333 ns | met, worst +0.096 ns | met, +0.079 ns | met, +0.023 ns (`u_fft/u_butterfly5/delayed_im[2]` to `u_fft/out_q[1]`) |
| pclk, asynchronous | 20 ns | met; crossings bounded by set_max_delay 13.333 ns, `crossings` passes | met | met |
| Hold | 0 ns slack with 0.05 ns uncertainty | met, worst +0.102 ns | met, +0.101 ns | met, +0.097 ns |
| Port budgets | smp 5.3, apb 8/8, bin 6.0, sdi 6.7, sdo 5.3 ns | met; clk_core port registers 3.125 to 3.465 ns slow (own check), sign-off port skew 0.196 ns | met; port skew 0.197 ns | met; port skew 0.196 ns |
| Clock slew | at most 150 ps at tt_025C_1v80 | 144.8 ps | 149.0 ps | 148.5 ps |
| SRAM read capture (design review R14) | clock at the SRAM at least 0.05 ns after its capture registers, both corners | met, least slack 0.003 ns (`u_hist0` port 1, fast), estimate | 0.003 ns | 0.003 ns |
| Scan | full scan, 8 chains, 0 to 6 within 5% | 776 x 7 and 75; scan shift simulation passes | as base | 776, 784, 777, 776, 776, 776, 776 (1.0%) and 75; passes |
| Soft-decision latency | exactly 2 cycles | 2 cycles in the bench and in gate-level simulation | as base | as base |
| Corridor | 129 met3 tracks free for the bus at every cut line; 90% of the bus's horizontal wire on met3 | 293 free, 99.8% on met3 (own check) | 293, 99.8% | 293, 99.8% |
| Outline | 2:1, 44% at the floorplan | 3151.68 x 1575.84 um, 45.04% closed | 45.05% | 45.07% |
| Layers | signals met1 to met4, grid met4/met5 | `routing`, DRC and LVS pass, global overflow 0 | pass | passes |
| Static IR drop | 3% per rail | 0.04% (ideal supplies on the met5 pins), estimate at the SRAMs | 0.04% | 0.04% |
| Antennas | kit rules | `antenna` passes | passes | passes |
| Power | no limit | 118.5 mW (SRAM share estimated) | 118.6 mW | 118.6 mW |
| Throughput | frame_cycles at most 256 | 256 | 256 | 256 |
| Coverage | 90% of lines and branches | 100% of the counted points (twiddle table's unaddressed half excluded) | passes | passes |
| ECO cells | at most 250 added or moved per revision | n/a | 104 added, 0 moved | 55 added (101 with 46 antenna diodes), 0 moved |
| Size | about 39,000 cells planned, corrected to 44,800 | 44,848 after synthesis, 49,841 placed as sign-off counts them (no fill, decap or tap cells), 41,189 logic cells | 44,958 after synthesis | 45,282 after synthesis |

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
| `make signoff` | everything to GDS for the base and both ECO revisions, then the three `signoff` commands one after another (4 cores each, in the background) and, beside them, the own steps on each revision: gate-level scan and four-state simulations, outline, corridor tracks, port-register skew and SRAM read capture with their self-tests, worst paths, closure and clock slew check self-tests, leg slack (base) and the hand-off views. `SIGNOFF_ARGS` passes `--release` or `--record` to the commands, never both (`signoff` refuses them together: write the record in a run of its own, commit `runs/signoff.csv`, then run `--release`). About three and a half hours on an empty build folder (run r6: 2 h 5 min for the base to GDS, 37 min for the ECO syntheses and layouts, 22 to 25 min for each command at 4 cores) |
| `make scan-sim`, `make xprop-sim` | scan shift simulation of every chain and the four-state reset run of the final netlist (Icarus) |
| `make check-outline`, `make check-corridor`, `make check-port-skew`, `make check-sram-clock` | the project's own checks: outline and utilization, met3 tracks free for the bus in the corridor, insertion delay at the port registers, SRAM read-capture clocks (design review R14); `make eco1-check-corridor` and so on run one on a revision |
| `make eco1`, `make eco2` | the ECO revisions on the closed base: synthesis of each patched copy, the layout script on the database below, GDS under `build/eco1/` and `build/eco2/`; `make signoff` signs them off, or `signoff run signoff/salp_pfb_eco1.toml` (and `eco2`) alone |
| `make eco-bench`, `make eco-mutants` | benches and mutant runs of both patched copies |
| `make handoff` | for each revision: routed database, GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode, under `build/handoff/`, `build/eco1/handoff/` and `build/eco2/handoff/` (`make handoff-base`, `make eco1-handoff`, `make eco2-handoff` for one) |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |

Each flow stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes.
