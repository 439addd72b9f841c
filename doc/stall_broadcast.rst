plaice-ie stall and broadcast report
====================================

The stall reaches every gate enable of the front end, and the stream register
broadcasts each record to every match slot of its lane. Neither carries a
multicycle or false path, so both are timed as ordinary single-cycle paths.
Every region ORs its own copy of the stall cause registers, and each lane has
its own copy of the S0 stream register, so that no single net has to reach the
whole die.

This page gives, for each copy, how far its registers fan out and how much
slack they keep at every corner that sign-off times. Use it to judge whether a
change to the stall or the stream broadcast needs another copy.

How the figures are taken
-------------------------

The sinks of a copy are the flop, clock gate enable, macro and port pins that
its registers reach through logic. Scan inputs and scan enables are not sinks,
because the shift path is not the stall. The other figures are defined as
follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - Widest net
     - the most loads on one net between a register of the copy and a sink
   * - Buffer depth
     - the most buffers and inverters on a path from a register to a sink
   * - Logic depth
     - the most cells of any kind on such a path
   * - Setup, hold
     - the worst slack of the paths from the copy's registers to its sinks

The slack is taken at the slow (SS), typical (TT) and fast (FF) corners, each
in an OpenROAD session that has loaded that corner alone, because a session
with several corners mixes the clock latencies that the port budgets count
from. Each session reads the routed parasitics and the ``func`` constraints,
with the clocks propagated through the built tree. No copy reaches a RAM pin or
a port, so no figure here rests on the RAMs' typical-only timing model.

The tables are written by ``scripts/stall_report.tcl`` (``make stall-report``)
and copied here unchanged. They come from the final database of the release
1.2 build, built by ``make signoff`` from an empty build folder (commit
9d4cb84, its ECO stage at 72052d6; ``6_final.odb``, sha256 ``36cf5732651a``,
with its ``6_final.spef``), in the same ``make signoff``.

Fanout and depth
----------------

.. list-table::
   :header-rows: 1

   * - Copy
     - Registers
     - Sinks
     - Enables
     - Flops
     - Other
     - Widest net
     - Buffer depth
     - Logic depth
   * - sequencer stall
     - 4
     - 54
     - 2
     - 52
     - 0
     - 47
     - 4
     - 17
   * - lane 0 stream stall
     - 4
     - 2
     - 1
     - 1
     - 0
     - 3
     - 1
     - 5
   * - lane 0 slot stall
     - 4
     - 21
     - 7
     - 14
     - 0
     - 8
     - 2
     - 12
   * - lane 0 front stall
     - 4
     - 44
     - 15
     - 29
     - 0
     - 13
     - 3
     - 13
   * - lane 1 stream stall
     - 4
     - 2
     - 1
     - 1
     - 0
     - 3
     - 1
     - 5
   * - lane 1 slot stall
     - 4
     - 21
     - 7
     - 14
     - 0
     - 8
     - 2
     - 11
   * - lane 1 front stall
     - 4
     - 44
     - 15
     - 29
     - 0
     - 13
     - 5
     - 14
   * - lane 0 S0 record
     - 64
     - 519
     - 0
     - 519
     - 0
     - 22
     - 7
     - 26
   * - lane 1 S0 record
     - 64
     - 519
     - 0
     - 519
     - 0
     - 20
     - 7
     - 25


Slack by corner
---------------

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - sequencer stall
     - 154.5
     - 377.2
     - 501.8
     - 151.5
     - 101.8
     - 73.7
   * - lane 0 stream stall
     - 569.1
     - 671.4
     - 730.4
     - 121.7
     - 81.3
     - 58.4
   * - lane 0 slot stall
     - 323.1
     - 498.2
     - 596.1
     - 118.7
     - 85.8
     - 68.3
   * - lane 0 front stall
     - 178.4
     - 399.5
     - 524.2
     - 112.6
     - 77.5
     - 56.0
   * - lane 1 stream stall
     - 513.3
     - 637.8
     - 703.6
     - 118.7
     - 78.4
     - 55.4
   * - lane 1 slot stall
     - 335.0
     - 513.1
     - 611.1
     - 105.2
     - 70.0
     - 50.7
   * - lane 1 front stall
     - 143.8
     - 378.5
     - 510.9
     - 128.5
     - 89.9
     - 67.7
   * - lane 0 S0 record
     - 73.5
     - 325.9
     - 465.2
     - 41.5
     - 30.8
     - 22.9
   * - lane 1 S0 record
     - 87.8
     - 322.4
     - 451.0
     - 33.4
     - 20.6
     - 12.4


Reading the tables
------------------

The slow corner binds setup. The worst copies there are the two stream
broadcasts, with 73.5 ps (lane 0) and 87.8 ps (lane 1) of slack: each of their
64 bits reaches the lane's slots and its lane front through up to 7 buffers and
26 cells, on nets of at most 22 loads. The stall copies keep at least 143.8 ps
(lane 1's front copy). The sequencer's copy has the widest stall net, with 47
loads, and keeps 154.5 ps.

The fast corner binds hold. Every copy meets hold at every corner, the least
being 12.4 ps on lane 1's stream broadcast at FF. The scan paths that leave
these registers are not counted here; they meet hold in the same sign-off run.
