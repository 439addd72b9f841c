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

Patch
-----

``make eco-layout`` at 7d4a271's gate scripts (c6e3fda's, unchanged since),
on a copy of that base's final database, 8 threads. The no_cutoff script took
its 32 spares as in release 1.3.1, and the bridge_status script took 34 more:
the spare flop ``spare_g46_sdfh_2`` at (111.78, 163.08) for
``request_seen``, seven gates of the same group for the bridge terms, and 26
gates of groups 24, 25, 31, 32, 33, 38 and 39 for the ``STATUS`` mask beside
``response_data[8]`` to ``[15]``. The spare flop's clock pin moved to the
``cfg_clk`` net of ``access_open``, its clk chain was closed behind it, and it
joined chain 8::

    eco: spare_g46_sdfh_2 joins the cfg_clk chain of 83 flops between u_config_bridge.cfg_rdata\[22\]$_SDFF_PP0_ and u_config_bridge.cfg_rdata\[23\]$_SDFF_PP0_
    eco: 34 spare cells taken
    eco: 152 nets to route
    eco: 23 routing violations left on them
    eco: rerouting 22 nets of the violations left
    eco: 0 routing violations left
    flow: routed patch done in 24.1 min

The stage's check that no cell was added, removed, moved or resized passed.
Before routing, ``signoff run --only equiv`` on the patched tree-stage
database (the base's ``4_cts.odb`` with both scripts written on it) against
the resynthesized patched RTL passed (6 of 6 items, compared with ``scan_en``
at 0), and ``make scan-shift`` on it passed all nine chains.

Scan enable
-----------

``constraints/shift.sdc`` gives ``scan_en`` the 2000 ps budget against each
clock, from its mean arrival, with a minimum of 0. Its copy on one clock also
reaches the other clock's scan flops and clock gates, where the crossing bound
of common.sdc (941.176 ps) is shorter than the budget outside, so those paths
are bounded by the 5 ns shift period instead. A false path there failed the
sign-off check ``constrained``. With the old file, ``report_checks -from
[get_ports scan_en]`` found no path in shift mode and ``check_setup`` listed
16,168 unconstrained endpoints. On the rebuilt base, ``signoff run
signoff/plaice_ie.toml --only sdc,constrained,exceptions,timing`` with the
new file passed every group but ``slack``::

    fail hold/shift/SS: -0.01919 ns (at least 0), scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE; 10 of 31391 endpoints miss, by 0.0413 ns in all
    fail hold/shift/TT: -0.015112 ns (at least 0), scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE; 5 of 31391 endpoints miss, by 0.03743 ns in all
    fail hold/shift/FF: -0.011092 ns (at least 0), scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE; 5 of 31391 endpoints miss, by 0.02973 ns in all
    figures: setup_slack_ns=0.02152 hold_slack_ns=-0.01919

Every failing flop hangs directly on the input buffer of ``scan_en``
(``input193``), whose enable arrives about 45 ps after the mean arrival while
the capture clock is late. The flow freed ``scan_en`` for buffering but gave it
no input delay, so hold repair never saw these paths. Setup of ``scan_en``
passes (+21.5 ps on the bound into the other clock's registers, which is now
the block's worst setup figure; +276.6 ps against the clock's own budget).
Port skew in shift passes (25.1 ps against 250 ps).

``eco/scan_enable_hold/eco.tcl`` is the next step and is not in the build:
it moves the 44 scan enable pins on that buffer's net behind two chains of two
spare ``BUFx2``. In one openroad session a corner on the base, with
placement estimates, the worst ``scan_en`` hold read +9.4 ps at SS, +3.8 ps at
TT and -4.9 ps at FF (17 endpoints, on flops left on other branches whose
driver got lighter); corrected by the estimate's bias against the routed
parasitics at each endpoint it reads +27.6, +20.0 and +12.5 ps. It has not
been routed or checked for equivalence.

Metal changed by both patches against the base (``make eco-report``), in um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed nets, base
     - Changed nets, patched
     - Rerouted nets, base
     - Rerouted nets, patched
   * - M2
     - 223.3
     - 317.6
     - 119.2
     - 92.2
   * - M3
     - 420.4
     - 1061.1
     - 221.4
     - 224.4
   * - M4
     - 240.4
     - 1364.8
     - 90.2
     - 102.7
   * - M5
     - 32.7
     - 853.8
     - 0.2
     - 6.3
   * - M6
     - 40.5
     - 869.4
     - 0.0
     - 11.2
   * - M7
     - 0.0
     - 81.7
     - 0.0
     - 0.0

.. image:: images/2026-12-25-release-1.3.2-patch.png
   :width: 600
   :alt: Patched layout: the used spare cells in red in the middle of the core and near the north edge above the bridge, the patch's wires in yellow between them

The same report then stopped on its path table::

    eco-paths: SS: cannot run: no timed setup path -through spare_g31_nor2_6/Y

That spare is ``status_index_n_6``, the inverted copy of ``force_index[6]``.
The script makes an inverted copy of each index bit, but the decode of bit 6
took kinds that read only the upright copy, so the inverter drives nothing. It
costs one spare and no function, and the path table of release 1.3.2 is
missing until the script takes that copy only where a gate reads it.

Sign-off of the patch trial
---------------------------

``signoff run signoff/plaice_ie_eco.toml -j 14`` at f6a6958 on the patched
layout, with its views refreshed into ``eco/bridge_status/views`` first,
ended::

    SIGNOFF FAIL plaice_ie_eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels, faults

Equivalence, RTL comparison, gate simulation of both netlists with the twelve
runs, crossings, frozen, routing, DRC, LVS, power, IR drop, coverage and
mutants passed. ``record`` failed because the figures differ from those that
release 1.3.1 recorded (no ``--record`` run). Setup is +23.5 ps at SS. The
misses are in ``slack``::

    fail hold/func/FF: -0.002815 ns (at least 0), spare_g46_sdfh_2/QN to u_config_bridge.cfg_rdata[23]$_SDFF_PP0_/SI; 1 of 21095 endpoints miss, by 0.002815 ns in all
    fail hold/shift/SS: -0.016736 ns (at least 0), scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE; 5 of 31393 endpoints miss, by 0.02073 ns in all
    fail hold/shift/TT: -0.013381 ns (at least 0), ...; 5 of 31393 endpoints miss
    fail hold/shift/FF: -0.009783 ns (at least 0), ...; 6 of 31393 endpoints miss

``frozen`` accepted the move of the spare flop's clock pin to ``cfg_clk``, and
``crossings`` passed with the flop in chain 8. The new scan hop from that flop
to its neighbour in chain 8 is short and misses hold at FF by 2.8 ps; the
shift misses of ``scan_en`` are those of the base, slightly smaller.

Own scripts on the patched database: ``make xcheck`` passed (0 of 13 control
outputs unknown). ``make check-spares`` failed, because it requires every
spare flop, used or free, to hang on a free-running leaf of ``clk``::

    check-spares: 49 spare flops, 49 in scan chains
    check-spares: FAIL spare_g46_sdfh_2 is not clocked from a free-running leaf of clk

The check was written for spares that wait to be used, so it must judge a used
spare flop by the clock of the logic that it serves. Until then it stands as a
failure.

``make check-targets`` passed its items and reads the clocks as in release
1.3.1: ``clk`` at SS 10,111 registers, insertion delay 281.3 ps, skew 48.6 ps;
``cfg_clk`` at SS 90 registers, the moved spare flop among them, 102.6 ps,
17.9 ps. The insertion delay still misses the release 1.1 target of 272.0 ps.

``make scan-shift`` passed all nine chains, with both used spare flops in them::

    scan-shift: spare flop spare_g32_sdfh_2 in use (D on eco_no_cutoff_next), chain 6 position 956 of 1264
    scan-shift: spare flop spare_g46_sdfh_2 in use (D on eco_request_seen_next), chain 8 position 55 of 84

After the trial, ``eco/bridge_status/eco.tcl`` was changed and not routed
again: it puts the spare flop into chain 8 only between two flops on its own
clock net (``cfg_req_history[1]`` and ``[0]``, where the estimate gives the
new hop +19.6 ps of hold at FF, against -2.0 ps into ``cfg_rdata[23]``, which
lies behind the response clock gate), and reads the force port's valid and
index ahead of their output buffers. ``signoff run --only equiv`` on the base's
final database with that script written on it passed (6 of 6 items), and a
variant with the old ``access_open`` reset term failed it (12 of 10,189
registers' next states differ).

Not run or not checked
----------------------

- No ``make signoff`` of release 1.3.2 from an empty folder, and no
  ``--record`` or ``--release`` run.
- The changed ``eco/bridge_status/eco.tcl`` and ``eco/scan_enable_hold/eco.tcl``
  have not been routed.
- ``make stall-report``, ``make clock-breakdown`` and the path table of ``make
  eco-report`` did not run on the patched layout.
- ``make check-spares`` fails on the used spare flop on ``cfg_clk``.
