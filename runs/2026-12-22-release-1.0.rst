Release 1.0
===========

The release run of commit c5321a7 (run record "Release run") met every timing,
clock, power and layout target, but sign-off's RTL comparison failed on the
sequencer's next-cell table, and its timing models were over 1% from those of
an earlier build of the same commit. This record covers the two fixes and the
three builds that followed, all at 8 threads on one machine, each from an empty
build folder on a fresh clone, in an environment holding only ``PATH``,
``HOME``, ``TMPDIR``, ``PDK_ROOT`` and ``PYTHON_EXE``.

Causes and fixes
----------------

RTL comparison
  With the home cell's bit forced in the next-cell search (commit 1fc7317),
  entry 12 of the table always loads neighbor 13 with its valid bit, entry 26
  always loads 0, and the valid bits of entries 0 to 11 are always 1.
  Synthesis drops those flops as constants. The RTL registers have no reset,
  so the comparison from matching start states let their unloaded values reach
  ``following`` and ``request``::

    fail registers: 30 of 10229 registers' next states differ from the RTL: u_sequencer.following[36],
    u_sequencer.following[38], u_sequencer.following[39], u_sequencer.following[41],
    u_sequencer.request[36] and 25 more

  Commit 87e1f8f writes those entries and bits as constants, and keeps
  registers only for the bits that a search can change. The nine bench runs,
  coverage (99.2% of lines and branches) and both mutant draws (30 of 30, 20 of
  20) passed on it, with ``FIGURE sweep_cycles`` at 19,144.

Synthesis that differs from run to run
  Three syntheses of 87e1f8f, two of them in one folder with one environment,
  gave three different netlists. The cells per unit were equal, and so was the
  design written out right after ABC, but the design written before the final
  numbering held the same lines in another order, so ``rename -enumerate``
  named wires and cells differently on every run. Limiting Yosys to one
  thread (``YOSYS_MAX_THREADS``), slang to one thread and turning off address
  randomization each left the netlists different. Commit c247e37 sorts the
  design objects by name before the numbering and before ``write_verilog``.
  Two runs at once in two folders, and a third with another ``HOME``, then gave
  byte-equal netlists.

Builds
------

Build 1, commit 87e1f8f
  Stopped in detailed routing, once the synthesis was seen to differ from run
  to run, since its views could not have been rebuilt. The rtl check alone, on
  its placed database (``signoff run`` with the database pointed at
  ``3_place.odb``, a scratch configuration not kept), passed all 7 items::

    PASS  rtl          7 of 7 items passed, 214 s
            note: not a full proof: 2 of 31468 compare points rest on 20000 random cycles
            (g_lane[0].u_lane.u_pipeline.f4_distance_carry[2], g_lane[1].u_lane.u_pipeline.f4_distance_carry[2])

  The pending row for the RTL comparison was removed at commit 0aa2eb1.

Build 2, commit 0aa2eb1
  ``make signoff`` from an empty folder. A second clone of the same commit,
  built to global route at the same time, gave a byte-equal ``synth.v`` and
  ``3_place.odb``. Their clock-tree databases differed in the orientation of
  one balance buffer (``clk_balance_buffer5565``, S against FS); the
  global-route databases wrote equal DEF and equal stage reports. The build
  was stopped once its views were written, since the committed views were
  those of c5321a7 and ``rebuilt`` could only fail. Its views were committed
  at 2dbe451, and a whole sign-off run with ``--record`` on its database, at
  that commit, ended::

    SIGNOFF PASS plaice_ie: 29 passed; not applicable: frozen, antenna, levels, faults, record

  Against the figures recorded from the release run of c5321a7, the wire
  length had moved 2.2% (360,058 to 368,039 um), more than the record check
  allows, so the new figures were committed at f0d3a73. A first build of
  2dbe451, started before that, was stopped in detailed routing.

Build 3, commit f0d3a73
  ``make signoff`` from an empty folder, with the views of build 2 and its
  recorded figures committed. It took 2 hours 13 minutes (detailed routing
  65 minutes, the routed ECO 28), and ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

  Every own script passed. Its synthesized netlist and its placement, tree,
  global-route, routed and final databases were byte-equal to build 2's (final
  ``6_final.odb`` sha256 ``1281398687c4``), its views equal the committed
  ones, and every sign-off figure but the RTL simulation time equalled build
  2's. ``signoff run signoff/plaice_ie.toml --release`` on the same database and
  commit ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

  Release 1.0 is commit f0d3a73.

Stage figures
-------------

Builds 2 and 3 gave the same stage reports; the figures are build 3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Logic cells
     - Other
   * - placement
     - +57.7
     - -15.1 (104 endpoints)
     - 64,155
     - utilization 55.1%; 18 of 18 floorplan items
   * - clock tree, before repair
     - -3.4
     - -54.0
     - 66,450
     - 244 clock pins over 54 ps in the first slew round, 0 after four
   * - clock tree, after repair
     - +13.9
     - 0.0
     - 73,158
     - 24 clock pins over 54 ps at SS, worst 56.3 ps
   * - global route, before repair
     - +5.5
     - -10.7 (59 endpoints)
     - 73,158
     - 0 overflow
   * - global route, after repair
     - +6.2
     - +5.7
     - 73,802
     - utilization 58.9%
   * - detailed route, extracted
     - +31.1
     - -7.0 (5 endpoints)
     - 73,802
     - 0 violations; 19 slew violations
   * - routed ECO
     - +30.9
     - +5.8
     - 74,202
     - 400 buffers added, routed in four rounds and one reroute of 61 nets,
       0 violations
   * - final, extracted
     - +30.9
     - +5.8
     - 74,202
     - 0 failing endpoints

Hold at FF lost 12.7 ps from global route to the extracted routed database
(+5.7 to -7.0 ps, 5 endpoints), and 19 slew violations stood on one net. The
routed ECO buffered that net, repaired 386 endpoints that were inside its hold
margin (399 hold buffers in all), and routed them with no marker. It is the
first release build in which the stage had work to do.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, c5321a7
     - Release 1.0
   * - setup slack, func, SS / TT / FF
     - +9.5 / +128.8 / +181.0 ps
     - +30.9 / +134.2 / +190.2 ps
   * - hold slack, func, SS / TT / FF
     - +5.5 / +2.5 / +1.9 ps
     - +10.2 / +7.6 / +5.8 ps
   * - worst setup path, SS
     - ``u_import.u_halo_buffer.read_pointer`` to ``u_import.halo_count[206]``
     - ``g_lane[0].u_lane.u_pipeline.slot[43]`` to
       ``g_lane[0].u_lane.u_accumulator.g_slot[0].slot_sums[61]``
   * - worst hold path, FF
     - ``u_import.home_write_data[2]`` to the scan input of
       ``u_sequencer.output_select[0]``
     - ``g_lane[0].u_lane.u_queue.g_entry[0].record[15]`` to the scan input
       of ``g_entry[1].record[15]``
   * - clock pin slew, TT
     - 43.9 ps
     - 59.5 ps, 0 of 10,152 pins over 60 ps
   * - ``clk`` insertion and skew at SS (own script, register pins)
     - 267.5 ps, 73.0 ps
     - 272.0 ps, 86.0 ps
   * - port skew, ``clk``, SS
     - 30.7 ps
     - 23.6 ps (at most 47.1)
   * - static drop, VDD / VSS
     - 0.86% / 1.01%
     - 0.74% (5.21 mV) / 0.62% (4.35 mV), over the north row's halo RAMs
   * - power, workload
     - 79.1 mW
     - 79.3 mW (56.0 mW in the RAMs, estimate)
   * - RTL comparison
     - 30 of 10,229 registers differ
     - pass, 2 of 31,468 points on 20,000 random cycles
   * - placed cells, utilization
     - 73,338, 58.3%
     - 74,202, 58.3%
   * - die, core
     - 168.91 x 170.64 um, 164.59 x 166.32 um
     - 169.67 x 170.64 um (28,952 um2), 165.35 x 166.32 um
   * - wire length
     - 360,058 um
     - 368,039 um
   * - DRC
     - 0 markers judged
     - 0 markers judged (41,895 in the 17 rules that stock blocks break)

The own scripts all passed: every scan chain shifts its pattern through (seven
of 1,258 flops and one of 1,253 on ``clk``, one of 83 on ``cfg_clk``; the
chains of an even length now come out upright), no control output is unknown
after reset, the SLVT share is 0%, and the stall report was written at SS, TT
and FF.

Noticed
-------

- The typical-corner clock pin slew rose from 43.9 to 59.5 ps, 0.5 ps under
  the limit, at ``u_import.u_home_buffer.g_entry[0].data[25]``. The tree stage
  bounds slew at SS only, and ended with 24 pins over its 54 ps bound. No
  change was made for it.
- Build 1's netlist kept 65,080 cells against 64,271 for c5321a7, mostly in
  the unchanged lanes, and the core grew from 164.59 to 165.35 um. Why ABC
  maps the lanes differently was not traced.
- Detailed routing took 67 minutes and the routed ECO 30 minutes on this
  machine.

.. image:: images/2026-12-22-release-1.0-routed.png
   :width: 480
