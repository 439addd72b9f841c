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
1.0 build, built by ``make signoff`` from an empty build folder at commit
f0d3a73 (``6_final.odb``, sha256 ``1281398687c4``, with its ``6_final.spef``),
in the same ``make signoff``.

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
     - 5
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
     - 23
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
     - 146.7
     - 370.2
     - 495.0
     - 138.6
     - 89.4
     - 62.8
   * - lane 0 stream stall
     - 534.1
     - 646.0
     - 709.8
     - 120.0
     - 80.0
     - 57.5
   * - lane 0 slot stall
     - 313.6
     - 488.5
     - 586.5
     - 105.3
     - 76.6
     - 61.8
   * - lane 0 front stall
     - 176.4
     - 396.4
     - 519.3
     - 100.2
     - 69.9
     - 50.3
   * - lane 1 stream stall
     - 534.9
     - 643.8
     - 704.2
     - 119.3
     - 79.2
     - 56.6
   * - lane 1 slot stall
     - 378.6
     - 537.2
     - 627.5
     - 104.9
     - 70.1
     - 50.8
   * - lane 1 front stall
     - 140.1
     - 373.5
     - 505.7
     - 120.7
     - 85.6
     - 66.3
   * - lane 0 S0 record
     - 89.1
     - 335.3
     - 469.9
     - 32.0
     - 22.1
     - 11.2
   * - lane 1 S0 record
     - 89.4
     - 329.8
     - 459.6
     - 48.5
     - 32.2
     - 18.2

Reading the tables
------------------

The slow corner binds setup. The worst copies there are the two stream
broadcasts, with 89.1 ps (lane 0) and 89.4 ps (lane 1) of slack: each of their
64 bits reaches the lane's slots and its lane front through up to 7 buffers and
26 cells, on nets of at most 23 loads. The stall copies keep at least 140.1 ps
(lane 1's front copy). The sequencer's copy has the widest stall net, with 47
loads, and keeps 146.7 ps.

The fast corner binds hold. Every copy meets hold at every corner, the least
being 11.2 ps on lane 0's stream broadcast at FF. The scan paths that leave
these registers are not counted here; they meet hold in the same sign-off run.
