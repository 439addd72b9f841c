Release 1.3.2: bridge resets, swept status and scan enable timing
=================================================================

Release 1.3.2 mends three faults of release 1.3.1 at the interface and times
``scan_en`` in shift mode. The frozen sources stay as release 1.3 has them.
Both changes, release 1.3.1's ``eco/no_cutoff`` and ``eco/bridge_status``, are
patches that ``make eco-source`` applies to a copy in that order, and their
gates are written onto the spare cells of the release 1.3 final database by
``eco/no_cutoff/eco.tcl``, ``eco/bridge_status/eco.tcl`` and then
``eco/scan_enable_hold/eco.tcl``, which adds delay to the scan enable and has
no RTL patch.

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

``make eco-layout`` at 42b907f, on a copy of that base's final database, 8
threads, from 11:06 to 11:32, beside the base build of a
``make signoff`` from an empty folder. The no_cutoff script took its 32 spares as in
release 1.3.1. The bridge_status script took 33: the spare flop
``spare_g46_sdfh_2`` at (111.78, 163.08) for ``request_seen``, seven gates of
the same group for the bridge terms, and 25 gates of groups 25, 31, 32, 33,
34, 39 and 40 for the ``STATUS`` mask, which reads the force port's valid and
index ahead of their output buffers. The spare flop's clock pin moved to the
``cfg_clk`` net of ``access_open``, its clk chain was closed behind it, and it
joined chain 8 between two flops on that same clock net. The scan enable
script took four ``BUFx2``::

    eco: spare_g46_sdfh_2 joins the cfg_clk chain of 83 flops between u_config_bridge.cfg_req_history\[1\]$_DFF_P_ and u_config_bridge.cfg_req_history\[0\]$_DFF_P_
    eco: 33 spare cells taken
    eco: 44 SE pins on net193 behind input193
    eco: 4 spare cells taken
    eco: 158 nets to route
    eco: 19 routing violations left on them
    eco: rerouting 18 nets of the violations left
    eco: 0 routing violations left
    flow: routed patch done in 20.6 min

The stage's check that no cell was added, removed, moved or resized passed.
The patched final database is ``22e8ab0703f5``.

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

Every failing flop hangs directly on the input buffer of ``scan_en``
(``input193``), whose enable arrives about 45 ps after the mean arrival while
the capture clock is late. The flow freed ``scan_en`` for buffering but gave it
no input delay, so hold repair never saw these paths.
``eco/scan_enable_hold/eco.tcl`` moves the 44 scan enable pins on that
buffer's net, sorted by x, behind two chains of two spare ``BUFx2`` near
their groups (``spare_g04`` and ``spare_g05``, ``spare_g12`` and
``spare_g06``). Hold of ``scan_en`` in the sign-off run of the patch, from its
shift reports (worst endpoint of 10,298 at each corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold, base
     - Hold, release 1.3.2
     - Setup, release 1.3.2
   * - SS
     - -19.2 ps
     - +30.1 ps (``f2_neighbor[51]``)
     - +93.2 ps (``config_wdata[4]``, the bound into ``cfg_clk``)
   * - TT
     - -15.1 ps
     - +21.0 ps (``f2_neighbor[53]``)
     - +888.2 ps
   * - FF
     - -11.1 ps
     - +13.3 ps (``f2_neighbor[53]``)
     - +1255.4 ps

A placement-estimate trial of the script had predicted +27.6, +20.0 and
+12.5 ps after correcting for the estimate's bias at each endpoint.

Metal
-----

``make eco-report`` at c64f205 on the patched layout counts 71 spare cells in
15 groups with a changed connection: the 69 that the three scripts took and
two free spare flops whose scan enable moved behind the delay buffers. Wire of
the nets whose connections changed and of the other rerouted nets, in um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed nets, base
     - Changed nets, patched
     - Rerouted nets, base
     - Rerouted nets, patched
   * - M2
     - 269.2
     - 461.1
     - 112.2
     - 85.1
   * - M3
     - 436.4
     - 1147.8
     - 170.6
     - 173.6
   * - M4
     - 373.3
     - 1627.6
     - 53.9
     - 80.4
   * - M5
     - 34.4
     - 871.1
     - 0.1
     - 1.1
   * - M6
     - 67.0
     - 804.8
     - 0.0
     - 1.0
   * - M7
     - 0.0
     - 57.5
     - 0.0
     - 0.0

.. image:: images/2026-12-25-release-1.3.2-patch.png
   :width: 600
   :alt: Patched layout: the used spare cells in red in the middle of the core, near the north edge above the bridge and at the south edge beside the scan enable port, the patch's wires in yellow between them

Slack of the paths through the patch's cells, one corner and mode in each
session on the patched SPEF::

    eco-paths: SS func: 65 spare cells, worst setup 56.0 ps (u_config_registers.command_address[1]$_DFF_P_/QN to spare_g32_sdfh_2/D), worst hold 34.5 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)
    eco-paths: SS shift: 4 spare cells, worst setup 2619.4 ps (scan_en to g_lane[1].u_lane.u_pipeline.f3_scale_carry[15]$_DFF_P_/SE), worst hold 68.9 ps (scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE)
    eco-paths: TT func: 65 spare cells, worst setup 214.1 ps (force_ready to u_config_registers.step_active$_SDFFE_PN0P_/D), worst hold 20.0 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)
    eco-paths: TT shift: 4 spare cells, worst setup 2716.9 ps (scan_en to g_lane[1].u_lane.u_pipeline.f3_scale_carry[15]$_DFF_P_/SE), worst hold 60.5 ps (scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE)
    eco-paths: FF func: 65 spare cells, worst setup 280.8 ps (force_ready to u_config_registers.step_active$_SDFFE_PN0P_/D), worst hold 12.7 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)
    eco-paths: FF shift: 4 spare cells, worst setup 2770.0 ps (scan_en to g_lane[1].u_lane.u_pipeline.f3_scale_carry[15]$_DFF_P_/SE), worst hold 42.6 ps (scan_en to g_lane[1].u_lane.u_pipeline.f2_neighbor[49]$_DFF_P_/SE)

Sign-off
--------

``signoff run signoff/plaice_ie_eco.toml -j 6`` at 4ab49c0, with the views
refreshed into ``eco/bridge_status/views`` first, failed only ``slack`` on the
two pending rows of the trial (``hold/func/FF`` and ``hold/shift/*``), because
nothing failed under them any more, and ``record``. With those rows gone and
the base's own row kept, ``signoff run signoff/plaice_ie_eco.toml -j 8
--record`` at a0e6c2a ended::

    SIGNOFF PASS plaice_ie_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... setup_slack_ns=0.026275 hold_slack_ns=0.00539 timed_endpoints=52880 exceptions=10 excepted_endpoints=31166 max_delays_ns=9.9412

``signoff run signoff/plaice_ie_eco.toml -j 8 --release`` at c64f205 on the
same layout, its own ``--out``, then ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS plaice_ie_eco: 31 passed; not applicable: antenna, levels, faults

Figures of the two releases on their patched layouts (sign-off runs with
``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (ECO trial)
     - Release 1.3.2
   * - Setup at SS, both modes
     - +26.9 ps
     - +26.3 ps
   * - Hold at SS, TT and FF
     - +15.3, +9.0 and +5.9 ps
     - +15.2, +8.9 and +5.4 ps
   * - ``scan_en`` in shift, setup and hold
     - not timed
     - +93.2 ps; +30.1, +21.0 and +13.3 ps
   * - Bench runs, gate simulation
     - 10, 20 of 20
     - 12, 24 of 24
   * - Nets rerouted (``frozen``)
     - 98
     - 166
   * - Timed endpoints, exceptions
     - 42,580, 9
     - 52,880, 10
   * - Power at the workload
     - 77.07 mW
     - 77.07 mW

The worst hold at FF is the scan hop from the free spare flop
``spare_g39_sdfh_2`` into ``g_lane[0].u_lane.u_pipeline.g_delta[13].held[5]``
(+5.4 ps). The new hop from ``spare_g46_sdfh_2`` into ``cfg_req_history[0]``
has +13.4 ps at FF. ``record`` now holds the figures above in
``runs/signoff.csv``; timed endpoints and the sum of maximum delays rose
because ``scan_en`` is timed in shift.

Build from an empty folder
--------------------------

``make signoff`` from an empty build folder, 8 threads, was started at 10:56
at 915b54c. During the base's detailed routing its checkout was moved to
818c614, ahead of its ``make eco-layout``. Between the two commits only ECO,
sign-off and own-script files changed, none of which the base stages read.
Every stage database equals release 1.3's (``3_place.odb``
``ac63ab14f61b``, ``4_cts.odb`` ``d40a0e5b2541``, ``5_route.odb``
``b183bd1098d0``, final ``3d98766515f7``, at 15:24, with 165.0 minutes of
detailed routing and 74.5 of routed ECO), and its patched final database
equals the one above (``22e8ab0703f5``, patch routed in 23.2 minutes). Its
sign-off run of ``signoff/plaice_ie_eco.toml`` ended::

    SIGNOFF PASS plaice_ie_eco: 31 passed; not applicable: antenna, levels, faults

Own scripts
-----------

On the patched database, each run alone at 2 threads: ``make scan-shift``
passed all nine chains, with both used spare flops in them::

    scan-shift: chain 7 pass 1259 flops, inverting, pattern arrived after 1259 shifts
    scan-shift: chain 8 pass 84 flops, upright, pattern arrived after 84 shifts
    scan-shift: spare flop spare_g32_sdfh_2 in use (D on eco_no_cutoff_next), chain 6 position 956 of 1264
    scan-shift: spare flop spare_g46_sdfh_2 in use (D on eco_request_seen_next), chain 8 position 83 of 84

``make xcheck`` passed (0 of 13 control outputs unknown). ``make
check-targets`` passed and reads ``clk`` at SS with 10,111 registers, 281.3
ps of insertion delay and 48.6 ps of skew, and ``cfg_clk`` with 90 registers,
102.6 ps and 17.9 ps. The insertion delay still misses the release 1.1 target
of 272.0 ps. ``make stall-report`` passed. ``make clock-breakdown`` passed,
with the power table of the first sign-off run: 1,904 hold buffers, 21.07 mW
of standard-cell power, of which spare flops 0.09 mW. ``make check-spares``
now judges a spare flop in use by the clock that it serves, and passed::

    check-spares: 49 groups, 735 spare cells, 521 gates free, in 67953 logic cells
    check-spares: spare_g32_sdfh_2 in use, on leaf clk_balance_net5663 of clk
    check-spares: spare_g46_sdfh_2 in use, on leaf cfg_clk_balance_net5720 of cfg_clk
    check-spares: 49 spare flops, 2 in use, 49 in scan chains
    check-spares: every check passed

The changed check was seen to fail on a copy of the gate trial's database with
``spare_g46_sdfh_2`` moved behind the ``command_clk`` clock gate::

    check-spares: FAIL spare_g46_sdfh_2 is in use and not clocked from a free-running leaf of clk or cfg_clk

The trial before it
-------------------

A first routing of the patch at c6e3fda, without the scan enable delay, gave
SIGNOFF FAIL (29 passed). ``hold/shift`` missed by 16.7, 13.4 and 9.8 ps at
SS, TT and FF at the scan enable, as on the base, and ``hold/func/FF`` missed
by 2.8 ps on the new scan hop from ``spare_g46_sdfh_2`` into
``cfg_rdata[23]``, which lies behind the response clock gate, so its clock
arrives about 18 ps later at FF. The gate script now joins chain 8 only
between two flops on the flop's own clock net. In that trial the bit 6 index
decode read only one sense, so one spare inverter drove nothing and the path
table of ``make eco-report`` stopped on it. The report's loop had no
pipefail, so ``make eco-report`` passed all the same; it now stops, and was
seen to stop on the trial layout. ``make check-spares`` failed on the used
flop on ``cfg_clk``, because it required every spare flop to hang on a leaf of
``clk``.

Not run or not checked
----------------------

- The own scripts and ``make eco-report`` within that ``make signoff`` did not
  finish before the session ended. They ran once each, alone, on a database
  equal to the one it made.
- ``make signoff`` of release 1.3.2 from an empty folder at one commit from
  start to end has not run.
