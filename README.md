# Lenticular-FRP

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 BTB of a server core's front end. It
records the retired taken branches of each 4 KB code region as a compact footprint, replays the footprint into
a small associative buffer when fetch enters the region again, and answers one 32-byte fetch block a cycle from
a 2,048-entry BTB and that buffer together. The block is built flat in ASAP7 at 800 MHz, and in a 1 GHz grade
for the faster core bin, with 20 SRAM macros and about 50,000 standard cells, inside an L-shaped outline that
leaves the north-west corner to the instruction TLB and L1-I tags.

![Final routed layout: standard cells (grey), macros (outlined), M8 and M9 power grid](doc/images/layout.png)

**Releases 1.0, 1.1 and 1.2 are signed off.** Release 1.0 is commit e205ebe, tagged `v1.0`. Release 1.1 adds a
replay threshold in `CTRL` bits 3:2 as an engineering change on the routed 1.0 layout: its RTL, testbench and
model changes are patches in `eco/eco1`, its layout is the script `flow/eco1.tcl` on the frozen 1.0 database,
and its commit is 05b3555, tagged `v1.1`. Release 1.2 adds the 1 GHz grade: the function of release 1.1 built
anew from synthesis to GDS at a 1.0 ns core clock, in `build/1g`, with its own constraints (`constraints/1g`),
settings (`grade/1g`) and sign-off configuration (`signoff/frp_1g.toml`); its commit is 222f593, tagged
`v1.2`.
`doc/release.rst` gives what each release contains and what rests on estimates. `make signoff` from a clean
checkout rebuilds release 1.0 to GDS and its views and gives **SIGNOFF PASS**, applies the change and gives
**SIGNOFF PASS** for it with `--release`, then builds the grade and gives **SIGNOFF PASS** for it with
`--release`, and every own check and the check of the hand-off views pass on all three layouts
(`runs/release_1_2.rst`, 61 min 27 s from a clean checkout of 222f593). No sign-off item is open:
`signoff/pending` is empty. The known weaknesses, among them one open survivor of a review draw of mutants, are
listed below.

The RTL was frozen at commit d196d97 (`runs/rtl_freeze.rst`), and changed once after freeze, in the clocking
unit, so that the AXI clock divider has a known phase after a reset asserted from power-up (finding R1 in
`doc/design_review.rst`). The outline did not change: 52% utilization at the frozen netlist gave a
234.09 um x 234.09 um bounding box (54,798 um2) with a 78.03 um notch, an L of 48,709 um2, derived in
`doc/plan.rst`.

## Targets and results

Release 1.0 figures come from the recorded whole sign-off and the own checks on the final layout of the rebuild
after the reset change, at commit e205ebe (`runs/reset_phase_closure.rst`, `runs/signoff.csv` rows `frp`).
Release 1.1 figures come from the recorded sign-off of the change and the own checks on its layout, which the
clean checkout of commit 05b3555, tagged `v1.1`, repeated (`runs/eco1_replay_threshold.rst`,
`runs/release_1_1.rst`, `runs/signoff.csv` rows `frp_eco1`). The 1 GHz grade's figures come from its recorded
sign-off with `--release`, its own checks and its views check (`runs/grade_closure.rst`, `runs/signoff.csv` rows
`frp_1g`), repeated by the clean checkout of release 1.2 (`runs/release_1_2.rst`). Where one figure stands for
1.0 and 1.1, both releases measured it. Timing and power figures through the macros rest on their typical-only
views and are estimates.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | 1 GHz grade (release 1.2) | Check |
| --- | --- | --- | --- | --- | --- |
| Core clock, AXI clock | 800 MHz, 400 MHz; grade 1 GHz, 500 MHz | 800 MHz | 800 MHz | 1 GHz | sign-off `sdc`, `clocks` |
| Port budgets | as specified; grade 0.8 times, the same share of the cycle | met | met | met | sign-off `slack`, `constrained` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | slack >= 0 | +149.4 ps (func), +5.3 ns (shift) | +149.6 ps, +5.3 ns | +40.1 ps, +5.4 ns | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.6 ps at FF (both modes), +28.0 ps at SS | +8.8 ps at FF, +28.2 ps at SS | +9.4 ps at FF (func), +8.6 ps (shift), +27.4 ps at SS | sign-off `slack` |
| Skew at flops and SRAM clock pins, each domain | 80 ps | core_clk 36.2 ps (SS), 34.8 ps (FF); axi_clk 6.8 ps, 5.7 ps | same | core_clk 41.1 ps, 33.1 ps; axi_clk 10.6 ps, 7.0 ps | `make clock-report` |
| Insertion delay | 350 ps core, 420 ps AXI | 250.1 ps, 222.1 ps | same | 262.2 ps, 236.5 ps | `make clock-report` |
| SLVT share of cells | 35% | 7.8% | 7.8% | 10.4% | `make slvt-share` |
| Hold buffers, share of cell area | under 10% | 1.87% | 1.87% | 2.24% | `make hold-area` |
| Static IR drop per rail | 2% (grade: macro power 1.25 times) | VDD 1.16%, VSS 1.59% | same | VDD 1.17%, VSS 1.90% | sign-off `ir` |
| Power over the workload | (recorded) | 91.2 mW | 91.2 mW | 113.5 mW | sign-off `power` |
| Outline | 54,800 um2 (locked at RTL freeze) | 54,798 um2 (234.09 um box) | same | same | sign-off `goals` |
| Starting utilization | 52% | 51.8% at the floorplan, 54.9% final over the L | 55.0% final | 51.9%, 55.2% final | `make check-floorplan`, `make utilization` |
| Lookup rate, retire rate | 100 per 100 cycles | 100, 100 | 100, 100 | 100, 100 | bench `+test=workload` |
| Lookup latency | at most 4 cycles | 4 | 4 | 4 | bench `+test=workload` |
| Region entry to searchable slot 0 | at most 7 cycles | 6 | 6 | 6 | bench `+test=workload` |
| Cells | about 50,000 | 49,589 after synthesis, 60,078 placed | 49,059 after synthesis, 60,097 placed | 50,063 after synthesis, 61,244 placed | sign-off `size`, `placement` |
| Change to the frozen layout (goals of the change) | 0 moved; at most 28 added, 9 resized, 60 nets rerouted | | 0 moved, 19 added, 0 resized, 42 nets rerouted | | sign-off `frozen`, `goals` |
| DRC, LVS, routing | no marker, no open or short | 0, clean, 0 router violations | same | same | sign-off `drc`, `lvs`, `routing` |
| Coverage, mutants | 90%; 85% and 70% caught | 100% lines and branches; 30 of 30 and 20 of 20 | same | same (the RTL of 1.1) | sign-off `coverage`, `mutants` |
| Scan shift, four-state | every chain, no unknown control output | 16 chains of 564 to 565 flops; none unknown, from time zero and from resets high first | same, 9,035 flops | same, 9,035 flops | `make scan-shift`, `make four-state` |
| Hand-off views | read standalone by an integrator's timer | every port constrained in both modes, worst slack within 0.9 ps of sign-off's | every port constrained in both modes | every port constrained in both modes, worst slack within 0.5 ps of sign-off's in func, 13.3 ps in shift setup | `make check-views` (`runs/handoff_views.rst`) |

The multicycle path on the registered AXI reset is proved for the clocking unit by `make proof` and asserted by
the testbench.

## Known weaknesses

- 1 GHz grade: the VSS drop of 1.90% leaves 0.10 points of the 2% to the levels above the block. The south band
  below the lowest VSS bump row reads 9 to 13 mV. Doubling the M7 straps made it worse (2.13%), so the grid of
  release 1.0 stays (`runs/grade_closure.rst`).
- 1 GHz grade: its port budgets are 0.8 times the specified ones, as requirements on the 1 GHz core. The worst
  `retire_valid` path has +42.4 ps at 552 ps, so it would miss by about 96 ps if the retire wire across the core
  kept its 690 ps (finding G2 in `doc/design_review.rst`, `doc/integration.rst`).
- 1 GHz grade: hold slack is +9.4 ps at FF in func and +8.6 ps in shift.
- 1 GHz grade: its RTL is that of release 1.1, so the bench weaknesses listed for 1.1 below apply to it as well.
  The bench is frozen for the grade.

- The fakeram Liberty views state no internal clock delay, so the skew figure counts zero for the macros'
  own clock paths. Every timing figure through a macro rests on its typical-only view.
- The kit ships functional Verilog for RVT cells only. The scan-shift and four-state simulations map the LVT
  and SLVT cells onto those models at run time, and the clock gate onto a model of the project's own.
- In shift mode an OpenSTA timer passes no rising edge through the kit's clock gate while `scan_en` is high,
  because of a condition on the gate's clock arc in the kit's Liberty. Sign-off removes it, and so must an
  integrator's timer (`doc/integration.rst`).
- The hand-off SPEF is the router's extraction. On the final layout its worst paths read within 0.5 ps of
  sign-off's, but on an earlier layout an inner path read 15.8 ps worse in setup and 1.0 ps better in hold.
- Hold slack is +8.6 ps at FF. Flat timing at the core level may read a few picoseconds less.
- Global routing leaves 22 gcell edges over the routing reserve. Detailed routing ends with no violation.
- The kit's DRC deck runs on a sample of the die (116 of 576 windows of 10 um), so the widened M8 and M9 straps
  and the macro grids' vias were checked only in those windows.
- M7 runs vertically only in the kit, so the clock trunk's horizontal runs lie on M6.
- Release 1.1: sign-off's own mutant draw misses the compare and the threshold registers; review draws
  (`--seed 3`, `--seed 5`) reached them and were caught. Review draws `--seed 2` to `--seed 5` also found
  survivors in logic unchanged since 1.0, which the 1.1 bench now catches but for eight: four that change no
  output, three out of reach of a short run, and one open (an epoch change in the merge cycle of a close,
  which the specification gives no latency to aim at). The 1.0 bench, which is frozen, has those survivors.
- Release 1.1: the random runs check every prediction they see but do not require replays to happen (a design
  that never replays passes them), so the replay path rests on the directed runs. The threshold is written
  around a tag check only with the store port free, and no random traffic runs with a threshold other than 0.
- Release 1.1: a footprint whose confidence is below the threshold is never replayed, so it stays in the store
  until a snoop, an epoch change or another region's close replaces it (finding E6 in `doc/design_review.rst`).
- Layout repair moves most logic to RVT (about 71% of cells), where the plan expected LVT first. No target is
  affected, and every flop and clock buffer is LVT or SLVT.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the mutants, the reference
model's tests and the own checks' tests, the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof
of the placed netlist against the RTL, the proof of the clocking unit's rules (`make proof`), the early
sign-off on the placed DEF and the floorplan check. For the engineering change it applies the patches to a copy
and runs the change's lock, design, bench, coverage and mutants, and the patched model's tests. For the 1 GHz
grade, whose RTL is that of the change, it runs the lock and design checks, the grade's flow through placement,
the equivalence proof of its placed netlist, its early sign-off and its floorplan check. From an empty build
folder and an empty `HOME`, CI took 9 min 40 s on commit 70d36d6 (`runs/release_1_2.rst`). `make signoff`
rebuilds every stage to GDS and the hand-off views (`make views`) and runs the whole sign-off, the own checks
(`make own-checks`; `make own-checks-help` lists them) and the check of the hand-off views (`make
check-views`), and then does the same for the change on top of it and for the 1 GHz grade. Any target runs on
the change as `make eco-TARGET` (for example `make eco-views`) and on the grade as `make grade-TARGET` (for
example `make grade-place`); `make grade-first-paths` and `make grade-paths-STAGE` sort the grade's worst paths
by cause. `make picture` draws the layout picture above from the final
layout of release 1.0, `make eco-cells-picture` rings the change's cells (`runs/images/eco1_cells.png`), and
`make grade-picture` draws the grade's routed layout (`runs/images/1g_layout.png`).

The project needs the machine's `signoff` command, which is the project's sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each
step. The ASAP7 kit is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every
generated file and is not committed.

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
| `flow/` | Layout stages, from floorplan to final views, and the script of each engineering change |
| `scripts/` | Own checks, floorplan check, check of the hand-off views, GDS merge and picture |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Plan, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool commands, synthesis script and versions |
