# Lenticular-FRP

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 BTB of a server core's front end. It records
the retired taken branches of each 4 KB code region as a compact footprint, replays the footprint into a small
associative buffer when fetch enters the region again, and answers one 32-byte fetch block a cycle from a
2,048-entry BTB and that buffer together. The block is built flat in ASAP7 at 800 MHz, and in a 1 GHz grade for
the faster core bin, with 20 SRAM macros and about 50,000 standard cells, inside an L-shaped outline that leaves
the north-west corner to the instruction TLB and L1-I tags.

![Final routed layout: standard cells (grey), macros (outlined), M8 and M9 power grid](doc/images/layout.png)

**Releases 1.0 to 1.5 are signed off.** Release 1.0 (commit e205ebe, tag `v1.0`) is the first hand-off. Release
1.1 (05b3555, `v1.1`) adds a replay threshold as an engineering change on the routed 1.0 layout (`eco/eco1`).
Release 1.2 (222f593, `v1.2`) adds the 1 GHz grade (`grade/`, `build/1g`). Release 1.3 (9d9b1eb, `v1.3`) builds
the 800 MHz block of release 1.1 anew with clock gates on its register banks (`gating/`). Release 1.4 (bcc5c99,
`v1.4`) builds the gated block anew with 118 islands of spare cells (`frp_sp`, `spares/`) and fixes review
finding E6 by a metal-only change on four spares (`frp_eco2`, `eco/eco2`).

**Release 1.5** (commit 1e698f1, tag `v1.5`) adds a derivative, `frp_m14` (`m14/`, `build/m14`), with release
1.4's function and its footprint slots in two 256x256 macros, 14 macros in all, in an L of 39,705 um2 against
54,798 um2, at 62.55 mW against 82.49 mW (the macro power is an estimate). `make signoff` from a clean checkout
of 1e698f1 rebuilds all seven layouts to GDS and views and gives **SIGNOFF PASS** for each, the last six with
`--release`, with every own check and the views check passing and every final DEF as signed off
(`runs/release_1_5.rst`, 3 h 1 min 56 s). `doc/release.rst` gives the history and contents of each release and
what rests on estimates.

## Targets and results

Each column comes from its release's recorded sign-off and own checks, which its clean checkout repeated: release
1.0 from `runs/reset_phase_closure.rst` (commit e205ebe), release 1.1 from `runs/eco1_replay_threshold.rst`
(05b3555), the grade from `runs/grade_closure.rst` (222f593), release 1.3 from `runs/cg_closure.rst` (commit
3c974ea, figures in `runs/signoff.csv` rows `frp_cg`) and release 1.4 from `runs/sp_closure.rst` and
`runs/eco2_metal_change.rst` (block with spares e602907, change 307adcc; rows `frp_sp`, `frp_eco2`), release 1.5
from `runs/m14_closure.rst` (layout of d176079, record 2dcf1e5; rows `frp_m14`). Timing and
power figures through the macros rest on their typical-only views and are estimates.

| Target (specification) | Limit | 1.0 | 1.1 | 1.2 (1 GHz grade) | 1.3 (gated) | 1.4 (spares; change) | 1.5 (derivative) | Check |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, AXI clock | 800 MHz, 400 MHz; grade 1 GHz, 500 MHz | 800 MHz | 800 MHz | 1 GHz | 800 MHz | 800 MHz | 800 MHz | sign-off `sdc`, `clocks` |
| Port budgets | as specified; grade 0.8 times | met | met | met | met | met | met | sign-off `slack`, `constrained` |
| Setup at SS, 5% OCV, 38 ps uncertainty | slack >= 0 | +149.4 ps, +5.3 ns (shift) | +149.6 ps, +5.3 ns | +40.1 ps, +5.4 ns | +59.7 ps, +5.3 ns | +96.5 ps; +58.6 ps | +123.5 ps, +5.36 ns | sign-off `slack` |
| Hold at FF (func, shift) and SS, 8 ps uncertainty | slack >= 0 | +8.6, +8.6, +28.0 ps | +8.8, +9.0, +28.2 ps | +9.4, +8.6, +27.4 ps | +8.2, +6.8, +25.6 ps | +9.4, +9.1, +29.1 ps; +9.4, +8.8, +29.1 ps | +10.0, +10.0, +29.0 ps | sign-off `slack` |
| Skew at flops and SRAM clock pins, core and AXI at SS | 80 ps | 36.2, 6.8 ps | same | 41.1, 10.6 ps | 57.0, 9.6 ps (gated sinks counted) | 45.6, 13.2 ps | 47.9, 8.4 ps | `make clock-report` |
| Insertion delay, core and AXI at SS | 350 ps, 420 ps | 250.1, 222.1 ps | same | 262.2, 236.5 ps | 319.5, 283.5 ps | 284.0, 257.0 ps | 292.2, 258.8 ps | `make clock-report` |
| SLVT share of cells | 35% | 7.8% | 7.8% | 10.4% | 2.2% | 4.3% | 3.2% | `make slvt-share` |
| Hold buffers, share of cell area | under 10% | 1.87% | 1.87% | 2.24% | 2.88% | 3.12% | 2.47% | `make hold-area` |
| Static IR drop per rail, VDD and VSS | 2% (grade: macro power 1.25 times) | 1.16%, 1.59% | same | 1.17%, 1.90% | 0.92%, 1.49% | 0.91%, 1.48% | 1.11%, 1.47% (256x256 macro at 3.0 mW) | sign-off `ir` |
| Power over the workload (macros estimated) | 1.3: under 91.0 mW, 1.4: 83.5 mW; goal 82.7 mW; 1.5: 83.5 mW, goal 70.0 mW | 91.2 mW | 91.15 mW | 113.5 mW | 82.44 mW | 82.49 mW; 82.49 mW | 62.55 mW | sign-off `power`, `goals` |
| Register and clock-tree power |  |  | 9.26, 4.22 mW |  | 2.50, 2.50 mW | 2.51, 2.52 mW | 2.48, 2.42 mW | sign-off `power` |
| Flops behind bank clock gates | the plan's gate rule | none | none | none | 8,051 of 9,035 (109 gates) | as 1.3; 118 spare flops on 15 spare gates | as 1.4, by its own bank table | `make cg-gating-check` |
| Outline | 54,800 um2; 1.5: 41,000 um2 | 54,798 um2 | same | same | same | same | 39,705 um2 | sign-off `goals` |
| Utilization, floorplan and final | 52% | 51.8%, 54.9% | 55.0% final | 51.9%, 55.2% | 50.1%, 53.4% | 50.1%, 53.8% | 51.9%, 56.7% | `make check-floorplan`, `make utilization` |
| Lookup rate, retire rate, lookup latency | 100, 100 per 100 cycles; at most 4 cycles | 100, 100, 4 | same | same | same | same | same | bench `+test=workload` |
| Region entry to searchable slot 0 | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 | bench `+test=workload` |
| Cells after synthesis, placed | about 50,000 | 49,589, 60,078 | 49,059, 60,097 | 50,063, 61,244 | 38,947, 50,166 | 38,947, 51,401 (1,416 spares) | 37,815, 48,787 (1,056 spares) | sign-off `size`, `placement` |
| Change to the frozen layout (moved, added, resized, nets) | 1.1: 0 moved, at most 28, 9, 60; 1.4: 0, 0, 0, 11 |  | 0, 19, 0, 42 |  |  | 0, 0, 0, 10 (M1 to M5 only) | new layout | sign-off `frozen`, `goals` |
| DRC, LVS, routing | no marker, no open or short | 0, clean, 0 | same | same | same | same | same | sign-off `drc`, `lvs`, `routing` |
| Coverage, mutants | 90%; 85% and 70% caught | 100%; all drawn caught | same | same (RTL of 1.1) | 100%; all drawn caught | 100%; all drawn caught | 100%; all drawn caught | sign-off `coverage`, `mutants` |
| Scan shift, four-state | every chain, no unknown control output | 16 chains of 564 to 565 flops; none unknown | same | same | same, with every functional gate enable low; no gate unknown | 16 chains of 572 to 573 flops; none of 125 gates unknown | 16 chains of 569 to 570 flops; none of 125 gates unknown | `make scan-shift`, `make four-state` |
| Hand-off views | read standalone by an integrator's timer | within 0.9 ps of sign-off | every port constrained | within 0.5 ps (func) | within 2.6 ps setup, 1.1 ps hold | within 10.5 and 28.0 ps setup, 0.4 and 0.7 ps hold | within 0.8 ps setup, 0.4 ps hold (one SPEF a corner) | `make check-views` |

The gated block has fewer cells than release 1.1 because its gates replace about 7,300 hold multiplexers. The
multicycle path on the registered AXI reset is proved for the clocking unit by `make proof` and asserted by the
testbench.

## Known weaknesses

These are the weaknesses that an integrator of any release must know. The others, from each release's history
and from inside the block, are listed in `doc/release.rst` under *What was not checked, or rests on estimates*.

- The fakeram Liberty views are typical only and state no internal clock delay, so the skew and the macro clock
  arrivals count zero for the macros' own clock paths. Every timing figure through a macro, and every power
  figure that includes the macros, is an estimate. By the same views, gates on the macro clocks of release 1.3
  could remove up to 30.75 mW more (plan, section *Clock gating*).
- Up to release 1.4 the hand-off SPEF is the router's extraction, which reads 7.4% more wire capacitance than
  sign-off's. The changed block of release 1.4 reads its worst path at +30.6 ps against sign-off's +58.6 ps at
  SS. The derivative hands off one SPEF a corner that reads within 0.8 ps of sign-off (`runs/m14_closure.rst`).
- In shift mode an OpenSTA timer passes no rising edge through the kit's clock gate while `scan_en` is high,
  because of a condition on the gate's clock arc in the kit's Liberty. Sign-off removes it, and so must an
  integrator's timer (`doc/integration.rst`).
- Hold slack at FF is thin, from +6.8 ps (release 1.3 in shift) to +9.4 ps across the releases. Flat timing
  with the core was not run and may read a few picoseconds less.
- The kit's DRC deck runs on a sample of the die (116 of 576 windows of 10 um), so the GDS, with its widened M8
  and M9 straps and the macro grids' vias, was checked only in those windows.
- The kit ships functional Verilog for RVT cells only. The scan-shift and four-state simulations map the LVT and
  SLVT cells onto those models at run time, and the clock gate onto a model of the project's own.
- 1 GHz grade: its port budgets, 0.8 times the specified ones, are requirements on the 1 GHz core. The worst
  `retire_valid` path has +42.4 ps at 552 ps on the router's parasitics, so it would miss by about 96 ps if the
  retire wire across the core kept its 690 ps (finding G2 in `doc/design_review.rst`, `doc/integration.rst`).
- 1 GHz grade: the VSS drop of 1.90% leaves 0.10 points of the 2% to the levels above the block. The south band
  below the lowest VSS bump row reads 9 to 13 mV (`runs/grade_closure.rst`).
- Release 1.5: the fakeram views give a 64x256 and a 256x256 macro the same energy per clock edge and the same
  access time, so most of the derivative's saving at the macros comes from six fewer macros in the views, not
  from a measured property of larger SRAMs, which cost more per access. Its macro power is an estimate.
- Release 1.4: no change that takes a spare flop, and no hold repair from spares, was run (review rows S5 and S6
  in `doc/design_review.rst`).
- `signoff/pending` holds one project row, a mutant in the sweep row's gate enable of release 1.3 (review draw
  `--seed 2`). The gated block's frozen bench misses it, and case RB-D of the bench of release 1.4's change
  catches it.

## Building and testing

The test command, which CI runs, is

    make ci

For each level it runs the sign-off command's lock and design checks, and where the level has RTL or a bench of
its own the bench, coverage and mutants, then the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan check. It also runs
the reference model's tests, the own checks' tests, the proof of the clocking unit's rules (`make proof`) and the
proof of the gated BTB write data (`make cg-btb-data-proof`). The released levels, the gated levels and the
derivative run as three groups side by side. `.ci/run` in a fresh clone with an empty build folder and an empty
`HOME` took 23 min 35 s on commit 6063653, package installs included (`runs/release_1_5.rst`).

`make signoff` rebuilds every level to GDS and the hand-off views (`make views`) and runs the whole sign-off,
the own checks (`make own-checks`; `make own-checks-help` lists them) and the check of the hand-off views
(`make check-views`). The levels run in five sequences, two at a time (`SIGNOFF_JOBS`): release 1.0 and its
change, the block with spares and its metal-only change, the derivative, the gated block and the grade. The
sign-off command runs for one level at a time, since each run takes up to about 25 GB. Each layout keeps its
pinned thread count of 8, so its result does not depend on what runs beside it, and each sequence logs to
`build/signoff/logs`. Any target runs on a level as `make LEVEL-TARGET`, with `eco`, `grade`,
`cg`, `sp`, `eco2` and `m14` (for example `make m14-place`). Pictures: `make picture` (release 1.0, above),
`make eco-cells-picture`, `make grade-picture`, `make cg-gates-picture`, `make sp-spares-picture`,
`make eco2-wiring-picture` and `make m14-beside-picture`, into `runs/images`. `make bank-table` and
`make m14-bank-table` measure the enable duty of every register bank and apply the gate rule, `make gate-rule`
gives the energies behind the rule, and `make power-breakdown` (or `make LEVEL-power-breakdown`) takes a
sign-off run's power apart by group and unit; `make grade-first-paths` sorts the grade's worst paths by cause.

The project needs the machine's `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The ASAP7
kit is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every generated file and is not
committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top module `frp` |
| `tb/` | Top-level testbench, SRAM models (`tb/macros`), scan and four-state benches |
| `formal/` | Proof of the clocking unit's rules |
| `eco/` | Engineering changes: patches of the RTL, testbench and model, and each change's design file |
| `model/` | Reference model in Python |
| `tests/` | Tests of the model and of the own checks, with their inputs in `tests/cases` |
| `constraints/` | SDC for the functional and the shift mode; `constraints/1g` for the 1 GHz grade |
| `grade/` | Speed grades: the build targets, and each grade's design file and flow settings |
| `gating/` | Register clock gating: the RTL patches, the bank table, the design file, flow settings and build targets |
| `spares/` | Spare cells: the design file, flow settings and build targets of the block with spares |
| `m14/` | Derivative with two slot macros: its RTL patch, macro model, bank table, design file, flow settings and build targets |
| `flow/` | Layout stages, from floorplan to final views, and the script of each engineering change |
| `scripts/` | Own checks, floorplan check, check of the hand-off views, GDS merge and picture |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Plan, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool commands, synthesis script and versions |
