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

The insertion delay rose from 269.2 ps (release 1.2) to 281.1 ps. Its cause
was not analysed in this session; the spare flops' leaf moves and the 735
fixed cells that the tree and the balance rounds route around are the first
suspects.

Not run or not checked
----------------------

- Detailed routing, the routed ECO and the final stage were not run twice, so
  the final database's repeatability is not shown beyond global routing.
- No sign-off run at dc2024d (with the views) has run, neither ``make
  signoff`` from an empty folder nor a run on this build's database, so release
  1.3 is not signed off.
- The insertion delay misses its bound (281.1 against 272.0 ps).
