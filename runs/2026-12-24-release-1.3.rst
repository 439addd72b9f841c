Spare cells and a repeatable base
=================================

Release 1.3 adds spare cells to the base layers of release 1.2 and makes the
placement and tree stages repeat exactly, so that a metal-only ECO has a base
that rebuilds to the same database. The function, the constraints and the
outline are those of release 1.2: nothing in ``rtl/``, ``model/``, ``tb/``,
``tests/`` or ``constraints/`` changed since 1aa6cc9.

Tree stage repeatability
------------------------

Two runs of the tree stage of release 1.2's flow (commit 2b93e1e, in the
checkout of that session) from one placement, at 8 threads, side by side,
wrote different databases (sha256 ``95297fb3c01c`` and ``7b6aa894d729``). A
dump of every cell and connection differed in one line::

    < I hold7113 BUFx2_ASAP7_75t_L 135000 101790 MX PLACED
    > I hold7113 BUFx2_ASAP7_75t_L 135000 101790 R180 PLACED

and the logs only in ``[INFO DPL-0020] Mirrored 20621 instances`` against
``20622``. Two more runs wrote a database after each step. They were equal up
to the last ``detailed_placement`` and differed after ``optimize_mirroring``.
On that saved database, ``optimize_mirroring`` alone in a fresh session gave
the same orientations in eight runs, at 1 and at 8 threads, but not the
orientations of either stage run: its ties follow the session's history, not
the thread count.

Placement and the tree stage now write the database, mirror in a session that
has only read it (``flow/mirror.tcl``), and copy the orientations back, keeping
each cell's box. On the saved database this gave equal results from either
run's input at 1 and 8 threads, equal to an in-session mirroring of the same
database.

.. list-table::
   :header-rows: 1

   * - Run of the tree stage
     - Commit
     - Placement
     - ``4_cts.odb`` sha256
   * - two runs side by side
     - 818a88e
     - ``ac63ab14f61b``
     - ``60e9dd895d76`` both
   * - the build's own tree stage
     - 818a88e
     - ``ac63ab14f61b``
     - ``60e9dd895d76``
   * - two runs side by side, one of them the release build's own
     - e216c2f
     - ``ac63ab14f61b``
     - ``d40a0e5b2541`` both

Whole builds repeat the same way. The discarded build of e216c2f (see Builds
below) and the release build wrote equal databases up to global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Builds of 818a88e, e216c2f and c026bc3
   * - placement, ``3_place.odb``
     - ``ac63ab14f61b`` in all three
   * - tree, ``4_cts.odb``
     - ``d40a0e5b2541`` in the builds of e216c2f and c026bc3
   * - global routing, ``5_1_grt.odb``
     - ``d11931ba8098`` in the builds of e216c2f and c026bc3

Spare cells
-----------

The first placement trial fixed the groups with the rows' spans taken across
every row segment at one height, so eight groups stood in the RAM halos, off
the power rails (``PSM-0039``, ``PSM-0069``). With the spans taken per row
segment, the groups sit beside the RAMs. In the next trial repair sized one
spare ``SDFHx1`` up into its neighbour::

    spare_g47_sdfh_2 (SDFHx2_ASAP7_75t_L) overlaps spare_g47_inv_3 (INVx2_ASAP7_75t_L)

so the spare flop is an ``SDFHx4``, the largest. The tree stage trial then
showed that the nearest leaf that clocks a working register can be 105 um
from a spare flop (design review DR-35). Counting the spare flops' own leaves
too, 12 of 49 moved, at most 25.5 um.

.. list-table:: Tree stage trials, at the end of the stage
   :header-rows: 1

   * - Trial
     - Placement
     - Latest ``clk`` arrival, SS (ps)
     - Clock pins over 54 ps, SS
   * - no spare cells (flow of 2b93e1e)
     - without spares
     - 353.0
     - 38, worst 55.4 ps
   * - spare flops where the tree builder put them
     - with spares, mirrored in the stage's session
     - 363.6
     - 0
   * - moved to the nearest leaf with a working register (818a88e)
     - with spares, ``ac63ab14f61b``
     - 446.6
     - 16, worst 112.7 ps

Builds
------

A first clean build of 818a88e was stopped in its tree stage, once DR-35
showed in the trial. The stop ended the stage's session but missed its
``make``, which went on in the same build folder beside the clean build of
e216c2f that followed, until both were found at detailed routing,
each with its own router session. Both were discarded. The release build is a
third ``make signoff`` from an empty folder, at c026bc3, whose stage inputs
equal e216c2f's. Its detailed routing took 41 minutes for the first pass alone
(17,796 violations after it), and the build was still in detailed routing
when this record was written, so release 1.3 has no sign-off run, no
recorded figures and no refreshed views yet.

Release 1.3 build
-----------------

``make signoff`` from an empty build folder at 28d66f3 (stage inputs equal to
c026bc3's), 8 threads, in one piece. It started at 07:03 and ended at 12:18. Detailed routing took 2 hours 14 minutes (17,796, 2,363 and 1,632
violations after the first three passes, 0 at the end), the routed ECO 77
minutes. The databases repeat the earlier builds up to global routing:
``3_place.odb`` ``ac63ab14f61b``, ``4_cts.odb`` ``d40a0e5b2541``,
``5_1_grt.odb`` ``d11931ba8098``. Its final database is ``3d98766515f7``
(sha256, first 12 digits). No second build reached detailed routing, so the
final database's repeatability is still not shown.

The sign-off run gave ``SIGNOFF FAIL``: 29 checks passed, and only
``rebuilt`` failed, because the committed views were release 1.2's. Commit
dc2024d adds this build's views. Every own script passed (scan-shift, xcheck,
stall-report, check-targets, check-spares, clock-breakdown).

.. list-table:: Release 1.3 build against the release 1.2 figures
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.3 build
     - Met
   * - Setup at SS (sign-off)
     - at least +20 ps
     - +26.8 ps
     - yes
   * - Hold at SS, TT, FF (sign-off)
     - at least +5 ps
     - +15.2, +8.9, +6.0 ps
     - yes
   * - Register skew, ``clk`` at SS (``check-targets``)
     - at most 50 ps
     - 48.5 ps
     - yes
   * - Insertion delay, ``clk`` at SS (``check-targets``)
     - at most 272.0 ps
     - 281.1 ps
     - **no**
   * - Clock pin slew at TT (sign-off)
     - at most 54 ps
     - 44.7 ps
     - yes
   * - Hold buffers (``clock-breakdown`` at FF)
     - at most 3,800
     - 1,904
     - yes
   * - Standard-cell power (``clock-breakdown``, total less RAMs)
     - at most 21.0 mW plus the spares' draw
     - 21.07 mW, of which spare flops 0.09 mW and spare gates 0.00 mW
     - yes on the roles measured (21.09 mW allowed); the tree buffers that
       the spare flops cost are not measured apart
   * - Outline
     - unchanged
     - 169.668 x 170.64 um
     - yes
   * - Spares (``check-spares``)
     - 0.5% of the cells, 20 um reach
     - 735 cells in 49 groups, 1.08%, farthest cell 16.2 um, 49 spare
       flops all in chains
     - yes

Other figures of the sign-off run: 67,953 placed cells, cell area 9,553 um2,
wire length 378,379 um, power 77.07 mW with the RAMs' estimate, IR drop 0.74%,
port skew 25.1 ps, 0 router and 0 DRC violations.

Clock breakdown
---------------

``make clock-breakdown`` on the final database of the build, the SS session
for the tree and the arrivals and the FF session for the hold buffers, with
the power by role from the sign-off run's table::

    1. Clock network cells of clk by role
      tree          858  BUFx12f_ASAP7_75t_L 489, BUFx4_ASAP7_75t_L 73, BUFx8_ASAP7_75t_L 296
      gate          105  ICGx1_ASAP7_75t_L 23, ICGx2_ASAP7_75t_L 58, ICGx3_ASAP7_75t_L 5, ICGx4_ASAP7_75t_L 1, ICGx6p67DC_ASAP7_75t_L 1, ICGx8DC_ASAP7_75t_L 17
      gate_delay     12  BUFx2_ASAP7_75t_L 10, BUFx4_ASAP7_75t_L 2
      balance       303  BUFx2_ASAP7_75t_L 235, BUFx4_ASAP7_75t_L 51, BUFx8_ASAP7_75t_L 17
      ram_driver     10  BUFx8_ASAP7_75t_L 10
      ram_delay       4  BUFx4_ASAP7_75t_L 4
      slew            1  BUFx12f_ASAP7_75t_L 1

    3. Register clock arrivals at SS (ps, midway between early and late)
      all registers   10112  min  256.1  median  282.1  max  304.6  mean  281.1  skew 48.5
      gated            9144  min  256.1  median  282.2  max  304.6  mean  281.3
      free-running      968  min  264.1  median  280.5  max  290.0  mean  279.7

    4. Clock gates of clk (105 with registers)
      arrival at CLK    105  min  179.7  median  198.5  max  211.2  mean  195.7
      CLK to GCLK       105  min   15.8  median   24.5  max   33.8  mean   24.5
      GCLK to regs      105  min   49.0  median   60.4  max   72.4  mean   60.7

    8. Hold buffers: 1904 in 1302 chains, by the endpoint with the least hold slack below each chain
      RAM input              668
      register data         1107
        from an input port                 600
        gate to other gate                 480
      scan input             129

    9. Power by role (mW)
      clock balance             0.94
      clock gate                0.19
      clock tree                2.90
      hold buffer               0.13
      other logic               9.65
      register                  6.95
      spare flop                0.09
      spare gate                0.00
      total less RAMs          21.07

Insertion delay
---------------

The insertion delay rose from 269.2 ps (release 1.2) to 281.1 ps. To find
where, the tree stage of release 1.2 (1aa6cc9) was built again up to global
routing at 4 threads, since no release 1.2 database was kept. Its placement
has the sha256 of the release 1.1 placement (``e3fd77f6ce20``). The two trees
were compared on their global-route databases with ``make clock-breakdown``'s
script at SS. The trial tree stages and the scripts that read the builder's
logs are not in the repository.

The spare flops take the ``clk`` root at placement, so the tree builder counts
them as sinks. Spread on the 26 um grid over the whole core, corners
included, they widen the region that the H-tree covers, and the builder adds a
level of two ``BUFx12f`` at the first branch (``clkbuf_1_0_0_clk`` and
``clkbuf_1_1_0_clk``), which every register of ``clk`` passes through. From
the builder's log of each tree stage:

.. list-table::
   :header-rows: 1

   * - ``clk`` in the tree builder
     - Release 1.2 (rebuilt)
     - Release 1.3 build
   * - sinks, and sinks after clustering
     - 1,024 and 57
     - 1,073 and 70
   * - sink region (um)
     - 89.3 x 78.8
     - 115.5 x 109.0
   * - buffers from the port to a gate's clock pin
     - 4
     - 5

.. list-table:: Mean arrival at SS on the global-route databases (ps)
   :header-rows: 1

   * - Point
     - Release 1.2 (rebuilt)
     - Release 1.3 build
   * - third tree level's outputs
     - 154.2
     - 174.3
   * - clock gates' clock pins, by register
     - 218.4
     - 232.0
   * - clock gate, clock to gated clock
     - 27.1
     - 26.1
   * - trees below the gates
     - 64.7
     - 65.2
   * - registers
     - 311.1
     - 323.8

The gates gain 13.6 ps of the 20.1 ps at the third level, because the tree
stage of release 1.2 put 15 delay buffers in front of early gates and that of
release 1.3 only two. The routed ECO then moves the mean by about +2.5 ps in
both builds. The spare flops' own arrivals (277.9 ps on average) and the
balance chains of the free-running leaves do not raise the mean.

With only the spare flops' clock pins taken off ``clk`` on the release 1.3
placement, the tree stage built four levels again (57 clusters, 79.7 x
78.8 um), and the mean register arrival at global routing was 300.3 ps, 10.8
ps below the rebuilt release 1.2. Hung afterwards on the nearest leaf, the
spare flops lay up to 94.7 um from their leaf driver (design review DR-35),
reached 371.1 ps, and needed five slew splits. That trial was not routed. A
tree stage that builds the H-tree without the spare flops and gives them
drivers of their own near their groups, as the RAMs have, and leaves them out
of the end of the balance window, is the next step. It changes the base, so
it was not taken into release 1.3.

Release 1.3 sign-off
--------------------

A second ``make signoff`` from an empty build folder ran at d5f8170, the
release commit, which holds the first build's views and the same stage inputs
as 28d66f3. It ran in one piece at 8 threads from 15:11 to 21:12, with
the release 1.3.1 ECO trial and other runs sharing the machine, so detailed
routing took 164 minutes in place of 134. Every stage database equals the
first build's: ``3_place.odb`` ``ac63ab14f61b``, ``4_cts.odb``
``d40a0e5b2541``, ``5_1_grt.odb`` ``d11931ba8098``, ``5_route.odb``
``b183bd1098d0`` and the final database ``3d98766515f7``. Its routed ECO took
the same two hold repair rounds (hold at FF -8.9 ps, then +5.0 ps). The
sign-off run of that ``make signoff`` ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

and every own script passed (scan-shift, xcheck, stall-report, check-targets,
check-spares, clock-breakdown). ``signoff run signoff/plaice_ie.toml --record`` at d5f8170 on the
first build's final database, which is the same file, wrote the figures to
``runs/signoff.csv`` and gave SIGNOFF PASS (29 passed), and ``--release`` on
it then passed too. The figures are those of the table above.

Not run or not checked
----------------------

- The insertion delay misses its bound (281.1 against 272.0 ps), after one
  attempt.
- The pins moved along their edges from release 1.2 (design review DR-38).
- Builds on another machine, or at another thread count, were not tried.
