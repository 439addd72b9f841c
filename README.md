# plaice-ie

plaice-ie is the pair-interaction engine of one compute tile of a molecular
dynamics accelerator. It imports the atoms of a 2 x 2 x 2-cell sub-box and the
halo around it, evaluates every ordered pair within the cutoff with a
32-segment quadratic kernel, and returns one wrapped 32-bit force vector per
home atom. It is a hard macro, `plaice_ie`, on ASAP7 at 1.0625 GHz at the slow
corner, with 14 match slots, two force pipelines and ten SRAM macros.

<img src="doc/images/plaice_ie_routed.png" width="420" alt="Routed plaice_ie: eight record RAMs in a north and a south row at the west, the two kernel RAMs on the east side, lane 0 across the middle and lane 1 in the south half, keep-out at the north-east corner">

The block is **signed off**. Release 1.0 is commit f0d3a73: one `make signoff`
from an empty build folder of that commit gave SIGNOFF PASS, every own script
passed, and `signoff run signoff/plaice_ie.toml --release` on the same database
passed the release bars. The commits after it change only run records and
documents.

## Targets and results

Figures from the [release 1.0 run](runs/2026-12-22-release-1.0.rst): `make
signoff` from an empty build folder at commit f0d3a73, its whole sign-off run
and its own scripts, unless the row names another run.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Sweep of the stated workload | at most 24,000 cycles | 19,144 cycles | yes |
| Forces bit-exact, every bench run, RTL and netlists | pass | 9 of 9 runs; synthesized and final netlists from 4 start states each | yes |
| Coverage, lines and branches | 90% | 99.2% and 99.2% | yes |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | yes |
| Setup at SS, 5% OCV, 28 ps uncertainty, both modes | WNS at least 0 | +30.9 ps | yes |
| Hold at SS, TT and FF | WNS at least 0 | +10.2, +7.6 and +5.8 ps | yes |
| Clock pin slew at TT | at most 60 ps | 59.5 ps, 0 of 10,152 pins over | yes |
| Port register skew, `clk` at SS | at most 47.1 ps | 23.6 ps | yes |
| Static IR drop | at most 2% on VDD and VSS | 0.74% and 0.62% (estimate: RAM power) | yes |
| Die area | at most 29,100 um2 | 28,952 um2, 169.67 x 170.64 um | yes |
| Placed cells | about 50,000, corrected to about 65,000 | 74,202 with tree and hold buffers | |
| Starting utilization | 54% of the core less the keep-out | 54.0% | yes |
| Outline | rectangle, aspect 1.0 to 1.25 | 165.35 x 166.32 um core, 1.006 | yes |
| SLVT share | at most 35% of cells | 0% | yes |
| Keep-out, pin sides, layers, scan chains | as specified | 18 of 18 items (`make check-floorplan` in `make test` of 0aa2eb1, whose flow inputs equal f0d3a73's); 9 chains shift | yes |
| Routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, 0 DRC markers judged, LVS as traced | yes |
| Equivalence, crossings, structure | pass | pass | yes |
| RTL comparison | pass | pass (2 of 31,468 points on 20,000 random cycles) | yes |
| Committed views equal the built ones | pass | pass | yes |

The run table is [runs/runs.rst](runs/runs.rst). Every figure that rests on the
RAMs' typical-only Liberty view is an estimate. The stall and broadcast report
is [doc/stall_broadcast.rst](doc/stall_broadcast.rst), the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

Closed: hold (the RAMs are clocked ahead of their launching registers and the
repair margins come from the measured loss), clock pin slew at the typical
corner (held to 54 ps at SS in the tree stage), the static drop (a grid derived
from the RAMs' current), the routed ECO, which runs by default (it added 400
buffers in this build and routed them with no marker), the RTL comparison (the
sequencer's constant table entries are written as constants), and
reproducible builds (synthesis sorts the design before it numbers it). The
specification and the design review (DR-16 to DR-22) give the causes and
fixes, and the run records [closure](runs/2026-12-22-closure.rst),
[release](runs/2026-12-22-release.rst) and
[release 1.0](runs/2026-12-22-release-1.0.rst) the figures.

Nothing is pending in `signoff/pending`. Thin margins that a change can use up:

- The worst register clock pin slew at TT is 59.5 ps against 60 ps. The tree
  stage bounds it at SS only, and 24 pins were still over its 54 ps bound at
  the end of that stage (worst 56.3 ps at SS).
- Hold at FF is +5.8 ps inside the block, and the configuration and halo
  inputs keep 6.1 and 8.3 ps at FF against the chip (see the integration
  notes).
- Builds repeat exactly only as far as tried: two clean builds on this
  machine at 8 threads gave byte-equal databases, but one earlier pair, run
  side by side, differed in one clock buffer's orientation after the tree
  stage (release 1.0 run record). Other thread counts and machines were not
  tried.

The placed cell count is about 48% above the planned 50,000 because the two
force pipelines alone take about 28,000 cells and the tree, hold and ECO buffers
add about 10,000; `SLOTS` is set to 14, the smallest size that sweeps a
27-atom cell in two groups, as the specification explains.

## Using the repository

You need `make`, Python 3, Verilator 5, Yosys with `read_slang`, OpenROAD with
the ASAP7 platform in `/opt/orfs/flow/platforms/asap7`, KLayout, and the
`signoff` command, which is the project's sign-off and is not part of this
repository.

| Command | What it does |
|---|---|
| `make test` | the CI test: model checks, the four-state reset check, the sign-off groups lock, design, bench, coverage and mutants, the flow through placement, the floorplan and grid checks and the early sign-off run |
| `make bench` | the top-level testbench in Verilator, every run |
| `make model` | the coarse check proof and the model against every case file |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/plaice_ie/` |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree, routing, the routed hold ECO, the final database and GDS, and the hand-off views |
| `make views-refresh` | copies the abstract and the two timing models into `views/` |
| `make check-grid` | the flow's static drop estimate on the placed database, against 1.6% |
| `make own-scripts` | scan shift through every chain, the four-state reset check, the stall report and the target checks |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the own scripts (2 hours 13 minutes at 8 threads in the release 1.0 run) |
| `make port-slack` | the worst setup and hold slack of each port group at SS, TT and FF, one session a corner, for the integration notes |

`build/` is a work folder and is never committed. A stage reruns only when
the content of one of its inputs changes. Where `signoff` reads a file from
the build, it reads the names that `signoff/plaice_ie.toml` gives.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the kit's cells |
| `model/` | reference model, coarse check proof, cycle model, case generator |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow library and the block's setup, floorplan, pin and grid files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
