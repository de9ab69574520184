# Lenticular-FRP

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 BTB of a server core's front end. It records
the retired taken branches of each 4 KB code region as a compact footprint, replays the footprint into a small
associative buffer when fetch enters the region again, and answers one 32-byte fetch block a cycle from a
2,048-entry BTB and that buffer together. The block is built flat in ASAP7 at 800 MHz, and in a 1 GHz grade for
the faster core bin, with 20 SRAM macros and about 50,000 standard cells, inside an L-shaped outline that leaves
the north-west corner to the instruction TLB and L1-I tags.

![Final routed layout: standard cells (grey), macros (outlined), M8 and M9 power grid](doc/images/layout.png)

**Release 1.7** (commit 4dc9bc2, tag `v1.7`) mends the clocking unit's registered core reset, which rose at the
release edge, three edges early, after a joint reset whose two inputs were both sampled low at one edge only, so
that a record or snoop accepted in the next cycle was lost in a second reset. The mend (`eco/eco4`, run record
`runs/reset_mend.rst`) applies after release 1.6's close filter mend (`eco/eco3`, `runs/filter_mend.rst`) to the
three levels that are delivered:

- `frp_eco2`, the 800 MHz block: release 1.4's gated block with spare cells (`frp_sp`, `spares/`), with the
  rebuild of release 1.4 and both mends made by metal alone on twelve spares (`eco/eco2`, `eco/eco3`,
  `eco/eco4`).
- `frp_1g`, the 1 GHz grade of release 1.1's function (`grade/`), built anew with both mends.
- `frp_m14`, the derivative of release 1.5 with its footprint slots in two 256x256 macros in an L of 39,705 um2
  (`m14/`), built anew with both mends.

Releases 1.0, 1.1 and 1.3 (`frp`, `frp_eco1`, `frp_cg`) are withdrawn in favour of `frp_eco2`, and `frp_sp` is
signed off only as the frozen layout of the change. Their configurations and scripts, `flow/eco1.tcl` among them,
stay in the tree outside `make signoff` and CI, and run at commit 1e698f1 (tag `v1.5`), which signed off all seven
levels of release 1.5. `make signoff` from a clean checkout of 4dc9bc2 gave **SIGNOFF PASS** with `--release` for
every level, and every own check and views check passed, in 1 h 16 min 23 s, with every final DEF as in the
recorded runs (`runs/release_1_7.rst`, `runs/reset_mend.rst`). `doc/release.rst` gives the history and contents of
each release and what rests on estimates.

## Targets and results

Each column comes from the level's recorded sign-off (`runs/signoff.csv`) and its own checks on the same layout
(`runs/reset_mend.rst`). Timing and power figures through the macros rest on their typical-only views and are
estimates. The figures of the withdrawn releases are in `doc/release.rst`.

| Target (specification) | Limit | 800 MHz block (`frp_eco2`) | 1 GHz grade (`frp_1g`) | Derivative (`frp_m14`) | Check |
| --- | --- | --- | --- | --- | --- |
| Core clock, AXI clock | 800 MHz, 400 MHz; grade 1 GHz, 500 MHz | 800 MHz | 1 GHz | 800 MHz | sign-off `sdc`, `clocks` |
| Port budgets | as specified; grade 0.8 times | met | met | met | sign-off `slack`, `constrained` |
| Setup at SS, 5% OCV, 38 ps uncertainty | slack >= 0 | +58.6 ps, +5.39 ns (shift) | +74.4 ps, +5.40 ns | +123.0 ps, +5.36 ns | sign-off `slack` |
| Hold at FF (func, shift) and SS, 8 ps uncertainty | slack >= 0 | +9.4, +8.7, +29.1 ps | +8.5, +4.5, +25.6 ps | +9.5, +9.5, +29.8 ps | sign-off `slack` |
| Skew at flops and SRAM clock pins, core and AXI at SS | 80 ps | 45.6, 13.2 ps | 42.6, 1.4 ps | 39.1, 11.6 ps | `make clock-report` |
| Insertion delay, core and AXI at SS | 350 ps, 420 ps | 284.0, 257.0 ps | 252.8, 224.1 ps | 272.0, 248.0 ps | `make clock-report` |
| SLVT share of cells | 35% | 3.9% | 13.0% | 2.1% | `make slvt-share` |
| Hold buffers, share of cell area | under 10% | 2.36% | 2.01% | 2.31% | `make hold-area` |
| Static IR drop per rail, VDD and VSS | 2% (grade: macro power 1.25 times) | 0.91%, 1.48% | 1.30%, 1.90% | 0.97%, 1.46% (256x256 macro at 3.0 mW) | sign-off `ir` |
| Power over the workload (macros estimated) | 83.5 mW, goal 82.7 mW; grade none; derivative 83.5 mW, goal 70.0 mW | 82.49 mW | 113.48 mW | 62.37 mW | sign-off `power`, `goals` |
| Register and clock-tree power |  | 2.51, 2.52 mW | 11.60, 5.41 mW | 2.47, 2.26 mW | sign-off `power` |
| Flops behind bank clock gates | the plan's gate rule | 8,051 of 9,035 (109 gates); 118 spare flops on 15 spare gates | none | by the derivative's bank table | own `gating-check` |
| Outline | 54,800 um2; derivative 41,000 um2 | 54,798 um2 | 54,798 um2 | 39,705 um2 | sign-off `goals` |
| Utilization, floorplan and final | 52% | 50.1%, 53.8% | 51.9%, 55.1% | 51.9%, 56.7% | `make check-floorplan`, `make utilization` |
| Lookup rate, retire rate, lookup latency | 100, 100 per 100 cycles; at most 4 cycles | 100, 100, 4 | 100, 100, 4 | 100, 100, 4 | bench `+test=workload` |
| Region entry to searchable slot 0 | at most 7 cycles | 6 | 6 | 6 | bench `+test=workload` |
| Cells after synthesis, placed | about 50,000 | 38,960, 51,401 (1,416 spares) | 49,814, 61,133 | 37,998, 48,240 (1,032 spares) | sign-off `size`, `placement` |
| Change to the frozen layout (moved, added, resized, nets) | 0, 0, 0 and the nets of the mapped terms (33) | 0, 0, 0, 33 (M1 to M5 only) | new layout | new layout | sign-off `frozen`, `goals` |
| DRC, LVS, routing | no marker, no open or short | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| Coverage, mutants | 90%; 85% and 70% caught | 100%; all drawn caught | 100%; all drawn caught | 100%; all drawn caught | sign-off `coverage`, `mutants` |
| Scan shift, four-state | every chain, no unknown control output | 16 chains of 572 to 573 flops; none of 125 gates unknown | 16 chains of 564 to 565 flops; none unknown | 16 chains of 569 to 570 flops; none of 125 gates unknown | `make scan-shift`, `make four-state` |
| Hand-off views | read standalone by an integrator's timer | within 0.2 ps setup, 0.4 ps hold with sign-off's parasitics; +30.5 ps setup with the router's | within 0.6 ps setup, 0.5 ps hold with sign-off's parasitics; +73.2 ps setup with the router's | within 0.5 ps setup, 0.4 ps hold (one SPEF a corner) | `make check-views` |

The gated levels have fewer cells than the grade because their gates replace about 7,300 hold multiplexers. The
multicycle path on the registered AXI reset is proved for the clocking unit by `make proof` and asserted by the
testbench.

## Known weaknesses

These are the weaknesses that an integrator must know. The others, from each release's history and from inside
the block, are listed in `doc/release.rst` under *What was not checked, or rests on estimates*.

- The fakeram Liberty views are typical only and state no internal clock delay, so the skew and the macro clock
  arrivals count zero for the macros' own clock paths. Every timing figure through a macro, and every power
  figure that includes the macros, is an estimate.
- The hand-off SPEF of the 800 MHz block and of the grade is the router's extraction, which reads 7.4% more wire
  capacitance than sign-off's. The 800 MHz block's views read +30.5 ps of setup at SS against sign-off's
  +58.6 ps. The derivative hands off one SPEF a corner that reads within 0.5 ps of sign-off.
- In shift mode an OpenSTA timer passes no rising edge through the kit's clock gate while `scan_en` is high,
  because of a condition on the gate's clock arc in the kit's Liberty. Sign-off removes it, and so must an
  integrator's timer (`doc/integration.rst`).
- Hold slack at FF is thin: +4.5 ps in the grade in shift mode, on the input path from `s_axi_wstrb[0]`, and
  +8.7 and +9.5 ps in the 800 MHz block and the derivative. Flat timing with the core was not run and may read a few
  picoseconds less.
- The kit's DRC deck runs on a sample of the die (116 of 576 windows of 10 um), so the GDS, with its widened M8
  and M9 straps and the macro grids' vias, was checked only in those windows.
- The kit ships functional Verilog for RVT cells only. The scan-shift and four-state simulations map the LVT and
  SLVT cells onto those models at run time, and the clock gate onto a model of the project's own.
- 1 GHz grade: its port budgets, 0.8 times the specified ones, are requirements on the 1 GHz core, and the
  `retire_valid` input would miss if the retire wire across the core kept its 690 ps (finding G2 in
  `doc/design_review.rst`, `doc/integration.rst`). Its VSS drop of 1.90% leaves 0.10 points of the 2% to the
  levels above the block.
- Derivative: the fakeram views give a 64x256 and a 256x256 macro the same energy per clock edge and the same
  access time, so most of its saving at the macros comes from six fewer macros in the views, not from a measured
  property of larger SRAMs. Its macro power is an estimate.
- The bench of the 800 MHz block fails seven seeds of its random rebuild run between 1 and 60 that no sign-off or
  own check runs, each from the bench, not the RTL (`runs/filter_mend.rst`). Its model of the close filter could
  not have caught the mended fault in random runs; directed cases do.
- The hand-off SDC counts the budgets from the register nearest the mean clock arrival on the router's
  parasitics, and sign-off picks its reference by the same rule on its own extraction, so the two can name
  different registers. With release 1.6's layout of the 800 MHz block they lay 2.5 ps apart in shift mode, over
  the views check's 2 ps; with this release's layout the views read within 0.4 ps of sign-off
  (`runs/reset_mend.rst`).
- No change that takes a spare flop, and no hold repair from spares, was run (review rows S5 and S6 in
  `doc/design_review.rst`).
- `signoff/pending` also holds a project row for a mutant in the sweep row's gate enable that the gated block's bench
  (review draw `--seed 2`) misses. Case RB-D of the bench of the 800 MHz block catches it.

## Building and testing

The test command, which CI runs, is

    make ci

For each level it runs the sign-off command's lock and design checks, and where the level has RTL or a bench of
its own the bench, coverage and mutants, then the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan check. It also runs
the reference models' tests, the own checks' tests, the proof of the clocking unit's rules (`make proof`) and the
proof of the gated BTB write data (`make cg-btb-data-proof`). The grade, the block with spares with its change,
and the derivative run as three groups side by side. `.ci/run` in a fresh clone with an empty build folder
and an empty `HOME` took 11 min 54 s on commit 4dc9bc2, package installs included, while a release run shared the
machine (`runs/release_1_7.rst`).

`make signoff` rebuilds every delivered level to GDS and the hand-off views (`make views`) and runs the whole
sign-off, the own checks (`make own-checks`; `make own-checks-help` lists them) and the check of the hand-off
views (`make check-views`). The levels run in three sequences side by side (`SIGNOFF_JOBS`): the block with
spares and its metal-only change, the derivative and the grade. The sign-off command runs for one level at a
time, since each run takes up to about 25 GB. Each layout keeps its pinned thread count of 8, so its result does
not depend on what runs beside it, and each sequence logs to `build/signoff/logs`. Any target runs on a level as
`make LEVEL-TARGET`, with `grade`, `sp`, `eco2` and `m14` (for example `make m14-place`). Pictures:
`make eco2-picture` (above), `make grade-picture`, `make m14-picture`, `make sp-spares-picture`,
`make eco2-wiring-picture` and `make m14-beside-picture`, into `runs/images`. `make m14-bank-table` measures the
enable duty of every register bank and applies the gate rule, and `make power-breakdown` (or
`make LEVEL-power-breakdown`) takes a sign-off run's power apart by group and unit.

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
