Clock balance rounds and port hold
==================================

The build of 1a9c71c (run record "Clock balance after routing and tree buffer
sizing") was signed off but missed two release 1.1 targets: register skew at
SS was 50.4 ps against 50 ps, and hold at FF +3.1 ps against +5 ps. This
record covers what its logs and a comparison with sign-off showed, the ECO
trials on copies of its routed database, and the build of the changed flow.

Causes
------

Late end of the window
  The ECO's plan already read the latest register at 293.6 ps, on the
  free-running leaf ``clk_balance_net5658``. Its chain kept all five stages,
  since the paths that it captures had 42.2 ps of setup slack, less than the
  25 ps floor and an 18 ps step::

      eco: leaf clk_balance_net5658 at 292.3 to 293.6 ps, capture slack 42.2 ps, 0 of 5 chain stages out

  The window still ended at the latest gated register (289.9 ps), so the plan
  itself allowed 48.7 ps of skew.

Early end
  Routing the changed clock nets moved lane 1's pipeline gate 14, which the
  plan had left alone, from 245.9 ps to 243.2 ps.

Hold from input ports
  For the 386 endpoints under 10 ps of hold at FF in sign-off, the flow's
  slack on the same final database was read endpoint by endpoint in a
  separate session (not part of the repository's scripts). The 37 endpoints
  that capture an input port read 1.39 ps lower in sign-off; every other
  endpoint was within 0.05 ps. Port budgets count from the register nearest
  the mean clock arrival, which sign-off finds with one corner loaded and the
  flow with both. The worst path, ``halo_record[9]`` into halo entry 1, read
  +4.5 ps in the flow and +3.1 ps in sign-off.

Hold after routing the repair
  The halo and home record inputs run long and side by side from the west
  edge. In the first trial below, the port net ``halo_record[9]`` read
  24.6 fF in every extraction before the repair and 19.3 fF after it: 8.1 fF
  of coupling to a neighbour that the repair's routing moved had gone. The
  path's hold at FF fell from +14.2 ps, where the repair had left it alone,
  to +4.7 ps.

Sessions that failed went on
  The ECO runs its routing and extraction in openroad sessions that read
  their commands from standard input, and such a session goes on after an
  error and exits with 0. A trial with no reports folder ended with::

      [ERROR ODB-0269] Unable to open .../reports/5_eco_drc_part1.rpt to write markers
      [ERROR ORD-0007] .../objects/5_eco_part1.odb does not exist.
      exit 0

  with no ECO database written by the sessions: the stage itself did not
  fail.

Changes
-------

Commits 9d4cb84 and 72052d6 change the ECO script only (and a comment in
``flow/plaice_ie/clock.tcl``):

- The ECO runs in phases, each in a session of its own: up to two balance
  rounds, then up to three repair rounds. Each round is routed with every
  other net held, and the next round times on a new extraction.
- The balance window ends at the latest register that the round's removals
  leave, not at the latest gated register, and a new delay buffer counts at
  the delay that the delay buffers already in front of gates show (28.4 ps
  here, against 18.0 ps for a chain stage).
- The delayed groups no longer carry extra hold uncertainty, since the repair
  reads their routed clocks.
- A repair round runs while a check fails, hold at FF is under the 6 ps
  repair margin, or hold from an input port is under 7.5 ps (the margin and
  the 1.39 ps above). While hold is repaired, the registers that capture an
  input port within 11 ps carry 5 ps more hold uncertainty.
- Every session's commands run under ``catch``, and an error fails the
  stage. A session given a command that does not exist was seen to fail the
  caller (``eco: session failed: invalid command name "open_stage"``, then
  ``child process exited abnormally``).

Trials
------

Each trial ran the ECO script at 6 or 8 threads on copies of the build of
1a9c71c's routed database, or of an earlier trial's output. Skew and
insertion delay are ``scripts/check_targets.tcl`` on the trial's database and
SPEF; hold is the ECO's own extraction.

First trial (balance rounds, 3 ps port margin not yet in), whole ECO::

    eco: clk window 248.6 to 293.6 ps, gated mean 266.7 ps, chain stage 18.0 ps, delay buffer 28.4 ps
    eco: clk plan of 15 delay buffers and 36 stages out expects 250.0 to 293.6 ps, mean 270.8 ps, at 10063 registers
    eco: clk window 244.8 to 289.8 ps, gated mean 269.5 ps, chain stage 18.0 ps, delay buffer 26.9 ps
    eco: clk plan of 0 delay buffers and 4 stages out expects 247.1 to 289.8 ps, mean 269.3 ps, at 10063 registers
    eco: 181 cells added (180 BUFx2_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L), 2 resized
    eco: hold WNS at fast      4.7 ps

The second round's plan read the first round's routed result, and the
final database measured the plan's figures: skew 42.8 ps (247.1 to
289.8 ps), insertion delay 269.3 ps, setup at SS +26.7 ps. Hold at FF stayed
at +4.7 ps, on the ``halo_record[9]`` path above.

.. list-table::
   :header-rows: 1

   * - Trial (input)
     - Repair
     - Hold buffers added
     - Hold at FF after routing (ps)
   * - first trial's balanced database
     - one round, 3 ps port margin
     - 244
     - +4.7 (``halo_record[9]``)
   * - the database above
     - second round, 3 ps port margin
     - 10
     - +5.0 (``halo_record[21]``, behind a buffer of that round)
   * - the database above
     - third round, 5 ps port margin
     - 33
     - +6.2, +11.1 from input ports

The second round placed a hold buffer on ``halo_record[21]``, whose new nets
the repair read without wires at +9 ps and routing left at +5.0 ps. The port
margin was raised to 5 ps and the repair rounds to three (commit 72052d6).
The third row's skew and insertion delay were 42.8 and 269.2 ps.

These trials were not a clean run of the final script from the routed
database: the last two rows each ran one repair round on the previous row's
output.

Build
-----

``make signoff`` ran from an empty build folder on a fresh clone of 9d4cb84,
at 8 threads, in an environment holding only ``PATH``, ``HOME`` (an empty
folder), ``TMPDIR``, ``PDK_ROOT`` and ``PYTHON_EXE``. Before its ECO stage
began, the clone moved to 72052d6, which changes only the ECO script (and
this record); every stage ran once. It took 2 hours 50 minutes to the end of
the own scripts (detailed routing 81.8 minutes, the routed ECO 41.3). The
tree stage's database was not byte-equal to that of the build of 1a9c71c,
though the global-route figures and the ECO's first balance plan were equal.

The ECO ran two balance rounds and two repair rounds; a third repair round
found nothing to do::

    eco: clk plan of 15 delay buffers and 36 stages out expects 250.0 to 293.6 ps, mean 270.8 ps, at 10063 registers
    eco: clk plan of 0 delay buffers and 4 stages out expects 247.1 to 289.8 ps, mean 269.3 ps, at 10063 registers
    eco: repair round 1, 2 failing checks, 68 slew or capacitance violations, 32 slow clock pins, hold WNS at fast -7.4 ps, -7.4 ps from input ports
    eco: 207 registers capture input ports with less than 11.0 ps of hold at fast
    eco: 289 cells added (288 BUFx2_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L), 2 resized
    eco: repair round 2, 0 failing checks, 0 slew or capacitance violations, 0 slow clock pins, hold WNS at fast 4.8 ps, 4.8 ps from input ports
    eco: 6 cells added (6 BUFx2_ASAP7_75t_L), 0 resized
    eco: repair round 3, nothing to repair (hold WNS at fast 6.2 ps, 11.0 ps from input ports)

The sign-off run failed only on the committed timing models, which were the
build of 1a9c71c's, and every own script passed::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    SIGNOFF FAIL plaice_ie (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The views of this build were committed at 2276e0f.
On the same build folder, a whole sign-off run with ``--record`` at 2276e0f
ended::

    SIGNOFF PASS plaice_ie: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its figures were committed at 1aa6cc9, with the two pending rows of the
release 1.1 targets removed. At 1aa6cc9, ``make signoff`` on the same folder
ran no flow stage, since every stage's inputs were unchanged, and ended::

    SIGNOFF PASS plaice_ie: 30 passed; not applicable: frozen, antenna, levels, faults

with every own script passed (scan shift, four-state reset check, stall report,
target checks, clock breakdown). ``signoff run signoff/plaice_ie.toml
--release`` on the same database and commit, at the same time, ended with the
same line. Release 1.2 is commit 1aa6cc9. A second build from an empty folder
at 1aa6cc9 was not run.

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - Release 1.1 (6b1463d)
     - Build of 1a9c71c
     - Release 1.2 (1aa6cc9)
   * - ``clk`` skew at SS (ps)
     - 57.9
     - 50.4
     - 42.8 (247.1 to 289.8)
   * - ``clk`` insertion delay at SS (ps)
     - 271.6
     - 268.3
     - 269.2
   * - standard-cell power (mW)
     - 21.39
     - 20.91
     - 20.91
   * - setup WNS at SS (ps)
     - +34.7
     - +26.9
     - +30.5
   * - hold WNS at SS, TT, FF (ps)
     - +14.4, +11.2, +6.0
     - +9.7, +6.2, +3.1
     - +22.0, +12.1, +6.2
   * - clock pin slew at TT (ps)
     - 43.5
     - 49.4
     - 49.4
   * - port register skew at SS (ps)
     - 34.2
     - 23.7
     - 15.7
   * - hold buffers (``make clock-breakdown`` at FF)
     - 1,587
     - 1,827
     - 1,898 (tree 1,543, global route 61, ECO 294)
   * - placed cells
     - 67,003
     - 67,182
     - 67,255

Every release 1.1 target is met. The hold buffers on paths from input ports
rose from 606 to 709 against the build of 1a9c71c (``make clock-breakdown``),
and the standard-cell power stayed at 20.91 mW, 0.09 mW under its target.

.. image:: images/2026-12-23-balance-rounds-routed.png
   :width: 420
   :alt: Routed plaice_ie of the release 1.2 build, with the same floorplan as release 1.1
