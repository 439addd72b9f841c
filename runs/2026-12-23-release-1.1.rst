Release 1.1
===========

Release 1.1 recovers clock tree power, hold buffers and clock pin slew margin
on the release 1.0 design. The function, the constraints, the floorplan and the
outline are unchanged, and synthesis and placement gave byte-equal databases
(``synth.v`` sha256 ``7aea99efe395``, ``3_place.odb`` ``e3fd77f6ce20``). The
flow changes are in the tree stage and the routed ECO (commit bafb88b), and
the trials that led to them are in the run record "Clock tree and hold
recovery".

Build
-----

``make signoff`` ran from an empty build folder on a fresh clone of bafb88b,
at 8 threads, in an environment holding only ``PATH``, ``HOME`` (an empty
folder), ``TMPDIR``, ``PDK_ROOT`` and ``PYTHON_EXE``. It took 2 hours 2 minutes
(detailed routing 66.6 minutes, the routed ECO 15.7). The tree-stage database
was byte-equal to the last trial's (``4_cts.odb`` ``e8cbf2fd76f1``), which ran
the same flow at 4 threads in another folder.

The whole sign-off run failed only where the layout had changed::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL plaice_ie (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
            fail wire_length_um: 3.7906e+05, recorded as 3.6804e+05 (within 7.36e+03)

The committed timing models were those of release 1.0, and the recorded wire
length that of release 1.0. Every own script passed. The views of this build
were committed at b8d48bb (the abstract was unchanged), with the two missed
targets listed in ``signoff/pending``. On the same build folder, a whole
sign-off run with ``--record`` at b8d48bb ended::

    SIGNOFF PASS plaice_ie: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its figures were committed at 6b1463d (the wire length had moved 3.0%). At
6b1463d, ``make signoff`` on the same folder ran no flow stage, since every
stage's inputs were unchanged, and ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

with every own script passed (scan shift through all nine chains, the
four-state reset check, the stall report, the target checks and the clock
breakdown). ``signoff run signoff/plaice_ie.toml --release`` on the same
database and commit, at the same time, ended with the same line. Release 1.1 is
commit 6b1463d.

A second build from an empty folder at 6b1463d was not run, so the release is
shown to rebuild only through the byte-equal tree stage of the trial and the
release 1.0 builds' repeatability.

Causes and fixes
----------------

Clock pin slew after routing
  The routed ECO found 25 register and RAM clock pins over 55 ps at SS on the
  extracted routed database (worst 57.2 ps at ``u_sequencer.group_end[5]``),
  sized two drivers up and rerouted their nets with the 52 hold buffers of the
  same ECO::

    eco: 25 register and RAM clock pins over 55 ps, worst 57.2 ps at u_sequencer.group_end[5]$_DFFE_PP_/CLK
    eco: slew round 1, 25 clock pins over 55.0 ps, 2 drivers sized up, 0 split
    eco: 0 register and RAM clock pins over 55 ps, worst 54.3 ps at u_sequencer.request[14]$_SDFFE_PN0P_/CLK

  Sign-off read 43.5 ps at TT, against 59.5 ps in release 1.0.

Hold buffers
  The scan chains are stitched again by clock group and leaf in the tree
  stage (259 hops between groups, 396 between leaves of a group). The tree
  stage found 864 failing hold endpoints, in place of 5,038, and inserted
  1,468 buffers, in place of 6,708. Global route added 67 (644) and the routed
  ECO 52 (399). At the fast corner the scan inputs took 118 hold buffers in
  place of 5,844.

Tree power
  The dummy loads are gone, 359 leaves below the gates merged (599 left), and
  the balance chains are BUFx2 behind a BUFx4. The tree buffers fell from
  1,241 to 867 and drew 3.13 mW in place of 4.47 mW.

Stage figures
-------------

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
     - byte-equal to release 1.0
   * - clock tree, before repair
     - +1.8
     - -31.6 (519 endpoints)
     - 65,415
     - 209 clock pins over 54 ps in the first slew round, 0 after three
   * - clock tree, after repair
     - +12.6
     - +5.4
     - 66,883
     - 38 clock pins over 54 ps at SS, worst 55.4 ps
   * - global route, before repair
     - -37.3
     - +0.2
     - 66,883
     - 0 overflow
   * - global route, after repair
     - +0.6
     - +6.0
     - 66,951
     - utilization 56.5%
   * - detailed route, extracted
     - +27.6
     - -1.4
     - 66,951
     - 0 violations
   * - routed ECO
     - +35.9
     - +6.0
     - 67,003
     - 0 violations
   * - sign-off
     - +34.7
     - +6.0
     - 67,003 placed
     -

Clock figures
-------------

From ``make check-targets`` and ``make clock-breakdown`` on the final database
with its extracted parasitics. Arrivals are midway between early and late.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - register skew, ``clk``, SS (ps)
     - 86.0 (213.1 to 299.0)
     - 57.9 (237.2 to 295.1)
   * - insertion delay, ``clk``, SS (ps)
     - 272.0
     - 271.6
   * - register skew, ``clk``, FF (ps)
     - 51.3
     - 38.7
   * - gates' clock pins, SS (ps)
     - 146.7 to 191.9
     - 159.7 to 214.1
   * - gate to its registers, SS (ps)
     - 43.8 to 85.2
     - 40.6 to 65.6
   * - gated group means, SS (ps)
     - 214.5 to 291.5
     - 242.0 to 288.5
   * - tree buffers, gates, balance and delay buffers, dummy loads
     - 1,241, 105, 233, 784
     - 867, 105, 366, 0
   * - clock network power (mW)
     - 6.23
     - 4.62
   * - hold buffers, all stages
     - 7,751
     - 1,587
   * - standard-cell power (mW)
     - 23.29
     - 21.39

What was not met
----------------

Register skew
  57.9 ps against the 50 ps target. The tree stage balanced the gated groups
  on its placement estimate (55.5 ps there), but after routing the gates'
  clock pins spread from 159.7 to 214.1 ps, so the groups that the stage had
  delayed or left alone came out in another order. The earliest register sits
  behind lane 0's pipeline gate 3 (237.2 ps), the latest behind lane 1's queue
  gates and the six-buffer balance chains (up to 295.1 ps). Delaying the early
  groups again in the routed ECO, on extracted parasitics, was not tried.

Standard-cell power
  21.39 mW against 21.0 mW. The clock network fell by 1.61 mW and the hold
  buffers by 0.39 mW, while the registers rose by 0.09 mW. The balance chains
  (0.90 mW) and the gate delay buffers (0.17 mW) remain.

Both stand in ``signoff/pending`` as the project's own rows.

.. image:: images/2026-12-23-release-1.1-routed.png
   :width: 600
   :alt: Routed plaice_ie of release 1.1, the same floorplan as release 1.0, with fewer buffers
