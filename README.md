# plaice-ie

plaice-ie is the pair-interaction engine of one compute tile of a molecular
dynamics accelerator. It imports the atoms of a 2 x 2 x 2-cell sub-box and the
halo around it, evaluates every ordered pair within the cutoff with a
32-segment quadratic kernel, and returns one wrapped 32-bit force vector per
home atom. It is a hard macro, `plaice_ie`, on ASAP7 at 1.0625 GHz at the slow
corner, with 14 match slots, two force pipelines and ten SRAM macros.

<img src="doc/images/plaice_ie_routed.png" width="420" alt="Routed plaice_ie: eight record RAMs in a north and a south row at the west, the two kernel RAMs on the east side, lane 0 across the middle and lane 1 in the south half, keep-out at the north-east corner">

The block is **signed off**. Release 1.2 is commit 1aa6cc9. One `make
signoff` from an empty build folder built the flow of commit 9d4cb84, with the
clone moved to 72052d6 before its routed ECO stage began (that commit changes
only the ECO script), and its sign-off run failed only because the committed
timing models were still those of the build before. Commit 2276e0f adds that
build's views, and a whole sign-off run with `--record` on its database gave
SIGNOFF PASS; commit 1aa6cc9 records its figures. At 1aa6cc9, `make signoff` on
the same build folder, with every stage up to date, gave SIGNOFF PASS and
every own script passed, and `signoff run signoff/plaice_ie.toml --release` on
the same database passed the release bars. Release 1.1 (commit 6b1463d) and
release 1.0 (commit f0d3a73) stay buildable at their commits.

The flow on `main` after release 1.2 is **not signed off**. It builds toward
release 1.3: the base layers hold 49 groups of spare cells (specification,
Spare cells), and placement and the tree stage repeat exactly from run to run
(design review DR-33). One `make signoff` from an empty build folder at
28d66f3 ran in one piece: its sign-off run failed only on `rebuilt`, since the
committed views were release 1.2's, and every own script passed. Commit
dc2024d adds its views; no sign-off run at that commit has run yet. That build
holds every release 1.2 figure but one: the insertion delay at SS is 281.1 ps
against 272.0 ps. The run record [Spare cells and a repeatable
base](runs/2026-12-24-release-1.3.rst) gives its figures. The release 1.3.1
change, a start refused while `CUTOFF` reads 0, stands as patches in
`eco/no_cutoff/`; its patch onto spare cells passed sign-off's `equiv` and `rtl`
checks on a global-route database before the spare choice was changed, and its
routing has not run ([Start without a cutoff:
function](runs/2026-12-24-no-cutoff-function.rst)).

Release 1.2 keeps the function, the constraints and the outline of releases
1.0 and 1.1, and meets every release 1.1 target that release 1.1 missed:
register skew and standard-cell power. It sizes the tree buffers below the
clock gates by their load, balances the clock groups again after routing in
routed rounds, and repairs hold in routed rounds with more margin into the
registers that capture input ports.

## Targets and results

Release 1.0 figures come from the [release 1.0 run](runs/2026-12-22-release-1.0.rst)
(`make signoff` from an empty build folder at f0d3a73). Release 1.1 figures
come from the [release 1.1 run](runs/2026-12-23-release-1.1.rst) (`make
signoff` from an empty build folder at bafb88b, then its whole sign-off run and
own scripts at 6b1463d). Release 1.2 figures come from the run record [Clock
balance rounds and port hold](runs/2026-12-23-balance-rounds.rst) (`make
signoff` from an empty build folder as above, then its sign-off runs and own
scripts at 2276e0f and 1aa6cc9), unless the row names another run. The release 1.1
targets are the block's own, on top of the specification's.

| Target | Specification | Release 1.0 | Release 1.1 | Met in 1.1 | Release 1.2 | Met in 1.2 |
|---|---|---|---|---|---|---|
| Sweep of the stated workload | at most 24,000 cycles | 19,144 cycles | 19,144 cycles | yes | 19,144 cycles | yes |
| Forces bit-exact, every bench run, RTL and netlists | pass | 9 of 9 runs; both netlists from 4 start states each | the same | yes | the same | yes |
| Coverage, lines and branches | 90% | 99.2% and 99.2% | 99.2% and 99.2% | yes | the same | yes |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | yes | the same | yes |
| Setup at SS, 5% OCV, 28 ps uncertainty, both modes | WNS at least 0 (1.1: at least +20 ps) | +30.9 ps | +34.7 ps | yes | +30.5 ps | yes |
| Hold at SS, TT and FF | WNS at least 0 (1.1: at least +5 ps) | +10.2, +7.6 and +5.8 ps | +14.4, +11.2 and +6.0 ps | yes | +22.0, +12.1 and +6.2 ps | yes |
| Clock pin slew at TT | at most 60 ps (1.1: at most 54 ps) | 59.5 ps | 43.5 ps | yes | 49.4 ps | yes |
| Hold buffers, all stages (`make clock-breakdown` at FF) | 1.1: at most 3,800 | 7,751 | 1,587 | yes | 1,898 | yes |
| Register skew, `clk` at SS (`make check-targets`) | 1.1: at most 50 ps | 86.0 ps | 57.9 ps | **no** | 42.8 ps | yes |
| Insertion delay, `clk` at SS (`make check-targets`) | 1.1: no higher than 272.0 ps | 272.0 ps | 271.6 ps | yes | 269.2 ps | yes |
| Standard-cell power at the workload | 1.1: at most 21.0 mW | 23.29 mW | 21.39 mW | **no** | 20.91 mW | yes |
| Power at the workload, with the RAMs' estimate | reported | 79.3 mW | 77.4 mW | | 76.9 mW | |
| Port register skew, `clk` at SS | at most 47.1 ps | 23.6 ps | 34.2 ps | yes | 15.7 ps | yes |
| Static IR drop | at most 2% on VDD and VSS | 0.74% and 0.62% (estimate: RAM power) | 0.74% and 0.62% (estimate) | yes | 0.74% (estimate) | yes |
| Die area | at most 29,100 um2 | 28,952 um2, 169.67 x 170.64 um | unchanged | yes | unchanged | yes |
| Placed cells | about 50,000, corrected to about 65,000 | 74,202 | 67,003 | | 67,255 | |
| Starting utilization | 54% of the core less the keep-out | 54.0% | 54.0% | yes | 54.0% | yes |
| Outline | rectangle, aspect 1.0 to 1.25 | 165.35 x 166.32 um core, 1.006 | unchanged | yes | unchanged | yes |
| SLVT share | at most 35% of cells | 0% | 0% | yes | 0% | yes |
| Keep-out, pin sides, layers, scan chains | as specified | 18 of 18 items; 9 chains shift | 18 of 18 items (`make test` at 5a92770, whose flow inputs equal bafb88b's); 9 chains shift | yes | 18 of 18 items (`make test` at 1aa6cc9, on the release build folder); 9 chains shift | yes |
| Routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, 0 DRC markers judged, LVS as traced | the same | yes | the same | yes |
| Equivalence, crossings, structure | pass | pass | pass | yes | pass | yes |
| RTL comparison | pass | pass (2 of 31,468 points on 20,000 random cycles) | pass | yes | pass | yes |
| Committed views equal the built ones | pass | pass | pass | yes | pass (views at 2276e0f) | yes |

The run table is [runs/runs.rst](runs/runs.rst). Every figure that rests on the
RAMs' typical-only Liberty view is an estimate. The stall and broadcast report
is [doc/stall_broadcast.rst](doc/stall_broadcast.rst), the integration notes
[doc/integration.rst](doc/integration.rst); both come from the release 1.2
database.

## Status

Closed in release 1.1, with the causes in the specification (Clock tree) and
the design review (DR-23 to DR-26):

- Clock pin slew after routing. The routed ECO measures every register and RAM
  clock pin on the extracted parasitics, repairs each net over 55 ps at SS and
  fails if one is left. In the release 1.1 build it sized two drivers for 25
  pins, and sign-off read 43.5 ps at TT.
- Hold buffers. The scan chains are stitched again along the clock tree before
  hold repair. The scan inputs took 118 hold buffers in place of 5,844, and all
  stages together 1,587 in place of 7,751.
- Clock gate sizes. Each gate is sized for its load (81 ICGx2, 6 ICGx3 and 18
  ICGx8DC on `clk`), with a bench model for every size.
- Tree power. The tree builder's 784 dummy loads are gone, and the gates' leaves
  are merged (599 in place of 958). The clock network drew 4.62 mW in
  place of 6.23 mW.

Closed in release 1.2, with the causes in the specification (Balance after
routing) and the design review (DR-27 to DR-32):

- Register skew at SS, 42.8 ps against the 50 ps target (57.9 ps in release
  1.1). The routed ECO balances the clock groups in up to two rounds, each
  routed and extracted before the next one plans, within a 45 ps window that
  ends at the latest register that the round leaves. The earlier attempts
  (57.9, 46.7 with insertion delay over its bound, and 50.4 ps) are in the run
  records [Clock tree and hold recovery](runs/2026-12-23-clock-tree-recovery.rst),
  [Clock balance after routing and tree buffer
  sizing](runs/2026-12-23-clock-balance-and-power.rst) and [Clock balance
  rounds and port hold](runs/2026-12-23-balance-rounds.rst).
- Standard-cell power, 20.91 mW against 21.0 mW (21.39 mW in release 1.1). The
  tree buffers below the clock gates are sized by the slew of the pins that
  they drive.
- Hold at FF stays at +6.2 ps. The routed ECO repairs hold in up to three
  routed rounds, with 5 ps more margin into the registers that capture input
  ports, since sign-off reads those paths 1.39 ps below the flow and routing
  the repair moves the long record inputs' coupling.
- A failed routing or extraction session inside the routed ECO now fails the
  stage; before, it went on with exit status 0.

Open: nothing of the release 1.1 targets. `signoff/pending` lists no row.
Release 1.3 (a clean `make signoff` of the spare-cell flow, its views and its
figures, including standard-cell power with the spares' own draw) and release
1.3.1 (routing of the patch, the `[frozen]` check, timing of the new paths and
its own clean build) are open.

Thin margins that a change can use up:

- Standard-cell power is 20.91 mW against 21.0 mW, and each hold buffer or
  delay buffer adds to it.
- Hold at FF is +6.2 ps inside the block, on a register-to-register path; the
  input ports keep 12.8 ps or more.
- Builds repeat exactly only as far as tried: the release 1.1 build's tree
  stage gave a database byte-equal to a trial of the same flow on another
  build folder, at 4 threads against 8. The release 1.2 build's tree stage at
  8 threads was not byte-equal to an earlier 8-thread build of the same tree
  flow (commit 1a9c71c), though the global-route figures and the routed ECO's
  first balance plan were equal. Other machines were not tried.

The placed cell count is about 3% above the corrected 65,000 because the two
force pipelines alone take about 28,000 cells and the tree, hold and ECO buffers
add about 3,000; `SLOTS` is set to 14, the smallest size that sweeps a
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
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree, routing, the routed ECO (clock balance and repair rounds), the final database and GDS, and the hand-off views |
| `make views-refresh` | copies the abstract and the two timing models into `views/` |
| `make check-grid` | the flow's static drop estimate on the placed database, against 1.6% |
| `make own-scripts` | scan shift through every chain, the four-state reset check, the stall report, the target checks and the clock breakdown |
| `make clock-breakdown` | the clock network, register clock arrivals, hold buffers by class and power by role, at SS and FF; the power comes from the table that the whole sign-off run writes, so run that first |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the own scripts (2 hours 50 minutes at 8 threads in the release 1.2 build, 2 hours 2 minutes in the release 1.1 build) |
| `make check-spares` | the spare groups, their share of the logic cells, their reach, and each spare flop's clock leaf and scan chain, on the final database |
| `make eco-source`, `eco-model`, `eco-bench`, `eco-function`, `eco-synth` | the release 1.3.1 sources patched in `build/eco/src`, and their model, bench, function sign-off groups and synthesis |
| `make eco-layout` | the release 1.3.1 patch on the spare cells of the final database, routed, with its final stage, GDS and views in `build/eco` (written, not yet run to the end) |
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
