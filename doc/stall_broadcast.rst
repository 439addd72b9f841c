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
1.1 build, built by ``make signoff`` from an empty build folder at commit
bafb88b (``6_final.odb``, sha256 ``c01b59591127``, with its ``6_final.spef``),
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
     - 148.8
     - 372.5
     - 498.1
     - 150.5
     - 101.3
     - 73.4
   * - lane 0 stream stall
     - 549.6
     - 657.7
     - 720.2
     - 121.3
     - 81.0
     - 58.2
   * - lane 0 slot stall
     - 335.6
     - 509.1
     - 606.4
     - 118.0
     - 83.3
     - 64.7
   * - lane 0 front stall
     - 193.6
     - 412.1
     - 533.0
     - 109.4
     - 75.1
     - 54.1
   * - lane 1 stream stall
     - 514.9
     - 638.3
     - 704.9
     - 117.8
     - 77.7
     - 54.7
   * - lane 1 slot stall
     - 331.3
     - 509.3
     - 608.1
     - 115.8
     - 76.8
     - 55.1
   * - lane 1 front stall
     - 145.4
     - 379.1
     - 512.4
     - 112.5
     - 79.2
     - 61.2
   * - lane 0 S0 record
     - 107.1
     - 350.8
     - 481.4
     - 27.0
     - 17.0
     - 10.6
   * - lane 1 S0 record
     - 75.6
     - 314.8
     - 446.7
     - 40.7
     - 26.4
     - 12.9

Reading the tables
------------------

The slow corner binds setup. The worst copies there are the two stream
broadcasts, with 107.1 ps (lane 0) and 75.6 ps (lane 1) of slack: each of their
64 bits reaches the lane's slots and its lane front through up to 7 buffers and
26 cells, on nets of at most 22 loads. The stall copies keep at least 145.4 ps
(lane 1's front copy). The sequencer's copy has the widest stall net, with 47
loads, and keeps 148.8 ps.

The fast corner binds hold. Every copy meets hold at every corner, the least
being 10.6 ps on lane 0's stream broadcast at FF. The scan paths that leave
these registers are not counted here; they meet hold in the same sign-off run.
