# Ernakulam-KPD

Ernakulam-KPD is the difference-of-Gaussian keypoint detector and tile scheduler of an
automotive vision processor. It takes 64x64 luma tiles on a 16-bit AXI4-Stream, runs five
separable Gaussians and four DoG layers over them in two pixel lanes, tests every pixel of the
two middle layers against its 26 neighbours, contrast and edge ratio, merges the overlap bands
of neighbouring tiles, and sends one 64-bit record per keypoint. It is one flat block, `kpd`, in
IHP SG13G2 at 127.5 MHz, with APB registers on a 40 MHz clock, about 117,000 logic cells and
14 SRAM macros.

<img src="doc/images/kpd_routed.png" width="420" alt="routed kpd block">

**Signed off.** `make signoff` rebuilt the block from a clean state and the whole sign-off run
gave SIGNOFF PASS, with every one of the project's own checks passing (runs/r08, build/signoff/kpd,
design inputs of commit ef0290d). The ECO on the late kit update has not landed, so the
hand-off set of the updated kit does not exist yet.

**RTL freeze.** The RTL is frozen as it stands in commit 51001b8, the last commit that changed
`rtl/`. From here on an RTL change needs a reason from a report, a review or a failing test,
and goes through the ECO flow once the block is signed off.

## Targets and results

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Throughput, lane cycles per tile | at most 4,096 | 2,048 x 2 = 4,096 | sign-off `bench` and `goals`, run `test=workload`, r08 |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 7.843 ns, WNS >= 0 | +0.542 ns | sign-off `slack`, r08 (build/signoff/kpd) |
| Hold at slow and fast, 50 ps uncertainty | WNS >= 0 | +0.182 ns slow, +0.052 ns fast | same |
| Setup and hold in `shift` | met | +6.097 ns setup, +0.052 ns hold (fast) | same |
| Clock skew, port skew, clock slew | port registers within 300 ps; slew 150 ps | 0.195 ns skew, 0.084 ns port skew, 64 ps slew | sign-off `clocks`, r08 |
| Router violations, antennas, DRC, LVS | none | 0, 0, 0 (main and extra rules), LVS clean | sign-off `routing`, `antenna`, `drc`, `lvs`, r08 |
| Static IR drop | 2% per rail | 0.14% (1.73 mV) | sign-off `ir`, r08 |
| Power on the workload | not limited | 248 mW | sign-off `power`, r08 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | sign-off `coverage`, r08 |
| Mutants caught | 85% of all, 70% of control | 100%, 100% | sign-off `mutants`, r08 |
| Hold buffers | under 2% of cell area | 0.39% (1,213 buffers) | `make check_hold_share`, r08 |
| Starting utilization | 62% | 61.9% | `make check_utilization`, r08 |
| Macro clock advance (plan) | about 0.8 ns at slow | 0.813 ns slow, 0.346 ns fast | flow report of `make route`, r08 |
| Scan chains | 16, every chain flushes | 16 chains, 16,794 flops, each passes a random stream | `make scan`, r08 |
| Size | planned about 100,000 instances | 117,214 logic cells, 122,520 cells | sign-off `size`, r08 |
| Pixel input, keypoint output, APB budgets | 3.1, 3.5, 11 ns | met | sign-off `slack` and `sdc`, r08 |
| Sign-off (`signoff run signoff/kpd.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | runs/r08 |
| ECO on the late kit update | signs off against the same targets | not landed | open |

The four-state reset check passes (`make xstate`), and the equivalence check proves the routed
netlist equal to the RTL (`make equiv`). The design has one level, so the project needs no flat
timing script across a hierarchy.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `kpd` |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | generated test cases (`cases/`), the four-state and scan shift benches and their bad inputs |
| `tb/` | the self-checking testbench, `tb/README.rst` lists its runs |
| `constraints/` | `kpd_func.sdc` and `kpd_shift.sdc` |
| `flow/` | the layout flow: ORFS settings and our floorplan, macro, pin, grid, scan, clock and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the locked limits, and `pending` |
| `scripts/` | the project's own checks (floorplan, utilization, hold share, scan flop count) and CI |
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

It runs the model's tests, checks that the generated cases are current, runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesizes, places and
routes the full design, streams its GDS, writes and reads back the hand-off views, runs `signoff run --early` on
the placed DEF and the sign-off's layout checks on the routed one (placement, macros, grid,
routing, slack, constraints, crossings, structure), then the project's own checks, each also on
a bad input, which must fail: floorplan and chains, utilization, hold-buffer share, the
four-state reset check, the scan shift through every chain, and the equivalence of the routed
netlist with the RTL. It ends with a line `N passed, N failed`. Single steps: `make synth`,
`make place`, `make route`, `make gds`, `make views`, `make bench`, `make scan`, `make equiv`,
`make picture`. Results go to `build/`, which is never committed.

`make signoff` removes the layout results, rebuilds everything from the RTL to the GDS and the
views, and runs the whole sign-off and the project's own checks. It takes about two hours, most
of it in the sign-off's DRC, and runs outside CI.

## Open items

`signoff/pending` is empty. Open beyond it: the ECO on the late kit update and its hand-off
set. The sign-off does not check metal density, since the layout has filler cells and no metal
fill, and the `rtl` check rests on random cycles for 2,628 of its 54,752 compare points (the
horizontal filters' products), as runs/r08 says.
