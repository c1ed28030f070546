# Ernakulam-KPD

Ernakulam-KPD is the difference-of-Gaussian keypoint detector and tile scheduler of an
automotive vision processor. It takes 64x64 luma tiles on a 16-bit AXI4-Stream, runs five
separable Gaussians and four DoG layers over them in two pixel lanes, tests every pixel of the
two middle layers against its 26 neighbours, contrast and edge ratio, merges the overlap bands
of neighbouring tiles, and sends one 64-bit record per keypoint. It is one flat block, `kpd`, in
IHP SG13G2 at 127.5 MHz, with APB registers on a 40 MHz clock, about 117,000 logic cells and
14 SRAM macros.

<img src="doc/images/kpd_floorplan.png" width="560" alt="kpd floorplan, release 1.1: macros, cells by unit, spare clusters">

The floorplan of release 1.1: macros labelled, standard cells coloured by unit, spare clusters
(rings) and spare flops (squares) marked, wiring off. `make floorplan_picture` generates the
picture from the 1.1 layout.

**Release 2.0, signed off, the current release.** Release 2.0 is the same RTL with
871 clock gates that synthesis infers on the enables of the quiet registers, laid out anew on
the updated kit as a drop-in for 1.1: the same die, pins, pin order, macros and supply straps,
with the spare clusters and decap of 1.1 placed inside the flow (`flow/gated/`, `make
gated_route`). `make signoff` on a clean clone of commit **f187bff** rebuilt the frozen block,
the ECO, 1.1, the metal-only trial and 2.0 with their four hand-off sets, and `signoff run
--release` gave **SIGNOFF PASS kpd_gated: 31 passed**, with **SIGNOFF PASS** for `kpd` (30),
`kpd_eco` (31) and `kpd_spares` (31), the trial's `--only` run passing its five checks, every own
check passing, and the views of 1.0 and 1.1 hashing as released (runs/r18, 5 h 43 min). 2.0's
whole sign-off with `--record` and the kit's extra DRC rules passed too (r17: 30 passed). Its
figures: power 216.2 mW against the goal of 225 and 1.1's 253.1, setup +0.674 ns, hold +0.048
ns (fast), cell area 2.294 mm2. Set 2.0 (`make views_gated`) belongs to the r18 run of
`signoff/kpd_gated.toml`; `make check_release_2_0` holds a rebuilt set to its hashes
(`runs/r18_views_kpd_gated.tsv`). The commits after f187bff add that check and change documents,
which leaves every layout as it was.
`doc/plan.rst` ("Clock gating") gives the plan and `doc/integration.rst` what changes for the
chip.

<img src="doc/images/kpd_floorplan_2_0.png" width="560" alt="kpd floorplan, release 2.0: macros, cells by unit, spare clusters">

**Release 2.1, signed off with `--release`, not yet released.** Release 2.1 is 2.0 with one change
of function, made in metal only: `COMMIT_DONE`, `SNAP_DONE` and `irq` come at the first `pclk`
edge at which the matching busy bit reads 0, so a driver may write the next configuration from
its interrupt handler (review finding 24). The RTL change is a patch, `eco/irq_fix.patch`, that
make applies to a copy of `rtl/`; ten spare cells of 2.0 carry it (`make irq_fix`,
`eco/irq_fix.tsv`), and only Metal2 to Metal5 and Via1 to Via4 differ from 2.0's GDS. Its whole
sign-off with `--record` and the kit's extra DRC rules gave **SIGNOFF PASS kpd_irq_fix: 30
passed** (runs/r20), with 2.0's figures: power 216.2 mW, setup +0.674 ns, hold +0.048 ns (fast),
the abstract equal to 2.0's byte for byte, chain 15 two flops longer. The release run r23, `make
signoff` on a clean clone of commit fec15e8, rebuilt every layout to its earlier DEF, passed `kpd`
(30) and `kpd_eco` (31) with `--release` and all own checks but one, in 4 h 34 min; but 2.1's
sign-off found neither the patched RTL copy nor 2.1's synthesis netlist, which `make signoff` did
not build, and failed. With that fixed (commit 71d86a3), `signoff run --release` on r23's database
gave **SIGNOFF PASS kpd_irq_fix: 31 passed** (runs/r24). `make signoff` has not yet ended with
status 0 on a commit that holds the fix, so **2.0 remains the current release**; set 2.1 is held
to r23's hashes (`make check_release_2_1`, `runs/r23_views_kpd_irq_fix.tsv`). `doc/plan.rst` ("Done
interrupts") gives the plan, `doc/integration.rst` what changes for the chip, and runs/r19 the
stage and its checks.

<img src="doc/images/kpd_irq_fix_2_1.png" width="560" alt="release 2.1: clusters 044 and 045 with the twelve new nets highlighted">

**Release 1.1, signed off, superseded by 2.0.** `make signoff` on a clean clone of commit 433168b rebuilt the
frozen block, the ECO of the late kit update and release 1.1, their three hand-off sets and the
metal-only trial, and `signoff run --release` gave **SIGNOFF PASS kpd: 30 passed**, **SIGNOFF
PASS kpd_eco: 31 passed** and **SIGNOFF PASS kpd_spares: 31 passed**, with every own check
passing and the trial's `--only` run passing all five of its checks (runs/r12). Release 1.1 is
the ECO layout with 121 spare clusters and 2,227 pF of decap in its base layers
(`eco/spares.tcl`), for the updated kit. Its whole sign-off without `--release`,
with the kit's extra DRC rules, passed too (r11). Set 1.1 (`make views_spares`) belongs to the
r12 run of `signoff/kpd_spares.toml`.

**Release 1.0 stands unchanged.** Its RTL, constraints, flow, ECO scripts and configurations are
as they were, and in r12 and r18 both of its view sets rebuilt equal to r10's (`make
check_release_1_0`; a GDS is compared without its write date). Release 1.0 was `make signoff`
on commit 37423d6 (r10). The frozen set is for the kit as installed, the ECO set and set 1.1 for
the updated kit (`doc/integration.rst`).

At commit 433168b everything of 1.1 is closed except what "Open items" lists. The commits after
it change documents and the metal-only procedure's choice of clock leaf, which leaves the trial's
layout as it was.

**RTL freeze.** The RTL is frozen as it stands in commit 51001b8, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test,
and goes through the ECO flow as a patch in `eco/`. None was needed for the kit update.

## Targets and results

Each figure names its run. r08 is the frozen block's whole sign-off, r09 the ECO's, r11
release 1.1's and r15 and r17 release 2.0's, each with the extra DRC rules. The release runs r10 (commit
37423d6), r12 (commit 433168b) and r18 (commit f187bff, all four columns) rebuilt them and gave
the same figures in every column.

| Target (specification) | Limit | Frozen block (r08) | ECO, updated kit (r09) | 1.1, spares and decap (r11) | 2.0, clock gates (r15) | 2.1, done interrupts (r20) |
|---|---|---|---|---|---|---|
| Throughput, lane cycles per tile (`bench`, `goals`) | at most 4,096 | 2,048 x 2 = 4,096 | 4,096 | 4,096 | 4,096 | 4,096 |
| Die area, goal of the outline (`goals`) | at most 5,600,000 um2 | 5,583,070 um2 | 5,583,070 um2 | 5,583,070 um2 | 5,583,070 um2 | 5,583,070 um2 |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty (`slack`) | 7.843 ns, WNS >= 0 | +0.542 ns | +0.555 ns | +0.555 ns | +0.674 ns (goal at least +0.25) | +0.674 ns (goal at least +0.25) |
| Hold at slow and fast, 50 ps uncertainty (`slack`) | WNS >= 0 | +0.182 ns, +0.052 ns | +0.209 ns, +0.063 ns | +0.210 ns, +0.063 ns | +0.221 ns, +0.048 ns | +0.221 ns, +0.048 ns |
| Setup in `shift` (`slack`) | met | +6.097 ns | +5.985 ns | +5.984 ns | +6.103 ns | +6.102 ns |
| Clock skew, port skew, clock slew (`clocks`) | port registers within 300 ps; slew 150 ps | 0.195 ns, 0.084 ns, 64 ps | 0.231 ns, 0.095 ns, 67 ps | 0.845 ns (14 spare flops, see below), 0.094 ns, 88 ps | 0.206 ns, 0.118 ns, 61 ps | 0.206 ns, 0.118 ns, 63 ps |
| Router violations, antennas, DRC, LVS | none | 0, 0, 0 (main and extra rules), clean | 0, 0, 0 (main and extra rules), clean | 0, 0, 0 (main and extra rules, M1.b included), clean | 0, 0, 0 (main and extra rules), clean | 0, 0, 0 (main and extra rules), clean |
| Static IR drop (`ir`) | 2% per rail | 0.14% | 0.14% | 0.15% | 0.22% | 0.22% |
| Power on the workload (`power`) | ECO at most 260 mW (goal) | 248 mW | 252 mW | 253 mW (goal at most 254) | 216 mW (goal at most 225) | 216 mW (goal at most 225) |
| Cell area (`placement`) | ECO at most 2,413,000 um2 (goal) | 2.298 mm2 | 2.354 mm2 | 2.381 mm2 (goal at most 2.382) | 2.294 mm2 (goal at most 2.382) | 2.294 mm2 (goal at most 2.382) |
| Banned cells of the kit update | none in the ECO | 27,308 (before the update) | 0 (`make check_eco_cells`) | 0 (`make check_spares`) | 0 (`make check_gated_cells`) | 0, no cell added |
| Hold buffers, no delay cells | under 2% of cell area | 0.39% (1,213) | 0.47% (1,214) (`make check_eco_hold_share`) | the same 1,214 | 0.49% (1,231) (`make check_gated_hold_share`) | the same 1,231 |
| Macros, pins, outline as frozen | unchanged | | unchanged (`frozen`, `make check_eco_macros`) | unchanged, and every ECO cell in place (`frozen`) | as 1.1 (`frozen` against 1.1, `make check_gated_macros`) | base layers, pins and outline as 2.0 (`frozen` against 2.0); masks Metal2 to Metal5 and Via1 to Via4 only (`make irq_fix_masks`) |
| Coverage (`coverage`) | 90% of lines and branches | 99.8%, 99.4% | 99.8%, 99.4% | 99.8%, 99.4% | 99.8%, 99.4% | 99.8%, 99.4% |
| Mutants caught (`mutants`) | 85% of all, 70% of control | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Starting utilization (`make check_utilization`) | 62% | 61.9% | same outline | same outline | 1.1's outline | 2.0's outline |
| Macro clock advance (plan, flow report) | about 0.8 ns at slow | 0.813 ns slow, 0.346 ns fast | | | |  |
| Scan chains (`make scan`, `make eco_scan`) | 16, every chain flushes | 16 chains, 16,794 flops | the same | the same, spare flops off the chains (`make spares_scan`) | 16 chains, 16,794 flops, restitched, through the gates (`make gated_scan`) | 16 chains, 16,796 flops, the two wait flops on chain 15 (`make irq_fix_scan`) |
| Equivalence with the RTL (`make equiv`, `make eco_equiv`) | equivalent | equivalent | equivalent | equivalent (sign-off `equiv`, `rtl`) | equivalent in two steps (`make gated_equiv`; sign-off `equiv`, `rtl`) | equivalent in three steps (`make irq_fix_equiv`; sign-off `equiv`, `rtl`) |
| Hand-off views read back (`make check_views`, `make check_views_eco`) | every check passes | pass | pass | pass (`make check_views_spares`) | pass (`make check_views_gated`) | pass (`make check_views_irq_fix`), abstract equal to 2.0's |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (r08, and r10 and r18 with `--release`) | SIGNOFF PASS, 31 passed (r09, and r10 and r18 with `--release`) | SIGNOFF PASS, 30 passed (r11), and 31 with `--release` (r12, r18) | SIGNOFF PASS, 30 passed (r17), and 31 passed with `--release` (r18) | SIGNOFF PASS, 30 passed (r20), and 31 passed with `--release` (r24) |
| Spare clusters, reach (`make check_spares`) | every logic cell within 150 um | | | 121 clusters, 146.8 um, 1.15% of cell area | 118 clusters, 147.7 um, 1.17% of cell area | 118 clusters, 10 spares taken (clusters 044 and 045) |
| Decap (`make check_spares`) | planned in `doc/plan.rst` | none | none | 71,803 cells, 2,227 pF | 81,676 cells, 2,605 pF | 2.0's |
| Metal-only trial on a copy (`--only frozen,routing,antenna,slack,equiv`) | pass, base layers unchanged | | | pass, 15 nets rerouted | | the change itself: pass, 33 nets rerouted (`frozen`, `routing`, `antenna`, `slack`, `equiv` in r20) |

The own scripts of both ran in r10 after the sign-offs: for the frozen block scan, xstate,
equivalence, views, floorplan, utilization and hold share, and for the ECO the kit copy, banned
cells, macros, hold share, views, scan and equivalence. The design has one level, so the project needs no flat timing script across a
hierarchy.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `kpd` |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | generated test cases (`cases/`), the four-state, scan shift and directed benches and their bad inputs, and the small netlists on which the 2.0 floorplan hook must join or stop on a gate's test pin (`gate_pins/`) |
| `tb/` | the self-checking testbench, `tb/README.rst` lists its runs |
| `constraints/` | `kpd_func.sdc` and `kpd_shift.sdc` |
| `flow/` | the layout flow: ORFS settings and our floorplan, macro, pin, grid, scan, clock and routing scripts; `flow/gated/` holds what release 2.0 adds (its settings, outline, gate test pins, spares, spare clocks and decap) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |
| `signoff/` | the sign-off configurations of the frozen block (`kpd.toml`), the ECO (`kpd_eco.toml`), release 1.1 (`kpd_spares.toml`) and its metal-only trial (`kpd_spares_trial.toml`), release 2.0 (`kpd_gated.toml`), release 2.1 (`kpd_irq_fix.toml`, with `design_irq_fix.json` at the top naming the patched RTL copy), the locked limits, and `pending` |
| `eco/` | the late kit update (the script that writes the updated kit, the ECO script and their checks), release 1.1 (the spare planner, the spare and decap stage, the metal-only procedure and its trial, their checks), and release 2.1 (the RTL patch, the change table and its stage, the change in synthesis's names) |
| `scripts/` | the project's own checks (floorplan, utilization, hold share, scan flop count, view hashes, spare clocks, scan order, GDS layers), the timing summary, the power report by group and gate, the floorplan picture, the routing trial's top and CI |
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst` |
| `runs/` | the table of runs and a record of each that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off. Only SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are in `tools/README.rst`. The open tools used are OpenROAD (pictures,
timing), ORFS, Verilator, Yosys and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It first checks that the disk under `build/` has at least 30 GB free (`make check_disk_space`;
CI's clone grows to about 25 GB, and the landing CI of fec15e8 ran out of disk, runs/r22). It
then runs the model's tests, checks that the generated cases are current, runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesizes, places and
routes the full design, streams its GDS, writes and reads back the hand-off views, routes the
abstract in a small top (`make route_trial`), runs `signoff run --early` on the placed DEF, then
the project's own checks: floorplan and chains, utilization, hold-buffer share, the four-state
reset check, the directed simulation of the register file and the frame check (`make
directed`), the scan shift through every chain, and the equivalence of the routed netlist with
the RTL. It runs the ECO through detailed routing and its GDS, the ECO's checks and views, and
checks that the views of both 1.0 sets hash as in r10 (`make check_release_1_0`). It builds
release 1.1 (`make spares`, its GDS and views), runs its own checks (`make check_spares`, `make
check_views_spares`, `make spares_scan`), checks that set 1.1 hashes as in r13 (`make
check_release_1_1`) and draws the floorplan picture. It builds release 2.0 through detailed
routing and its GDS (`make gated_route gated_gds`) and runs its checks: macros as in 1.1, banned
cells, hold share, spares, spare clocks, views, the hashes of set 2.0 against r18's (`make check_release_2_0`), the
routing trial on its abstract, scan shift,
equivalence, and the floorplan hook's
stop on a gate's tied or open test pin (`make test_gated_gate_pins`). It builds release 2.1 on the
2.0 database (`make irq_fix irq_fix_gds`) and runs its checks: the stage's stop on a wrong leaf
or reset, the three-step equivalence, scan shift, the view set with its scan order, the hashes of set 2.1 against r23's (`make check_release_2_1`), the abstract
against 2.0's, the masks that differ from 2.0, the directed groups on the patched RTL, on the
frozen RTL (which must fail) and on the 2.1 layout netlist. The sign-off's layout
checks run on the frozen block (placement, macros, grid, routing, slack, constraints,
crossings, structure), on 2.0 (the same less `routing`, plus `frozen` against 1.1) and on 2.1
(`frozen` against 2.0, slack, crossings, structure, equiv). Each own
check also runs on a bad input, which must fail. It ends with a line `N passed, N failed`.

`scripts/ci.sh` runs these steps in six lanes side by side: the RTL checks; the frozen block,
the ECO and 1.1 with their checks; 1.0's views and checks; the frozen block's layout checks;
2.0 with its checks and layout checks; and 2.1 with its checks. A step that reads another lane's results waits for them,
and counts as failed if they failed. `CI_CHECKS="step ..."` runs chosen steps one after another.
Single steps: `make synth`, `make place`, `make route`, `make gds`, `make views`, `make eco`,
`make eco_gds`, `make views_eco`, `make spares`, `make views_spares`, `make metal_fix`, `make
gated_route`, `make views_gated`, `make bench`, `make scan`, `make equiv`, `make picture`, `make
floorplan_picture`, `make gated_floorplan_picture`. Results go to `build/`, which is never
committed.

A dry run of `.ci/run` on a clean clone of commit eced80c, with an empty HOME and the machine to
itself, printed **66 passed, 0 failed** in 36 minutes (2,173 s), with at most 26.9 GB of memory
in use (runs/r16). A second one, on commit c3a12c8 with the three steps added since, printed
**69 passed, 0 failed** in 30 minutes (1,783 s). The third, on commit c2c3d85 with the two steps
of `make check_release_2_0` and the seventeen of 2.1 added, printed **86 passed, 0 failed** in
41 minutes (2,475 s), with at most 27.3 GB in use (runs/r21). The only change to the flow after
it (commit 4c7b816) folds 2.0's synthesis recipe and that of the patched copy into one, with the
same commands (compared with `make -n`). The frozen block's layout checks (26 minutes, most of
them its `routing` check) decide the time; 2.1's masks and their bad input take 15 and 16
minutes beside them. The three layouts it rebuilt hash as r15's (2.0), r12's (1.1) and the
frozen block's DEF. Left out of CI, because they take too long: the sign-off's `routing` check
on 2.0, which rechecks six strips one after another (80 minutes in r15); its DRC, LVS,
gate-level simulation, power, IR drop and `rtl` checks on every layout; its layout checks on the
ECO and on 1.1, whose views CI holds to r10's and r13's; the metal-only trial (`make metal_fix`,
`make metal_fix_signoff`). `make signoff` runs all of these. `make eco_equiv_bad`, which ran 12
minutes to an undecided verdict (runs/r09), runs in neither.

`make signoff` removes the layout results, rebuilds the frozen block from the RTL to the GDS and
its views, then the ECO and its views, release 1.1, its views and the metal-only trial, release
2.0 and its views, and release 2.1 and its views. It runs three sign-offs with `--release`, one
after the other: the frozen block and its ECO, which the specification's sign-off names, and the
newest release, 2.1. 1.1, 2.0 and the trial are held to the runs that signed them off instead:
their views to r13's and r18's hashes and the trial's DEF to r12's and r18's (`make
check_trial_def`); their whole sign-offs stay targets of their own (`make spares_signoff_run`,
`make gated_signoff_run`, `make metal_fix_signoff`), for when their inputs change. This keeps the
run to about four and a half hours at the present pace of the sign-off (runs/r19, r21; r23 took
4 h 34 min). It then runs every own
check and writes the worst paths and clock insertion delays of each run (`make timing_summary`)
and the power by group of 2.1 (`make power_groups`). It took 127 minutes in r12 with three
sign-offs and 5 hours 43 minutes in r18 with four; the machine must run nothing else, since two
sign-offs side by side exceed its memory (runs/r17). It runs outside CI.

## Open items

`signoff/pending` holds one row of the project's own, below; no sign-off check is open. The
sign-off does not check metal density, since the layout has
filler cells and no metal fill, and the `rtl` check rests on random cycles for about 2,620 of
its 54,752 compare points (the horizontal filters' products), as runs/r08 and r09 say. The
sign-off has no check for banned cells, so the project's `check_eco_cells` stands in. The
hand-off SDC was checked at the slow corner only.

Release 2.1 leaves these open:

- **The release run.** r23 (`make signoff` on a clean clone of fec15e8) failed on 2.1's
  sign-off, whose inputs it did not build (runs/r23), and its power table passed on a missing
  report through a pipe. Both are fixed (71d86a3, a75dd26), and 2.1's `--release` sign-off on
  r23's database passed (31 passed, r24), but `make signoff` must run again, whole, on a commit
  with the fixes before 2.1 is released. Until then 2.0 stays the release.
- **Sign-off time.** r18's sign-offs took about twice r12's with the same inputs. A check run
  alone takes r08's time, and the cores are as fast as before (runs/r19). At `-j 14` the frozen
  block's sign-off took 48 minutes against 53 in r18: the command starts `drc` about 25 minutes
  into a run and gives it 2, 2 and 1 threads whatever `-j` says, so `drc` decides the end
  (runs/r21). The cause lies in the sign-off command, outside the project, and the release run
  stays at `-j 8` with a budget of about 4.5 hours. In r23 `kpd` took 68 minutes and `kpd_eco`
  71 (r18: 53 and 62) with the same inputs, and the whole target 4 h 34 min.
- **Equivalence.** The three steps of `make irq_fix_equiv` pass, but the middle one (the new
  synthesis against 2.0's synthesis netlist with the change) holds only from a reset of both
  domains, and the straight proof of the patched RTL against that netlist stays undecided (128
  points after 30 minutes), the row in `signoff/pending`.
- **Spare flop clocks.** Both wait flops arrive 0.3 to 0.4 ps after the latest `pclk` register
  around them, at both corners, and pass by the 1 ps widening of 2.0's spare-clock check, not by
  the plain rule (plan, finding 40).
- **Directed simulation.** The directed groups place their resets by the done point, which they
  take from the design (three `pclk` edges before `irq`), and a synchronizer that resolves a
  cycle late is not simulated.
- **Scan patterns.** Chain 15 changes, so the chip's patterns for it must be made again.

Release 2.0 leaves these open:

- The spare flops of 2.0 stand by the nearest free register, median 67 um and at most 312 um
  from their cluster, and the farthest logic cell lies 351 um from a spare flop (1.1: 345 um).
  All are on `clk`. One (`spare_c047_g00`) arrives 40 ps before the gated FIFO registers within
  100 um, with the free registers of its own leaf (runs/r14).
- The project's equivalence check proves 2.0 in two steps (the synthesis netlist against the
  RTL, then the layout netlist against the synthesis netlist). The direct proof of the layout
  netlist against the RTL was left with 247 points open after 30 minutes. Its bad input ends as
  inconclusive with the differing registers named, not as a definite difference.
- The staged copies of kernel, contrast and edge limit (596 flops, 3.3 mW) stay on free clocks,
  since only an RTL change could gate them. Three gated groups are open on every cycle of the
  workload (21 gates).
- The abstract's pins equal 1.1's, but its antenna figures and its edge obstructions on Metal2 to
  Metal4 differ. The routing trial on the 2.0 abstract routed all 207 pin nets with 0
  violations (`make gated_route_trial`); like 1.0's, it has no power grid or crowded channel.

Release 1.1 leaves these open (runs/r11):

- 14 of the 121 spare flops hang on clock leaves that also clock a clock gate, 0.5 to 0.85 ns
  ahead of the registers, which gives 1.1 its clock skew figure of 0.845 ns. They time no path,
  and the metal-only procedure moves such a flop's clock before it uses it.
- Spare flops stand beside clock leaves with room, up to 283 um from their cluster, and the
  farthest logic cell lies 345 um from a spare flop.
- Decap inserted before detailed routing passed M1.b and every other DRC rule. Decap placed
  after routing, which 1.0's flow comments warn of, was not tried.
- The metal-only trial changes no function, and its procedure leaves a spare flop taken into a
  fix off the chains. Release 2.1 is the first real functional fix; it uses its own stage and
  stitches its flops into chain 15.
- CI runs the sign-off's layout checks on neither the ECO (`make eco_layout`) nor 1.1: its
  layout runs check the frozen block and 2.0, and the views of the ECO and of 1.1 are held byte
  for byte to r10's and r13's instead.
