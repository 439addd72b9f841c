Release 1.3.2: bridge resets, swept status and scan enable timing
=================================================================

Release 1.3.2 mends three faults of release 1.3.1 at the interface and times
``scan_en`` in shift mode. The frozen sources stay as release 1.3 has them.
Both changes, release 1.3.1's ``eco/no_cutoff`` and ``eco/bridge_status``, are
patches that ``make eco-source`` applies to a copy in that order, and their
gates are written onto the spare cells of the release 1.3 final database by
``eco/no_cutoff/eco.tcl`` and then ``eco/bridge_status/eco.tcl``.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1

   * - Rule (interface, section)
     - Seen in release 1.3.1
     - Cause and change
   * - A request raised after a short ``cfg_rst_n`` pulse is a new access
       (Resets)
     - a read raised after a pulse that fell between two ``cfg_clk`` edges,
       just after an acknowledged access, was answered as aborted
     - ``config_bridge`` loaded ``access_open`` from ``cfg_req`` at the edge
       before the pulse and at the release, so two requests looked like one
       held through the reset. The reset now also needs ``cfg_req`` at the
       edge between (``cfg_req_history[0]``).
   * - ``rst_n`` aborts an access in progress, which is never performed after
       the reset (Resets)
     - a start or ``CUTOFF`` write that the bridge held back for the previous
       acknowledge was performed after ``rst_n``
     - ``access_open`` was set only when the request was forwarded. A new
       ``cfg_clk`` flag, ``request_seen``, is set at the first edge that sees
       ``cfg_req`` with both resets released, and opens the access when
       ``rst_n`` falls.
   * - A home cell with atoms is swept when its last force word is accepted
       (Step start)
     - ``STATUS`` read 0x00FF01 while the last word was held by
       ``force_ready``
     - ``STATUS`` showed the sequencer's own ``swept``, set when the drain takes
       the word. It now shows ``status_swept``, which clears the bit of the
       cell whose word is held at the force port.
   * - Scan ports and every port in shift have 40% of the period
       (specification's limits)
     - ``scan_en`` was held by case analysis in both modes, so no run timed it
     - ``constraints/shift.sdc`` times it against both clocks at 2.0 ns

Tests
-----

``eco/bridge_status/bench.patch`` adds two runs, which keeps the bench at the
twelve runs that sign-off allows. ``reset_bridge`` sweeps, from a seeded
generator, 96 ``cfg_rst_n`` pulses between two edges just after an
acknowledged access, 32 requests held through a pulse, 16 cases of the
fault's ``rst_n`` input (a start, and a ``CUTOFF`` write that must leave
``CUTOFF`` at 0), and ``rst_n`` around a request raised just after an access
at ``clk`` periods of 0.941, 3.7, 4.0, 4.6 and 6.0 ns, in both senses (cut
after the first edge that sees the request, and performed when raised before
it). ``status_swept`` runs eight steps of the generated case ``swept.txt``,
one for each home cell h with 3 atoms and the other cells empty, holds the
word {h, 2} with ``force_ready`` low and reads ``STATUS``.

On the sources without ``eco/bridge_status/rtl.patch`` both runs fail::

    cfg_rst_n pulse after an acknowledged access: 73 of 96 trials broke the rule ...
    rst_n while a request waits after a cfg_rst_n pulse: 16 of 16 trials broke the rule ...
    rst_n around a request raised just after an access, clk period 6.000000 ns: 10 of 18 trials broke the rule ...
    reset_bridge: BENCH FAIL: 6 checks failed
    status_swept: BENCH FAIL: 8 checks failed

With both patches every run passes (``make eco-bench``: all 12 runs passed,
``make eco-model`` passed). ``make eco-function`` at 5d455db (lock, design,
bench, coverage, mutants of ``signoff/plaice_ie_eco.toml``) passed every
group: lines 99.17%, branches 99.19%, 30 of 30 and 20 of 20 mutants caught.
At the nominal ``clk`` period the sweep of ``rst_n`` alone does not catch the
second fault, which the fault's own input catches at every trial.

Base
----

``make final views`` from an empty build folder at 25f167b, 8 threads, from
04:50 to 09:35, with other runs on the machine (detailed routing 171.6
minutes). Every stage database equals release 1.3's: ``3_place.odb``
``ac63ab14f61b``, ``4_cts.odb`` ``d40a0e5b2541``, ``5_route.odb``
``b183bd1098d0`` and the final database ``3d98766515f7``.
