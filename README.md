# Ernakulam-KPD

Ernakulam-KPD is the difference-of-Gaussian keypoint detector and tile scheduler of an
automotive vision processor. It takes 64x64 luma tiles on a 16-bit AXI4-Stream, runs five
separable Gaussians and four DoG layers over them in two pixel lanes, tests every pixel of the
two middle layers against its 26 neighbours, contrast and edge ratio, merges the overlap bands
of neighbouring tiles, and sends one 64-bit record per keypoint. It is one flat block, `kpd`, in
IHP SG13G2 at 127.5 MHz, with APB registers on a 40 MHz clock, about 117,000 logic cells and
14 SRAM macros.

<img src="doc/images/kpd_routed.png" width="420" alt="routed kpd block">

**The block is not signed off.** The first whole sign-off run on the routed layout did not
finish (runs/r06): most checks passed, `structure` failed on unread APB inputs that are now
listed, and `crossings` and `drc` were not reached. The ECO on the late kit update has not
started. The table says what each figure
rests on.

## Targets and results

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Throughput, lane cycles per tile | at most 4,096 | 2,048 x 2 = 4,096 | `signoff --only bench`, run `test=workload`, commit 4936528 |
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 7.843 ns, WNS >= 0 | +0.542 ns (sign-off `slack`, partial run); flow's own report +0.698 ns | `signoff --only slack,clocks,electrical,routing,antenna,placement` on the routed DEF, build/signoff/flow2, commit 33a9897 |
| Hold at slow and fast, 50 ps uncertainty | WNS >= 0 | +0.052 ns (sign-off, same partial run) | same |
| Clock skew, port skew, clock slew | port registers within 300 ps; slew 150 ps | 0.195 ns skew, 0.084 ns port skew, 64 ps slew | same |
| Router violations, antennas | none | 0, 0 | same |
| Hold buffers | under 2% of cell area | 0.39% (1,213 buffers, 8,858 um2) | same, `make check_hold_share` |
| Starting utilization | 62% | 61.9% | `make floorplan`, r04 in runs/ |
| Macro clock advance (plan) | about 0.8 ns at slow | 0.813 ns slow, 0.346 ns fast | `make route`, commit 33a9897 |
| Size | planned about 100,000 instances | 116,980 logic cells, 122,420 cells | `make synth`, r01 in runs/ |
| Pixel input, keypoint output, APB budgets | 3.1, 3.5, 11 ns | constrained; timed only by the flow | constraints/ |
| Static IR drop | 2% per rail | `ir` passed (2 of 2) | whole sign-off run r06, not finished, build/signoff/r05-full |
| Setup and hold in `func` and `shift`, slow and fast | met | `slack` passed (42 of 42) | same |
| LVS, power grid, gate simulation, RTL match | pass | passed | same |
| Sign-off (`signoff run signoff/kpd.toml`) | SIGNOFF PASS | not finished: `structure` failed (now listed), `crossings`, `drc` not reached | runs/r06 |
| ECO on the late kit update | signs off against the same targets | not started | open |

Other results: the testbench's twelve runs pass on the RTL, and the sign-off gate simulation
passes on the synthesized and the routed netlists (24 of 24 runs, sign-off `gatesim` check,
commit 4936528). The four-state reset check passes (`make xstate`).

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `kpd` |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test cases (stimulus and expected records) |
| `tb/` | the self-checking testbench, `tb/README.rst` lists its runs |
| `constraints/` | `kpd_func.sdc` and `kpd_shift.sdc` |
| `flow/` | the layout flow: ORFS settings and our floorplan, macro, pin, grid, scan, clock and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the locked limits, and `pending` |
| `scripts/` | the project's own checks (floorplan, utilization, hold share) and CI |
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
command's `lock`, `design`, `bench` and `mutants` checks, synthesizes, places and routes the
full design, runs `signoff run --early` on the placed DEF, the floorplan and utilization checks
(each also on a bad input, which must fail), the four-state reset check (also on a broken copy
of the RTL) and the equivalence of the last layout netlist with the RTL. It ends with a line
`N passed, N failed`. Single steps: `make synth`, `make place`, `make route`, `make gds`,
`make bench`, `make equiv`, `make picture`. Results go to `build/`, which is never committed.

## Open items

Open items stand in `signoff/pending`. Beyond them: a whole sign-off run to its
end, better tests for six surviving mutants (runs/r06), the scan shift simulation through every
chain, RTL freeze, the hand-off views (LEF, Liberty, SPEF) and the ECO on the late kit update.
