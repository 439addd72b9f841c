# plaice-ie

plaice-ie is the pair-interaction engine of one compute tile of a molecular
dynamics accelerator. It imports the atoms of a 2 x 2 x 2-cell sub-box and the
halo around it, evaluates every ordered pair within the cutoff with a
32-segment quadratic kernel, and returns one wrapped 32-bit force vector per
home atom. It is a hard macro, `plaice_ie`, on ASAP7 at 1.0625 GHz at the slow
corner, with 14 match slots, two force pipelines and ten SRAM macros.

<img src="doc/images/plaice_ie_routed.png" width="420" alt="Routed plaice_ie: eight record RAMs in a north and a south row at the west, the two kernel RAMs on the east side, lane 0 across the middle and lane 1 in the south half, keep-out at the north-east corner">

Release 1.2 is commit 1aa6cc9. Release 1.3 (commit
d5f8170) adds 49 groups of spare cells to the base layers and makes the base
rebuild exactly. Release 1.3.1 carries one late change, a start refused while
`CUTOFF` reads 0, onto those spares in metal alone. Release 1.3 is signed off and holds every release 1.2 figure but one, the insertion delay (see Status). Release 1.3.1 passed sign-off, `--record` and `--release` on a copy of the release 1.3 build, but its own `make signoff` from an empty folder has not run, so it is not released. Release 1.3.2 adds a second change on the same spares, which mends the configuration bridge's handling of a short `cfg_rst_n` pulse and of an `rst_n` that cuts a request the bridge holds back, and keeps a cell's `STATUS` swept bit clear while its last force word is held. It also times `scan_en` in shift mode and puts the scan enable of the flops beside its port behind spare buffers. Release 1.3.2 passed sign-off, `--record` and `--release` on its patched layout, and every own script passed on it. Its `make signoff` from an empty folder made the same base and patched databases and gave SIGNOFF PASS, but its own scripts did not finish within the session, so it is not released. The release 1.3.1 flow runs at commit 25f167b.

| Release | Commit | Build | Sign-off | Run record |
|---|---|---|---|---|
| 1.2 | 1aa6cc9 | `make signoff` from an empty folder (tree stage of 9d4cb84, routed ECO of 72052d6) | SIGNOFF PASS, `--release` passed | [Clock balance rounds and port hold](runs/2026-12-23-balance-rounds.rst) |
| 1.3 | d5f8170 | `make signoff` from an empty folder at d5f8170, in one piece (15:11 to 21:12, 8 threads); an earlier build at 28d66f3 with the same stage inputs gave the same databases | SIGNOFF PASS in that `make signoff`, and every own script passed; `--record` and `--release` passed on the same final database at d5f8170 | [Spare cells and a repeatable base](runs/2026-12-24-release-1.3.rst) |
| 1.3.1 | not released | the patch on a copy of the release 1.3 build (28d66f3) by `make eco-layout`; `make signoff` of the release 1.3.1 flow from an empty folder has not run | SIGNOFF PASS with `--record`, and `--release` passed, on that patched layout | [Start without a cutoff: patch on spare cells](runs/2026-12-24-no-cutoff-eco.rst), [function](runs/2026-12-24-no-cutoff-function.rst) |
| 1.3.2 | not released | the patches of release 1.3.1 and 1.3.2 on a copy of the release 1.3 base rebuilt from an empty folder at 25f167b (final database `3d98766515f7`, equal to release 1.3's), by `make eco-layout` at 42b907f (patched final database `22e8ab0703f5`); `make signoff` from an empty folder, started at 915b54c and moved to 818c614 before its `make eco-layout`, made both databases again | SIGNOFF PASS with `--record` at a0e6c2a, and `--release` passed, on that patched layout; every own script passed on it; SIGNOFF PASS in that `make signoff`, whose own scripts did not finish | [Release 1.3.2: bridge resets, swept status and scan enable timing](runs/2026-12-25-release-1.3.2.rst) |

The final database of the release 1.3 build is `3d98766515f7` (sha256, first
12 digits) in both builds from an empty folder, stage by stage from placement to the final database (`make signoff` at 28d66f3 and at d5f8170). The patched database of the release 1.3.1
ECO trial is `f0adccb2a7d9`. Release 1.0 (f0d3a73) and release 1.1 (6b1463d) stay buildable at
their commits, and their figures stand in their run records and in the README
at those commits.

## Targets and results

Release 1.2 figures come from the run record [Clock balance rounds and port
hold](runs/2026-12-23-balance-rounds.rst). Release 1.3 figures come from the
sign-off run and the own scripts of `make signoff` from an empty build folder at d5f8170 and the sign-off runs with `--record` and `--release` on the same final database, unless the row names another run. Release 1.3.1 figures come
from the sign-off run with `--record` and the own scripts on the patched
layout of the ECO trial. Release 1.3.2 figures come from the sign-off run with
`--record` at a0e6c2a and the own scripts on its patched layout (run record
[Release 1.3.2](runs/2026-12-25-release-1.3.2.rst)). The release 1.1 targets
are the block's own, on top of the specification's, and releases 1.3, 1.3.1
and 1.3.2 must hold every release 1.2 figure against them.

| Target | Specification | Release 1.2 | Release 1.3 | Met in 1.3 | Release 1.3.1 (ECO trial) | Met in 1.3.1 | Release 1.3.2 | Met in 1.3.2 |
|---|---|---|---|---|---|---|---|---|
| Sweep of the stated workload | at most 24,000 cycles | 19,144 cycles | 19,144 cycles | yes | 19,144 cycles | yes | 19,144 cycles | yes |
| Forces bit-exact, every bench run, RTL and netlists | pass | 9 of 9 runs; both netlists from 4 start states each | the same | yes | 10 of 10 runs, `no_cutoff` added; both netlists from 4 start states each | yes | 12 of 12 runs, `reset_bridge` and `status_swept` added; both netlists from 4 start states each | yes |
| Coverage, lines and branches | 90% | 99.2% and 99.2% | the same | yes | the same | yes | 99.2% and 99.2% | yes |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same | yes | the same | yes | 30 of 30, 20 of 20 | yes |
| Setup at SS, 5% OCV, 28 ps uncertainty, both modes | WNS at least 0 (1.1: at least +20 ps) | +30.5 ps | +26.8 ps | yes | +26.9 ps | yes | +26.3 ps | yes |
| Hold at SS, TT and FF | WNS at least 0 (1.1: at least +5 ps) | +22.0, +12.1 and +6.2 ps | +15.2, +8.9 and +6.0 ps | yes | +15.3, +9.0 and +5.9 ps | yes | +15.2, +8.9 and +5.4 ps | yes |
| `scan_en` in `shift` at SS, TT and FF (1.3.2) | budget of 40% of the 5 ns period; setup and hold at least 0 | not timed | not timed; the release 1.3 base misses hold by 19.2 ps at SS with the release 1.3.2 constraints | **no** | not timed | **no** | setup +93.2 ps at SS; hold +30.1, +21.0 and +13.3 ps | yes |
| Clock pin slew at TT | at most 60 ps (1.1: at most 54 ps) | 49.4 ps | 44.7 ps | yes | 44.7 ps | yes | 44.7 ps | yes |
| Hold buffers, all stages (`make clock-breakdown` at FF) | 1.1: at most 3,800 | 1,898 | 1,904 | yes | 1,904 (no cell added) | yes | 1,904 (no cell added) | yes |
| Register skew, `clk` at SS (`make check-targets`) | 1.1: at most 50 ps | 42.8 ps | 48.5 ps | yes | 48.6 ps | yes | 48.6 ps | yes |
| Insertion delay, `clk` at SS (`make check-targets`) | 1.1: no higher than 272.0 ps | 269.2 ps | 281.1 ps | **no** | 281.2 ps | **no** | 281.3 ps | **no** |
| Standard-cell power at the workload | 1.1: at most 21.0 mW; 1.3: plus the spares' own draw | 20.91 mW | 21.07 mW, of which spare flops 0.09 mW and spare gates 0.00 mW | yes, for the roles measured (see below) | 21.07 mW | yes, as release 1.3 | 21.07 mW | yes, as release 1.3 |
| Power at the workload, with the RAMs' estimate | reported | 76.9 mW | 77.1 mW | | 77.1 mW | | 77.1 mW |  |
| Port register skew, `clk` at SS | at most 47.1 ps | 15.7 ps | 25.1 ps | yes | 25.2 ps | yes | 25.3 ps | yes |
| Static IR drop | at most 2% on VDD and VSS | 0.74% (estimate) | 0.74% (estimate) | yes | 0.74% (estimate) | yes | 0.74% (estimate) | yes |
| Die area and outline | at most 29,100 um2; rectangle, aspect 1.0 to 1.25 | 28,952 um2, 169.67 x 170.64 um | unchanged | yes | unchanged (sign-off `frozen`) | yes | unchanged (sign-off `frozen`) | yes |
| Placed cells | about 50,000, corrected to about 65,000 | 67,255 | 67,953, 735 of them spare | | 67,953 | | 67,953 |  |
| Starting utilization | 54% of the core less the keep-out | 54.0% | 54.0% | yes | unchanged | yes | unchanged | yes |
| SLVT share | at most 35% of cells | 0% | 0% | yes | 0% | yes | 0% | yes |
| Keep-out, pin sides, layers, scan chains | as specified | 18 of 18 items; 9 chains shift | 18 of 18 items (`make check-floorplan` on the release 1.3 placement); 9 chains shift | yes | placement unchanged; 9 chains shift, the used spare flop in chain 6 | yes | placement unchanged; 9 chains shift, the used spare flops in chains 6 and 8 | yes |
| Spare cells (`make check-spares`) | 1.3: at least 0.5% of the cells, every cell within 20 um of a group, a scan flop in each | none | 1.08%, farthest cell 16.2 um, 49 spare flops in chains | yes | 557 gates and 48 of 49 flops still free, every check passed | yes | 521 gates and 47 of 49 flops still free, every check passed | yes |
| Routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, 0 DRC markers judged, LVS as traced | the same | yes | the same | yes | the same | yes |
| Equivalence, crossings, structure | pass | pass | pass | yes | pass, against the resynthesized netlist | yes | pass, against the resynthesized netlist | yes |
| RTL comparison | pass | pass | pass | yes | pass, against the patched RTL (2 of 31,499 points on random cycles) | yes | pass, against the patched RTL (2 of 31,502 points on random cycles) | yes |
| Metal-only change (sign-off `frozen`) | 1.3.1: base layers, pins and outline kept | | | | 0 cells added, removed, resized or moved; 98 nets rerouted | yes | 0 cells added, removed, resized or moved; 166 nets rerouted | yes |
| Committed views equal the built ones | pass | pass (views at 2276e0f) | pass (views at dc2024d) | yes | pass (`eco/no_cutoff/views/`) | yes | pass (`eco/bridge_status/views/`) | yes |

Standard-cell power is the sign-off power less the RAMs, from `make
clock-breakdown`. The spare cells' own draw allows 21.09 mW for the roles that
the breakdown measures (spare flops, spare gates). The tree buffers that the
spare flops cost are not measured apart, so the 1.3 row is met only for the
roles measured.

The run table is [runs/runs.rst](runs/runs.rst). Every figure that rests on the
RAMs' typical-only Liberty view is an estimate. The stall and broadcast report
is [doc/stall_broadcast.rst](doc/stall_broadcast.rst), from the release 1.2
database, and the integration notes [doc/integration.rst](doc/integration.rst),
from the release 1.3 build, with the ECO guide under Spare cells and late
changes.

## Status

Open:

- Release 1.3.2 is not released. Its `make signoff` from an empty folder made
  the release 1.3 base (`3d98766515f7`) and the patched database
  (`22e8ab0703f5`) again and gave SIGNOFF PASS, but the run was started at
  915b54c and its checkout moved to 818c614 during the base's detailed
  routing. The files that the base stages read are the same at both commits.
  Its own scripts and `make eco-report` did not finish within the session.
  They passed when run alone on the same patched database.
- The base alone (`make signoff-base`) misses hold of `scan_en` in shift, by
  19.2 ps at SS, 15.1 ps at TT and 11.1 ps at FF at scan flops that hang on
  the port's input buffer, because the base buffered `scan_en` for slew only.
  Release 1.3.2 puts those 44 scan enable pins behind two chains of two spare
  buffers and meets hold there (+30.1, +21.0 and +13.3 ps). The base layers
  are frozen, so `signoff/pending` keeps the miss for the base alone.
- The timing models are written in `func` mode, where `scan_en` is 0, so they
  carry no arc for it. Time `scan_en` at the chip in shift mode with the
  block's shift constraints.
- Insertion delay at SS, 281.1 ps against 272.0 ps (281.2 ps in release
  1.3.1 and 281.3 ps in release 1.3.2). The spare flops are clock sinks when the tree is built, and spread
  over the whole core they widen the region of the H-tree, which then gets one
  more level of two `BUFx12f` above every clock gate (run record [Spare cells
  and a repeatable base](runs/2026-12-24-release-1.3.rst), Insertion delay).
  Building the tree without them brought the mean arrival at global routing
  10.8 ps below release 1.2 in a trial, but left the spare flops up to 95 um
  from a leaf. It changes the base, so it is not in release 1.3. One attempt
  so far; `signoff/pending` lists it.
- Pin positions. Release 1.3 keeps every pin on its edge and layer, but 344 of
  the 353 signal pins lie elsewhere along their edge than in release 1.2,
  because the pins are placed after a first placement and the spare groups
  changed it (design review DR-38). A chip that placed release 1.2 must take
  the release 1.3 abstract. Releases 1.3.1 and 1.3.2 keep the pins of release 1.3.
- Release 1.3.1 has not been built from an empty folder in one piece, so the
  base sha that such a build makes, its `--release` run and its own scripts
  within `make signoff` are not shown. The ECO trial's own scripts (scan
  shift, four-state reset check, stall report, target checks, spare check,
  clock breakdown) passed on the patched layout.

Thin margins that a change can use up:

- Hold at FF is +6.0 ps in release 1.3 and +5.9 ps in release 1.3.1, on a
  register-to-register path, and +5.4 ps in release 1.3.2, on the scan hop
  from the free spare flop `spare_g39_sdfh_2` into its chain neighbour. The
  input ports keep 10.2 ps or more in release 1.3.
- Standard-cell power is 21.07 mW, 0.02 mW under what the measured roles
  allow.
- Register skew is 48.5 ps against 50 ps (48.6 ps in release 1.3.2).

The placed cell count is about 5% above the corrected 65,000 because the two
force pipelines alone take about 28,000 cells, the tree, hold and ECO buffers
add about 3,000 and the spare groups 735; `SLOTS` is set to 14, the smallest
size that sweeps a 27-atom cell in two groups, as the specification explains.
Earlier closures (clock pin slew, hold buffers, gate sizes and tree power in
release 1.1, register skew, standard-cell power and hold margin in release
1.2) are in the design review, DR-23 to DR-32.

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
| `make signoff` | release 1.3.2 from a clean checkout: the base to GDS and views, both patches on its spares (`make eco-layout`), the whole sign-off run of `signoff/plaice_ie_eco.toml`, the own scripts on the patched database, `make eco-report`, and the sha256 of the base and the patched final database |
| `make signoff-base` | the base alone to GDS, the whole sign-off run of `signoff/plaice_ie.toml` and the own scripts, which is `make signoff` of release 1.3 (5 hours 15 minutes at 8 threads in the release 1.3 build) |
| `make check-spares` | the spare groups, their share of the logic cells, their reach, and each spare flop's clock leaf and scan chain, on the final database |
| `make eco-source`, `eco-model`, `eco-bench`, `eco-function`, `eco-synth` | the sources with both patches (`eco/no_cutoff`, then `eco/bridge_status`) in `build/eco/src`, and their model, bench, function sign-off groups and synthesis; `eco/scan_enable_hold` has gates only |
| `make eco-layout` | the gates of `eco/no_cutoff`, `eco/bridge_status` and `eco/scan_enable_hold` on the spare cells of the final database, routed, with its final stage, GDS and views in `build/eco` (26 minutes for release 1.3.2 at 8 threads) |
| `make eco-report` | the spares that the patch used, the changed nets and their wire by layer, the slack of the paths through the used spares at SS, TT and FF (the scan enable buffers in `shift` mode, the rest in `func`), and the picture of the patch, in `build/eco/report` |
| `make eco-views-refresh` | copies the patched abstract and timing models into `eco/bridge_status/views/` |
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
