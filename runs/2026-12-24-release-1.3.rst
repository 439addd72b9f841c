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

Not run or not checked
----------------------

Detailed routing, the routed ECO and the final stage were not run twice, so
the final database's repeatability is not shown beyond global routing.
