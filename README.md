# plaice-ie

plaice-ie is the pair-interaction engine of one compute tile of a molecular
dynamics accelerator. It imports the atoms of a 2 x 2 x 2-cell sub-box and the
halo around it, evaluates every ordered pair within the cutoff with a
32-segment quadratic kernel, and returns one wrapped 32-bit force vector per
home atom. It is a hard macro, `plaice_ie`, on ASAP7 at 1.0625 GHz at the slow
corner, with 14 match slots, two force pipelines and ten SRAM macros.

<img src="doc/images/plaice_ie_routed.png" width="420" alt="Routed plaice_ie: eight record RAMs in a north and a south row at the west, the two kernel RAMs on the east side, lane 0 across the middle and lane 1 in the south half, keep-out at the north-east corner">

The block is **signed off**. Release 1.1 is commit 6b1463d. One `make
signoff` from an empty build folder built the flow of commit bafb88b, and its
sign-off run failed only because the committed timing models and recorded
figures were still those of release 1.0. Commit 6b1463d adds that build's
views and figures, and lists two missed targets of the project's own in
`signoff/pending`; its flow inputs equal bafb88b's. At 6b1463d, `make signoff`
on the same build folder, with every stage up to date, gave SIGNOFF PASS and
every own script passed, and `signoff run signoff/plaice_ie.toml --release` on
the same database passed the release bars. Release 1.0 (commit f0d3a73) stays
buildable at its commit.

Release 1.1 keeps the function, the constraints and the outline, and recovers
clock tree power, hold buffers and clock pin slew margin. Register skew and
standard-cell power miss their release 1.1 targets.

The head of the repository carries a later flow (commit 1a9c71c) that sizes
the tree buffers below the clock gates and balances the clock groups again in
the routed ECO. Its build meets the power and insertion delay targets, but its
skew is 0.4 ps over the target and its hold at FF is +3.1 ps, under the +5 ps
that the release 1.1 targets keep, so it is not a release. The committed views
are that build's (ea9d36f), a whole sign-off run with `--record` on its
database gave SIGNOFF PASS at that commit, and `make signoff` at 728b86d on
the same build folder, with every stage up to date, gave SIGNOFF PASS with
every own script passed, as the [run
record](runs/2026-12-23-clock-balance-and-power.rst) says.

## Targets and results

Release 1.0 figures come from the [release 1.0 run](runs/2026-12-22-release-1.0.rst)
(`make signoff` from an empty build folder at f0d3a73). Release 1.1 figures
come from the [release 1.1 run](runs/2026-12-23-release-1.1.rst) (`make
signoff` from an empty build folder at bafb88b, then its whole sign-off run and
own scripts at 6b1463d), unless the row names another run. Head figures come
from `make signoff` from an empty build folder of 1a9c71c (run record [Clock
balance after routing and tree buffer sizing](runs/2026-12-23-clock-balance-and-power.rst)).

| Target | Specification | Release 1.0 | Release 1.1 | Met in 1.1 | Head (1a9c71c) | Met at head |
|---|---|---|---|---|---|---|
| Sweep of the stated workload | at most 24,000 cycles | 19,144 cycles | 19,144 cycles | yes | 19,144 cycles | yes |
| Forces bit-exact, every bench run, RTL and netlists | pass | 9 of 9 runs; both netlists from 4 start states each | the same | yes | the same | yes |
| Coverage, lines and branches | 90% | 99.2% and 99.2% | 99.2% and 99.2% | yes | the same | yes |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | yes | the same | yes |
| Setup at SS, 5% OCV, 28 ps uncertainty, both modes | WNS at least 0 (1.1: at least +20 ps) | +30.9 ps | +34.7 ps | yes | +26.9 ps | yes |
| Hold at SS, TT and FF | WNS at least 0 (1.1: at least +5 ps) | +10.2, +7.6 and +5.8 ps | +14.4, +11.2 and +6.0 ps | yes | +9.7, +6.2 and +3.1 ps | **no** (FF) |
| Clock pin slew at TT | at most 60 ps (1.1: at most 54 ps) | 59.5 ps | 43.5 ps | yes | 49.4 ps | yes |
| Hold buffers, all stages | 1.1: at most 3,800 | 7,751 | 1,587 | yes | 1,827 | yes |
| Register skew, `clk` at SS (`make check-targets`) | 1.1: at most 50 ps | 86.0 ps | 57.9 ps | **no** | 50.4 ps | **no** |
| Insertion delay, `clk` at SS (`make check-targets`) | 1.1: no higher than 272.0 ps | 272.0 ps | 271.6 ps | yes | 268.3 ps | yes |
| Standard-cell power at the workload | 1.1: at most 21.0 mW | 23.29 mW | 21.39 mW | **no** | 20.91 mW | yes |
| Power at the workload, with the RAMs' estimate | reported | 79.3 mW | 77.4 mW | | 76.9 mW | |
| Port register skew, `clk` at SS | at most 47.1 ps | 23.6 ps | 34.2 ps | yes | 23.7 ps | yes |
| Static IR drop | at most 2% on VDD and VSS | 0.74% and 0.62% (estimate: RAM power) | 0.74% and 0.62% (estimate) | yes | 0.74% (estimate) | yes |
| Die area | at most 29,100 um2 | 28,952 um2, 169.67 x 170.64 um | unchanged | yes | unchanged | yes |
| Placed cells | about 50,000, corrected to about 65,000 | 74,202 | 67,003 | | 67,182 | |
| Starting utilization | 54% of the core less the keep-out | 54.0% | 54.0% | yes | 54.0% | yes |
| Outline | rectangle, aspect 1.0 to 1.25 | 165.35 x 166.32 um core, 1.006 | unchanged | yes | unchanged | yes |
| SLVT share | at most 35% of cells | 0% | 0% | yes | 0% | yes |
| Keep-out, pin sides, layers, scan chains | as specified | 18 of 18 items; 9 chains shift | 18 of 18 items (`make test` at 5a92770, whose flow inputs equal bafb88b's); 9 chains shift | yes | 9 chains shift; `make test` not run at 1a9c71c | |
| Routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, 0 DRC markers judged, LVS as traced | the same | yes | the same | yes |
| Equivalence, crossings, structure | pass | pass | pass | yes | pass | yes |
| RTL comparison | pass | pass (2 of 31,468 points on 20,000 random cycles) | pass | yes | pass | yes |
| Committed views equal the built ones | pass | pass | pass | yes | pass (views at ea9d36f) | yes |

The run table is [runs/runs.rst](runs/runs.rst). Every figure that rests on the
RAMs' typical-only Liberty view is an estimate. The stall and broadcast report
is [doc/stall_broadcast.rst](doc/stall_broadcast.rst), the integration notes
[doc/integration.rst](doc/integration.rst).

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

Open, in `signoff/pending` as the project's own rows, with the head's figures:

- Register skew at SS is 50.4 ps at the head against the 50 ps target (57.9 ps
  in release 1.1; 46.7 ps in the first build of the head's flow, whose
  insertion delay was 275.0 ps). The tree stage balances on placement
  estimates, so the routed ECO now balances the groups again on extracted
  parasitics within a 45 ps window, but the routing of its own changes moved
  the ends by 3.7 and 1.7 ps. Three attempts (tree stage, routed balance, and
  routed balance with the latest groups' buffers kept) are in the run records
  [Clock tree and hold recovery](runs/2026-12-23-clock-tree-recovery.rst) and
  [Clock balance after routing and tree buffer
  sizing](runs/2026-12-23-clock-balance-and-power.rst).
- Hold at FF is +3.1 ps at the head against the +5 ps that the release 1.1
  targets keep, on `halo_record[9]` into a halo entry that the routed ECO
  delays. The ECO's hold repair reads a delayed group's clock before its new
  nets are routed, and the allowance for that is taken at SS only.
- Standard-cell power (20.91 mW) and insertion delay (268.3 ps) meet their
  targets at the head, but not in release 1.1 (power 21.39 mW).

Thin margins that a change can use up:

- Hold at FF is +6.0 ps inside the block in release 1.1, and +3.1 ps at the
  head.
- Insertion delay is 271.6 ps in release 1.1 against the 272.0 ps of release
  1.0.
- Builds repeat exactly only as far as tried: the release 1.1 build's tree
  stage gave a database byte-equal to a trial of the same flow on another
  build folder, at 4 threads against 8. At the head the tree stage's database
  at 8 threads was not byte-equal to a 4-thread trial, though its global-route
  figures were. Other machines were not tried.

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
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree, routing, the routed hold ECO, the final database and GDS, and the hand-off views |
| `make views-refresh` | copies the abstract and the two timing models into `views/` |
| `make check-grid` | the flow's static drop estimate on the placed database, against 1.6% |
| `make own-scripts` | scan shift through every chain, the four-state reset check, the stall report, the target checks and the clock breakdown |
| `make clock-breakdown` | the clock network, register clock arrivals, hold buffers by class and power by role, at SS and FF; the power comes from the table that the whole sign-off run writes, so run that first |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the own scripts (2 hours 2 minutes at 8 threads in the release 1.1 run, about 2 hours 25 minutes at the head) |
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
