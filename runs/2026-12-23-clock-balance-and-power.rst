Clock balance after routing and tree buffer sizing
==================================================

The first release 1.1 build (commit 6b1463d, run record "Release 1.1") missed
two targets. Register skew at SS was 57.9 ps against 50 ps, and the
standard-cell power at the workload 21.39 mW against 21.0 mW. This record covers
the trials, the first build of the new flow (commit 239ecb8, with the ECO of
9698621) and the changes that its misses led to.

Causes
------

Skew
  The tree stage balances the gated groups and the free-running leaves on
  placement estimates. After routing, the gates' clock pins spread from 159.7
  to 214.1 ps, and the free-running registers came out 11 ps later than the
  gated ones on average (281.7 against 270.6 ps), because their chains of
  BUFx2 slow down most once routed. Lane 0's pipeline gate 3 (237.2 ps) and a
  free-running leaf of the sequencer behind six balance buffers (295.1 ps) set
  the ends.

Power
  The tree builder made 810 of the 867 tree buffers BUFx12f, the 650 leaves
  below the gates included, each driving about 16 registers. A BUFx12f input
  is 2.44 fF against 0.88 fF for a BUFx8 and 0.55 fF for a BUFx4 at TT, and
  the nets that drive them switch on every enabled cycle. The tree buffers drew
  2.70 mW, half of it internal power.

Tree buffer sizing
------------------

Each trial ran the tree stage alone on the release 1.1 placed database, at 4
threads. Power was estimated in a separate session, not part of the
repository's scripts: TT Liberty, the tree stage's placement estimate of the
parasitics, and the activity that the release 1.1 sign-off run annotated from
its workload simulation, set by instance and pin name. On the release 1.1 tree
that estimate read 21.38 mW, against sign-off's 21.39 mW on the final
database. Insertion delay and skew are ``scripts/check_targets.tcl`` on the
same estimate, which reads lower than on the routed database.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Buffers below the gates
     - Power (mW)
     - Clock buffers (mW)
     - Insertion, SS (ps)
     - Skew, SS (ps)
   * - release 1.1
     - the tree builder's, nearly all BUFx12f
     - 21.38
     - 4.46
     - 175.7
     - 69.7
   * - every buffer below a gate, pins within 22 ps
     - 632 BUFx12f, 86 BUFx8, 86 BUFx4
     - 21.09
     - 4.20
     - 176.8
     - 68.8
   * - leaves only, pins within 30 ps
     - 303 BUFx12f, 282 BUFx8, 14 BUFx4
     - 21.19
     - 4.21
     - 177.9
     - 73.6
   * - every buffer below a gate, pins within 30 ps
     - 369 BUFx12f, 302 BUFx8, 133 BUFx4
     - 20.89
     - 3.98
     - 178.7
     - 73.6

The last one was kept, for the gates of ``clk`` only. It saved 0.49 mW for
3.0 ps of insertion delay. The gates' own sizing then settled lower (23 gates
stayed ICGx1). Flop internal power barely depends on the clock edge here (the
SDFHx1 clock pin's table rises 2% from 20 to 40 ps), so the slower leaves cost
the registers little. Global route on this tree had no overflow and ended at
+11.6 ps setup at SS and +6.0 ps hold at FF (the release 1.1 build: +0.6 and
+6.0 ps).

Balance after routing
---------------------

The routed ECO now plans the balance on the extracted parasitics before its
other repairs. The window ends at the latest gated register and is 45 ps wide.
A gated group that starts below it gets BUFx2 delay buffers in front of its
gate, and a free-running leaf loses chain stages until it ends inside the
window and its mean is nearest the gated mean. A step is left out where the
paths that it slows would keep less than 25 ps of setup slack at SS.

It was tried on a copy of the release 1.1 routed database, with the ECO run
whole::

    eco: clk window 248.5 to 293.5 ps, gated mean 270.6 ps, chain stage 18.0 ps, delay buffer 29.9 ps
    eco: gate g_lane\[0\].u_lane.u_pipeline.g_gate\[3\].u_gate.u_icg at 237.2 to 246.7 ps, launch slack 178.0 ps, 1 delay buffers
    eco: leaf clk_balance_net5671 at 293.2 to 295.1 ps, capture slack 178.3 ps, 1 of 5 chain stages out

Five gates got a delay buffer and 31 chain stages came out. The first try
ended at +3.5 ps hold at FF, on the delayed halo entries' inputs from the
``halo_record`` port. The new clock nets have no parasitics until they are
routed, so the hold repair read those capture clocks early. The registers and
gates of the delayed groups now carry 5 ps more hold uncertainty while the
ECO repairs hold. The second try gave:

.. list-table::
   :header-rows: 1

   * - Figure, ECO database with its extraction
     - Release 1.1 build
     - First try
     - Second try
   * - ``clk`` skew at SS (ps)
     - 57.9 (237.2 to 295.1)
     -
     - 43.7 (249.8 to 293.5)
   * - ``clk`` insertion delay at SS (ps)
     - 271.6
     -
     - 271.7
   * - setup WNS at SS (ps)
     - +35.9
     - +27.2
     - +27.7
   * - hold WNS at FF (ps)
     - +6.0
     - +3.5
     - +5.9
   * - cells added by the ECO
     - 52
     - 87
     - 142

The first column is the release 1.1 build's own ECO and its final database.
The skew and insertion delay of the tries are ``scripts/check_targets.tcl`` on
the ECO's database and SPEF. The first try's skew was not measured.

First build of the new flow
--------------------------

``make signoff`` ran from an empty build folder on a fresh clone of 239ecb8,
at 8 threads, in the same minimal environment as the release builds. Before
its ECO stage began, the clone moved to 9698621, which changes only the ECO
script (5 ps more hold uncertainty into the delayed groups); every stage ran
once. The sign-off run failed only on the committed timing models, which were
release 1.1's::

    SIGNOFF FAIL plaice_ie (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

and every own script passed. The ECO delayed three gated groups (the home
entries and the home request gate), took the tree stage's delay buffer out of
two configuration gates and 22 chain stages out of free-running leaves::

    eco: clk window 253.4 to 298.4 ps, gated mean 274.3 ps, chain stage 18.0 ps, delay buffer 29.1 ps
    eco: 97 cells added (96 BUFx2_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L), 2 resized

Skew and power met their targets, but two others were missed:

- Insertion delay was 275.0 ps against 272.0 ps. The smaller buffers below the
  gates made the latest groups (lane 1's slots, stream and pipeline gates at
  ICGx8DC) about 6 ps later, and the window, which ends at the latest gated
  register, followed them.
- Hold at FF was +2.9 ps against +5 ps, into the delayed home entries from the
  ``home_record`` port. The repair read their clocks 6.4 ps early at SS, more
  than the 5 ps that covered the halo entries in the trial.

Two changes followed. The tree stage gives the buffers below the groups after
the 90th percentile back their BUFx12f, and delays gated groups only to the
median of the groups (commit 2481c76), which leaves the routed ECO to bring the
early groups in with its smaller steps. On the release 1.1 placement, global
route, with the shifts of the ECO's plan added to the arrivals in a separate
session, gave these means and
spreads of the register arrivals (global-routing estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Before the plan (ps)
     - After the plan (ps)
     - Power estimate (mW)
   * - release 1.1
     - 314.5, 279.3 to 334.3
     - 315.1, 290.5 to 332.6
     - 21.38
   * - buffers sized (239ecb8)
     - 318.9, 293.2 to 343.2
     - 319.3, 298.4 to 343.2
     - 20.89
   * - and groups delayed to the median
     - 312.3, 278.6 to 343.4
     - 317.2, 298.2 to 343.4
     - 20.76
   * - and the latest groups keep BUFx12f (2481c76)
     - 311.1, 279.4 to 340.0
     - 314.9, 295.5 to 340.0
     - 20.94

The ECO now holds each delayed group, during its hold repair, to the arrival
that the plan expects plus 5 ps (commit 1a9c71c). On a copy of the first
build's routed database it read 6.4 ps between the expected and the repaired
arrival of the home entries, and ended at +5.3 ps hold at FF (worst on a lane
pipeline register, no longer on the home entries) and +29.9 ps setup at SS,
with 357 cells added.

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - Release 1.1 (first build)
     - First build of the new flow
   * - ``clk`` skew at SS (ps)
     - 57.9
     - 46.7 (252.4 to 299.1)
   * - ``clk`` insertion delay at SS (ps)
     - 271.6
     - 275.0
   * - standard-cell power (mW)
     - 21.39
     - 20.82 (tree 2.64, gates 0.17)
   * - setup WNS at SS (ps)
     - +34.7
     - +29.1
   * - hold WNS at SS, TT, FF (ps)
     - +14.4, +11.2, +6.0
     - +10.9, +7.2, +2.9
   * - clock pin slew at TT (ps)
     - 43.5
     - 39.3
   * - hold buffers
     - 1,587
     - 1,696
   * - placed cells
     - 67,003
     - 67,105

Build
-----

``make signoff`` ran from an empty build folder on a fresh clone of 2481c76,
at 8 threads, in the same minimal environment. Before its ECO stage began, the
clone moved to 1a9c71c, which changes only the ECO script; every stage ran
once (2 hours 8 minutes to the views, detailed routing 76.0 minutes, the ECO
20.6). The tree stage's database was not byte-equal to the 4-thread trial of
the same flow, though its global-route figures were equal. The sign-off run
failed only on the committed timing models, and every own script passed::

    SIGNOFF FAIL plaice_ie (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The ECO delayed nine gated groups by one BUFx2 each and took 36 chain stages
out of free-running leaves::

    eco: clk window 244.9 to 289.9 ps, gated mean 266.7 ps, chain stage 18.0 ps, delay buffer 28.4 ps
    eco: 233 cells added (232 BUFx2_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L), 2 resized
    eco: hold WNS at fast      4.5 ps

The views of this build were committed at ea9d36f. A whole sign-off run with
``--record`` on the same database and commit ended::

    SIGNOFF PASS plaice_ie: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its figures were committed at 728b86d. At 728b86d, ``make signoff`` on the
same build folder ran no flow stage, since every stage's inputs were unchanged,
and ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

with every own script passed (scan shift, four-state reset check, stall report,
target checks, clock breakdown). ``signoff run --release`` was not run on this
build.

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - Release 1.1 (6b1463d)
     - First build (239ecb8)
     - This build (1a9c71c)
   * - ``clk`` skew at SS (ps)
     - 57.9
     - 46.7
     - 50.4 (243.2 to 293.6)
   * - ``clk`` insertion delay at SS (ps)
     - 271.6
     - 275.0
     - 268.3
   * - standard-cell power (mW)
     - 21.39
     - 20.82
     - 20.91
   * - setup WNS at SS (ps)
     - +34.7
     - +29.1
     - +26.9
   * - hold WNS at SS, TT, FF (ps)
     - +14.4, +11.2, +6.0
     - +10.9, +7.2, +2.9
     - +9.7, +6.2, +3.1
   * - clock pin slew at TT (ps)
     - 43.5
     - 39.3
     - 49.4
   * - port register skew at SS (ps)
     - 34.2
     - 16.8
     - 23.7
   * - hold buffers (``make clock-breakdown`` at FF)
     - 1,587
     - 1,696
     - 1,827
   * - placed cells
     - 67,003
     - 67,105
     - 67,182

Power and insertion delay met their targets here, and skew missed by 0.4 ps.
The ECO's log already reads the latest register at 293.6 ps in the plan, on
the free-running leaf ``clk_balance_net5658``, whose chain kept its stages
since the paths that it captures had 42.2 ps of setup slack, less than the
25 ps floor and an 18 ps step; the window still ended at the latest gated
register, 289.9 ps. The earliest register moved from the window's 244.9 ps to
243.2 ps once the changed clock nets were routed, on lane 1's pipeline gate
14, which the plan had left alone. (A first version of this record said that
the latest register moved from 289.9 to 293.6 ps after the plan; the log shows
otherwise.)

Hold at FF came out at +3.1 ps, under the +5 ps that the targets keep, on
``halo_record[9]`` into the delayed halo entry 1. The flow's own final report
read +4.5 ps on the same path. Comparing sign-off's hold slack at FF with the
flow's on the same database, endpoint by endpoint, for the 386 endpoints under
10 ps: the 37 captured from input ports read 1.39 ps lower in sign-off, the
others 0.05 ps or less apart. The run record "Clock balance rounds and port
hold" takes this up.

.. image:: images/2026-12-23-clock-balance-routed.png
   :width: 420
   :alt: Routed plaice_ie of the build of 1a9c71c, with the same floorplan as release 1.1

What was not done here: the balance was not measured again after its own
routing, and the window did not follow a late leaf that the plan could not
move. Release 1.1 stays at 6b1463d, which keeps every margin; this build
is signed off as the head of the repository.
