Start without a cutoff: patch on spare cells
============================================

Release 1.3.1 carries the refusal of a start while ``CUTOFF`` reads 0 (run
record "Start without a cutoff: function") onto the spare cells of the release
1.3 final database, in metal alone. This record covers the choice of spares,
the first routed patch and its sign-off run. The patch ran on a copy of the
release 1.3 build's folder (``make signoff`` from an empty folder at 28d66f3,
final database ``3d98766515f7``), so it is a trial of the ECO stage and not
a clean build of release 1.3.1. ``make eco-layout`` ran at 2a0e398, and the
sign-off runs, the own scripts and ``make eco-report`` at d5f8170 with the
Makefile, ``scripts/own.mk`` and ECO views of bd6594f. The commits between
them change no input of the patch.

Spare choice
------------

The first ``eco/no_cutoff/eco.tcl`` took every gate from the free spares of
its kind nearest the drivers of its inputs. On the release 1.3 global-route
database (``d11931ba8098``), with placement parasitics, the worst path through
the patch came out at SS as::

    eco-paths: SS: 32 spare cells, worst setup 10.7 ps (force_ready to u_config_registers.step_active$_SDFFE_PN0P_/D)

``force_ready`` is an input port that arrives late, and its paths into
``step_active`` and ``done`` gained an ``AND4x1`` placed for the ``CUTOFF``
flops, far from the register. The six gates that join an existing register
path now take first the free spare nearest the midpoint of their register and
the register's old data driver (``reserve``). On the same database the worst
path then read +76.5 ps, from ``command_address[1]`` into the spare flop
(design review DR-37).

Routed patch
------------

``make eco-layout`` on the copy, at 8 threads, took the same 32 spares, left
92 nets to route, and routed them in two rounds (40 violations after the first
pass, 16 left on 15 nets, 0 after the second round). The stage took 20.7
minutes, and the final stage, GDS and views about 13 minutes more. The
stage's check that no cell was added, removed, moved or resized passed.

``make eco-report`` then compared the base's final DEF with the patched one.
The spares used, with the distance from each to the nearest and the farthest
cell that it now connects with (``spares.tsv``, grouped):

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Nearest (um)
     - Farthest (um)
   * - ``spare_g19``
     - ``AND4x1``
     - 25.9
     - 52.5
   * - ``spare_g25``
     - two ``AND4x1``, ``AO21x1``
     - 14.0 to 22.8
     - 51.6 to 77.4
   * - ``spare_g26``
     - two ``AND4x1``, ``INVx2``
     - 19.7 to 31.6
     - 25.9 to 53.2
   * - ``spare_g31``
     - two ``AND4x1``, ``INVx2``
     - 0.9 to 34.2
     - 54.2 to 78.2
   * - ``spare_g32``
     - two ``AND4x1``, ``AO21x1``, ``OR4x1``, two ``INVx2``, ``SDFHx4``
     - 0.4 to 48.4
     - 4.0 to 53.1
   * - ``spare_g33``
     - two ``AND4x1``, ``AO21x1``, two ``INVx2``
     - 0.4 to 25.4
     - 25.2 to 52.5
   * - ``spare_g34``
     - two ``AND4x1``, ``INVx2``
     - 0.9 to 49.6
     - 75.2 to 77.4
   * - ``spare_g38``
     - ``OR4x1``
     - 26.7
     - 48.4
   * - ``spare_g39``
     - two ``AND4x1``, two ``INVx2``
     - 1.2 to 24.4
     - 28.5 to 75.2
   * - ``spare_g40``
     - two ``AND4x1``
     - 0.4
     - 44.6 to 78.2

In all 17 ``AND4x1``, 9 ``INVx2``, 3 ``AO21x1``, 2 ``OR4x1`` and the
``SDFHx4`` of ``spare_g32``, which holds ``errors[5]``. The spare flop keeps
its clock leaf and its place in scan chain 6 (position 956 of 1,264).

The patch changed the connections of 92 nets, 31 of them new and the ten
groups' ties among the rest, and the router moved the wires of 6 more nets
whose connections stayed. No net was removed. Wire by layer
(``layers.tsv``), on both sets of nets, before and after:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed nets, before (um)
     - Changed nets, after (um)
     - Rerouted nets, before (um)
     - Rerouted nets, after (um)
   * - M2
     - 191.4
     - 258.2
     - 75.4
     - 52.0
   * - M3
     - 278.2
     - 874.3
     - 105.9
     - 106.4
   * - M4
     - 203.5
     - 1,010.0
     - 32.5
     - 49.9
   * - M5
     - 32.7
     - 437.6
     - 0.0
     - 0.8
   * - M6
     - 0.5
     - 432.5
     - 0.0
     - 6.1
   * - M7
     - 0.0
     - 51.0
     - 0.0
     - 0.0

.. image:: images/2026-12-24-no-cutoff-eco.png
   :width: 520
   :alt: Release 1.3.1 patch over the block: the used spare cells in red and their new wires in yellow around the configuration registers east of the centre, the free spares in green

New paths
---------

``make eco-report`` times the paths through every used spare on the patched
layout's SPEF, one corner a session (``paths_SS.tsv``, ``paths_TT.tsv``,
``paths_FF.tsv``)::

    eco-paths: SS: 32 spare cells, worst setup 55.3 ps (u_config_registers.command_address[1]$_DFF_P_/QN to spare_g32_sdfh_2/D), worst hold 32.8 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)
    eco-paths: TT: 32 spare cells, worst setup 213.2 ps (force_ready to u_config_registers.step_active$_SDFFE_PN0P_/D), worst hold 18.9 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)
    eco-paths: FF: 32 spare cells, worst setup 280.6 ps (force_ready to u_config_registers.step_active$_SDFFE_PN0P_/D), worst hold 11.9 ps (spare_g32_sdfh_2/QN to u_import.halo_filled[14]$_SDFFE_PP0P_/SI)

The path from ``force_ready`` into ``step_active`` reads +93.6 ps at SS. The
worst hold is the spare flop's scan output into the next flop of its chain.

Sign-off
--------

``signoff run signoff/plaice_ie_eco.toml -j 4`` on the patched layout, with
the views of ``make eco-views-refresh`` in place, passed every check but
``record``, since ``runs/signoff.csv`` had no row for the ECO configuration
yet::

    PASS  frozen       3 of 3 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 1318 s
    PASS  gatesim      20 of 20 items passed, 3000 s
    PASS  rtl          7 of 7 items passed, 3380 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL plaice_ie_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``frozen`` found no change in ``base_layers``, ``pins`` or ``outline`` (0
cells added, removed, resized or moved; 98 nets rerouted). ``equiv`` proved
all 10,181 registers' next states and 140 outputs equal to ``make
eco-synth``'s netlist with ``scan_en`` at 0, the spare flop matched to
``errors[5]``. ``rtl`` proved 10,239 of 10,241 registers against the patched
RTL, the two adder carry points of the frozen design resting on random
cycles as before. ``gatesim`` ran every bench run on the resynthesized and on
the final netlist from four start states, ``no_cutoff`` included.

The same run with ``--record``, on the same layout and at the same commit,
wrote the ECO configuration's figures to ``runs/signoff.csv`` and ended::

    SIGNOFF PASS plaice_ie_eco: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/plaice_ie_eco.toml --release`` on the same layout,
with the recorded figures in place, ended::

    SIGNOFF PASS plaice_ie_eco: 31 passed; not applicable: antenna, levels, faults

The own scripts, run one by one on the patched database with the patched
sources for ``xcheck``, all passed. Scan shift moved a pattern through all
nine chains and named the used spare flop::

    scan-shift: chain 6 pass 1264 flops, upright, pattern arrived after 1264 shifts
    SCAN SHIFT PASS

The chain line comes from the run; the spare flop's place in chain 6 was
read from the same netlist with the later ``scan_shift.py``, which prints
it::

    scan-shift: spare flop spare_g32_sdfh_2 in use (D on eco_no_cutoff_next), chain 6 position 956 of 1264

``check-spares`` passed with 557 gates still free (one of the 49 spare flops
is in use), and ``check-targets`` read a register skew of 48.6 ps and an insertion delay of
281.2 ps at SS.

Figures
-------

.. list-table:: Release 1.3.1 (ECO trial) against the release 1.3 build
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.3 build
     - Release 1.3.1
   * - Setup at SS (sign-off)
     - at least +20 ps
     - +26.8 ps
     - +26.9 ps
   * - Hold at SS, TT, FF (sign-off)
     - at least +5 ps
     - +15.2, +8.9, +6.0 ps
     - +15.3, +9.0, +5.9 ps
   * - Register skew, ``clk`` at SS (``check-targets``)
     - at most 50 ps
     - 48.5 ps
     - 48.6 ps
   * - Insertion delay, ``clk`` at SS (``check-targets``)
     - at most 272.0 ps
     - 281.1 ps (missed)
     - 281.2 ps (missed)
   * - Clock pin slew at TT (sign-off)
     - at most 54 ps
     - 44.7 ps
     - 44.7 ps
   * - Hold buffers (``clock-breakdown`` at FF)
     - at most 3,800
     - 1,904
     - 1,904
   * - Standard-cell power (``clock-breakdown``, total less RAMs)
     - at most 21.0 mW plus the spares' draw
     - 21.07 mW
     - 21.07 mW
   * - Wire length (sign-off)
     -
     - 378,379 um
     - 380,738 um
   * - Port register skew at SS (sign-off)
     - at most 47.1 ps
     - 25.1 ps
     - 25.2 ps

Every figure that release 1.3 holds, release 1.3.1 holds. Hold at FF moved
from +6.0 to +5.9 ps, and its worst path moved from lane 1 to a scan path in
lane 0's pipeline (``g_delta[10].held[49]`` to ``held[38]``), which the patch
does not touch. The cause was not traced.

Not run
-------

- ``make signoff`` of the release 1.3.1 commit from an empty build folder,
  which builds the base and then the patch in one piece, has not run. The
  figures above come from the patch on a copy of the release 1.3 build's
  folder, run stage by stage (``make eco-layout``, the sign-off run, the own
  scripts, ``make eco-report``).
- The ``signoff`` target of the release 1.3.1 Makefile has not run as a
  whole. Its parts ran one by one as above, with the own scripts at 2 threads
  in place of 4.
