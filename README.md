# Lenticular-FRP

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 BTB of a server core's front end. It
records the retired taken branches of each 4 KB code region as a compact footprint, replays the footprint into
a small associative buffer when fetch enters the region again, and answers one 32-byte fetch block a cycle from
a 2,048-entry BTB and that buffer together. The block is built flat in ASAP7 at 800 MHz, with 20 SRAM macros
and about 50,000 standard cells, inside an L-shaped outline that leaves the north-west corner to the
instruction TLB and L1-I tags.

![Placed layout](doc/images/layout.png)

**The block is not signed off.** The whole sign-off run fails on static IR drop, and the items that stay
open are listed in `signoff/pending` and below.

The RTL is frozen at commit d196d97 (`runs/rtl_freeze.rst`). At that netlist 52% utilization gives a
234.09 um x 234.09 um bounding box (54,798 um2) with a 78.03 um notch, an L of 48,709 um2, derived in
`doc/plan.rst`.

## Targets and results

Figures come from the runs named in the last column, on the commit that added them (records in `runs/`).
Timing figures rest on the macros' typical-only views and are estimates for paths through the macros.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | slack >= 0 | +82.9 ps (func), +5.3 ns (shift) | sign-off on the layout after the slew fix, `runs/first_signoff.rst` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.9 ps at FF, +28 ps at SS | same |
| Skew at flops and SRAM clock pins, each domain | 80 ps | 42.5 ps core_clk, 1.9 ps axi_clk | `make clock-report` on the first final layout |
| Insertion delay | 350 ps core, 420 ps AXI | 262 ps, 225 ps | same |
| SLVT share of cells | 35% | 1.1% | `make slvt-share` |
| Hold buffers, share of cell area | under 10% | 1.6% | `make hold-area` |
| Static IR drop per rail | 2% | VDD 3.6%, VSS 9.3% (open) | second whole sign-off, `runs/first_signoff.rst` |
| Starting utilization | 52% | 51.7% at the floorplan, 54.8% final over the L | `make check-floorplan` |
| Lookup rate, retire rate | 100 per 100 cycles | 100, 100 | bench `+test=workload` |
| Lookup latency | at most 4 cycles | 4 | same |
| Region entry to searchable slot 0 | at most 7 cycles | 6 | same |
| Cells | about 50,000 | 49,314 after synthesis, 59,705 placed | `runs/first_placement.rst`, sign-off |
| DRC, LVS | no marker | 0, clean | second whole sign-off |
| Coverage, mutants | 90%; 85% and 70% caught | 100% lines and branches; 30 of 30 and 20 of 20 | `signoff run ... --only coverage,mutants` |

## What is open

| Item | Figure | Cause |
| --- | --- | --- |
| Static IR drop | VDD 3.6%, VSS 9.3% | The south edge lies 25 to 37 um from the nearest VSS bump row, and each retire-queue macro reaches the grid through one M5 strap of each net |
| Sign-off record | none yet | `runs/signoff.csv` is written with `--record` once the layout is final |

## Known weaknesses

- The fakeram Liberty views state no internal clock delay, so the skew figure counts zero for the macros'
  own clock paths. Every timing figure through a macro rests on its typical-only view.
- The kit ships functional Verilog for RVT cells only. The scan-shift and four-state simulations map the LVT
  and SLVT cells onto those models at run time, and the clock gate onto a model of the project's own.
- In four-state simulation the AXI clock divider gets a known phase only if both reset inputs are high for two
  core cycles before the first joint reset (the power-up rule of the interface chapter). In silicon it starts
  in either phase.
- Global routing leaves 3 to 4 gcell edges one track over the 25% reserve, in the slot-macro channel and at the
  retire-queue pins. Detailed routing closes them with no violation.
- M7 runs vertically only in the kit, so the clock trunk's horizontal runs lie on M6.
- Layout repair moves most logic to RVT (about 80% of cells), where the plan expected LVT first. No target is
  affected, and every flop and clock buffer is LVT or SLVT.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the bench and the mutants, the reference
model's tests and the own checks' tests, the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof
of the placed netlist against the RTL, the early sign-off on the placed DEF and the floorplan check. `make
signoff` rebuilds every stage to GDS and the hand-off views (`make views`) and runs the whole sign-off and the
own checks (`make own-checks`; `make own-checks-help` lists them).

The project needs the machine's `signoff` command, which is the project's sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each
step. The ASAP7 kit is read where it is installed (`$FLOW_HOME/platforms/asap7`). `build/` holds every
generated file and is not committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top module `frp` |
| `tb/` | Top-level testbench, SRAM models (`tb/macros`), scan and four-state benches |
| `model/` | Reference model in Python |
| `tests/` | Tests of the model and of the own checks, with their inputs in `tests/cases` |
| `constraints/` | SDC for the functional and the shift mode |
| `flow/` | Layout stages, from floorplan to final views |
| `scripts/` | Own checks, floorplan check, GDS merge and picture |
| `signoff/` | Sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Plan, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool commands, synthesis script and versions |
