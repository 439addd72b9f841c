plaice-ie design review
=======================

The plan was reviewed before any design work, against the statement of work
alone, by working concrete cases through it. A second reading of the plan
later added the cases DR-11 to DR-15, the first whole sign-off run the
cases DR-16 to DR-20, the release runs the cases DR-21 and DR-22, and the
reading of release 1.0 the cases DR-23 to DR-26, the first release 1.1
build the cases DR-27 to DR-29, and the build of 1a9c71c the cases DR-30 to
DR-32, the reading of release 1.2 and the spare cells of release 1.3 the
cases DR-33 to DR-36, the release 1.3.1 patch the case DR-37, and the reading
of the release 1.3 build the case DR-38. Each row gives the failing case, its
severity, the change made, and the test or run that covers it. Bench runs are
named by their plusargs (for example ``test=stalls``). RTL assertions fail any
bench run in which they fire.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Under a stall the RAM reads the next address again, so the record in
       its output is overwritten and lost, and S0 later takes its successor
       twice.
     - high
     - Reads carry a tag. S0 takes the RAM output only when the stall is low,
       the read was not displaced and the tag is the expected one, and the
       sequencer reads again the record that S0 expects.
     - ``test=stalls`` and ``test=workload``, force sums checked pair by pair
       against the model
   * - DR-2
     - A held lane front pushes its entry into the queue at every held edge.
     - high
     - The push is qualified by the lane front's own stall copy, so each entry
       is pushed once.
     - RTL assertion that no queue passes ``QUEUE_DEPTH``; ``test=stalls``
   * - DR-3
     - A queue entry without the cell offset gives the wrong difference for a
       neighbor in another cell (true dx 6,536 read as -59,000).
     - high
     - The cell offset travels with the record through S1, S2 and the queue
       to F1.
     - ``test=workload``, every home atom's sums bit-exact
   * - DR-4
     - Popping an entry one cycle after its last match bit idles the lane
       once per entry, about 5,300 cycles a sweep.
     - high
     - The arbiter loads the next entry in the cycle of the last bit, from the
       queue or straight from the lane front.
     - RTL assertion that a lane with a queued entry never idles;
       ``FIGURE sweep_cycles`` from ``test=workload``
   * - DR-5
     - A cutoff written in mid-step makes pair (i, j) pass and (j, i) fail,
       and a cutoff above 2^20 passes pairs that the coarse check rejects.
     - medium
     - ``CUTOFF`` and ``KERNEL`` writes are refused while a step is active and
       above 2^20, with an error bit, and still acknowledged.
     - ``test=config``; ``model/coarse_proof.py`` up to 2^20, and its
       ``--wrong`` run
   * - DR-6
     - A ready that is still high in the cycle in which reset falls completes
       a transfer that the reset then drops.
     - high
     - Ready outputs, ``force_valid`` and ``cfg_ack`` are gated by the
       synchronized reset, which asserts asynchronously.
     - ``test=reset_clk``, ``test=reset_cfg``
   * - DR-7
     - A ``clk`` reset clears the acknowledge of a performed start, so the
       request stays high and the start is performed again after the reset.
     - high
     - The ``clk`` reset is synchronized into ``cfg_clk``. The bridge holds
       ``cfg_ack`` low, then acknowledges the access as aborted, and the
       ``clk`` side takes no request until it has seen the request low.
     - ``test=reset_clk``, ``test=reset_cfg``
   * - DR-8
     - With a queue only as deep as its in-flight margin, the shared stall
       makes each record cost the busier lane's matches, about 26,000 cycles
       a sweep.
     - medium
     - ``QUEUE_DEPTH`` is chosen with a cycle model of the stated workload.
     - ``model/cycle_model.py``; ``FIGURE sweep_cycles`` from
       ``test=workload``
   * - DR-9
     - A register after the stall OR holds the front end one edge late.
     - medium
     - The cause registers are replicated per region, and each region ORs
       its copies straight into its gate enables.
     - RTL assertion that S0 holds at the first edge after a cause register
       sets; the stall and broadcast report
   * - DR-10
     - About 35,000 cells do not depend on ``SLOTS``, so its range cannot
       steer the count to 50,000.
     - medium
     - The outline is sized from the first synthesis, and the planned size is
       corrected in the specification if needed. Nothing is padded or cut.
     - cell counts of the first synthesis and of placement in the run table
   * - DR-11
     - With a non-strict cutoff test, a pair at exactly one cell width at the
       largest cutoff reads kernel segment 0, the value at zero distance.
     - high
     - The exact test is ``r2 < cutoff``.
     - ``test=cutoff``: pairs at r2 = 2^20 - 1 and 2^20 with the cutoff at
       2^20
   * - DR-12
     - A ``clk`` reset shorter than a ``cfg_clk`` period is missed by a plain
       synchronizer, and the access in flight is never acknowledged.
     - high
     - ``rst_n`` enters ``cfg_clk`` through a reset synchronizer that asserts
       asynchronously, and the abort is held until the access is
       acknowledged.
     - ``test=reset_clk`` (1 ns pulse)
   * - DR-13
     - A request synchronizer cleared to 0 by a ``clk`` reset reads as a seen
       low, so an aborted start is performed after the reset.
     - high
     - The request synchronizer resets to 1, and so does the acknowledge
       synchronizer on the ``cfg_clk`` side.
     - ``test=reset_clk`` (``STATUS`` after an aborted start)
   * - DR-14
     - A ``cfg_clk`` reset alone lets the bridge forward the same held
       request again, and a repeated start would clear the scoreboard of a
       running step.
     - high
     - A request already high in the last reset cycle is acknowledged as
       aborted and not forwarded. A start during a step is refused.
     - ``test=reset_cfg``, ``test=config``
   * - DR-15
     - The fate of a record for an already filled cell is not defined. A
       combinational ready from ``halo_cell`` would not fit the port budgets
       (515 ps in and 515 ps out against 941 ps).
     - medium
     - The record waits in the input buffer with ready low until the next
       step start. The sender keeps the records of one step ahead of the
       next on each port.
     - ``test=edges``
   * - DR-16
     - The RAMs are clocked in register leaves behind the balance chains, up to
       66 ps after the registers that write them, and the hold repair's 6 ps
       margin is less than the 16.7 ps that RAM inputs lose from global route
       to extraction. Hold fails at the fast corner on RAM inputs, and a scan
       input whose hold rests on a long port wire fails at the slow corner.
     - high
     - Each RAM is hung on the tree 15 ps ahead of its launching registers.
       The hold repair gives RAM inputs a 25 ps margin, derived from the
       measured loss by endpoint class, and each scan input is padded at its
       pin. The routed ECO repairs what remains.
     - hold at SS and FF in the whole sign-off run of the release run (run
       record "Release run")
   * - DR-17
     - Sign-off holds register clock pins to 60 ps at the typical corner, which
       the flow never times. Leaves whose last buffer also drives a RAM reach
       109 ps.
     - medium
     - The RAMs leave the register leaves, and the tree stage holds every
       register and RAM clock pin to 54 ps at the slow corner, which bounds the
       typical slew with the 9% that routing adds.
     - clock pin slew at TT in the whole sign-off run of the release run
   * - DR-18
     - The grid gives a 6.08 um wide kernel RAM one M5 strap of each net and
       reaches it from M8 straps 21.6 um apart, so the static drop at the
       kernel RAM is 2.9% against 2%.
     - high
     - The grid is derived from the RAMs' current: M8 and M9 at a 10.8 um
       pitch, every M9 strap a pin, and M5 to M7 straps of its own over each
       kernel RAM. The flow estimates the drop after placement, calibrated
       against sign-off, and fails above 1.6%.
     - ``make check-grid``, and static drop in the whole sign-off run of the
       release run
   * - DR-19
     - The sequencer keeps 486 cells for next-cell searches that pass the home
       cell, which is never empty when the table loads.
     - low
     - The search forces the home cell's bit, and an assertion fails any run
       that loads the table for an empty home cell.
     - every bench run, coverage and both mutant draws
   * - DR-20
     - The routed ECO's incremental detailed route did not converge, so a miss
       found after routing could only be fixed by routing the block again.
     - high
     - Extraction in the ECO's own session reordered every routed wire, which
       the router then read as shorts, spacing and minimum-area errors
       (757,608 markers in the first pass), and the router's first passes
       visit every tile that holds wires. Extraction now runs in a session of
       its own, and the changed nets are routed a quarter of the die at a time
       with every routed net held as special wiring. The stage runs by default
       and stops unless it ends with no marker and no failing setup or hold at
       SS and FF.
     - the ECO stage of the closure build and of the release run (run records
       "Closure of hold, clock slew and static drop" and "Release run")
   * - DR-21
     - With the home cell's bit forced, some next-cell table entries can hold
       only one value. Synthesis drops their flops as constants, while the RTL
       registers have no reset, so the RTL comparison from matching start
       states sees their unloaded values reach the stream's ``following`` and
       ``request`` fields, and the block cannot be signed off.
     - high
     - The entries and bits that the forced bit fixes are written as constants
       in the RTL; only the bits that a search can change are registers.
     - the RTL comparison in the whole sign-off run of the release build
       (run record "Release 1.0")
   * - DR-22
     - Two builds of one commit give different layouts, because synthesis
       numbers its wires and cells in an order that changes from run to run.
       The committed views then differ from those of any new build by more
       than sign-off allows, so no clean build can pass.
     - high
     - Synthesis sorts the design objects by name before it numbers them and
       before it writes the netlist.
     - two syntheses and two placements of one commit compared byte for byte,
       and the committed views against a clean build (run record
       "Release 1.0")
   * - DR-23
     - The clock pin slew at the typical corner had 0.5 ps of margin in
       release 1.0 (59.5 ps against 60), and the flow bounded it only in the
       tree stage, on placement estimates.
     - medium
     - The routed ECO measures every register and RAM clock pin on the
       extracted parasitics, repairs each net over 55 ps at the slow corner,
       and fails if any pin is left over it. The bound comes from the
       typical-to-slow ratios and routing growth measured on release 1.0.
     - the ECO stage of the release 1.1 build, and sign-off's clock slew at
       the typical corner (run record "Release 1.1")
   * - DR-24
     - About 7,750 hold buffers, a tenth of the cells, followed from an
       86 ps skew and a 272 ps insertion delay on a 166 um core, and the
       tree's power was never measured.
     - medium
     - The clock network, arrivals, hold buffers and power were broken into
       their parts (``make clock-breakdown``). The tree stage drops the dummy
       loads, hangs the RAMs before balancing, shortens the gates' deepest
       trees, merges gate leaves, delays early gated groups and builds the
       balance chains of BUFx2 behind a BUFx4.
     - the tree-stage trials (run record "Clock tree and hold recovery") and
       the release 1.1 build (run record "Release 1.1")
   * - DR-25
     - The clock gate size was fixed by the bench's set of models, not by
       the load of the gated group.
     - low
     - Each gate is sized within ICGx1 to ICGx8DC by its output slew, and a
       model for each added size stands beside the locked one.
     - the tree stage's gate sizes in the release 1.1 build, the bench and
       sign-off's netlist simulation on it (run record "Release 1.1")
   * - DR-26
     - The scan chains were stitched by placement bands across clock groups,
       and the hold cost of the hops was never measured. In release 1.0,
       5,844 hold buffers sat on scan inputs, 5,052 of them on hops between
       two gates' groups.
     - medium
     - The tree stage stitches the chains again by clock group and leaf
       before hold repair, keeping their ports and pads.
     - the hold buffers by class in the release 1.1 build, and the scan
       shift through every chain of its netlist (run record "Release 1.1")
   * - DR-27
     - The tree stage balanced the gated groups and the free-running leaves on
       placement estimates. After routing the gates' clock pins spread from
       159.7 to 214.1 ps at SS and the free-running registers came out 11 ps
       after the gated ones, so the register skew was 57.9 ps against its
       50 ps target.
     - medium
     - The routed ECO balances the groups again on the extracted parasitics,
       within a 45 ps window that ends at the latest gated register, and the
       tree stage leaves the latest groups their largest buffers.
     - the ECO trials and the builds in the run record "Clock balance after
       routing and tree buffer sizing", and ``make check-targets`` in every
       ``make signoff``
   * - DR-28
     - The tree builder made nearly every buffer below a clock gate a
       BUFx12f for leaves of about 16 registers, and the standard cells drew
       21.39 mW against the 21.0 mW target.
     - low
     - The buffers below the gates of ``clk`` are sized by the slew of the
       pins that they drive.
     - the tree-stage trials and the sign-off power of the builds in the run
       record "Clock balance after routing and tree buffer sizing"
   * - DR-29
     - The routed ECO's hold repair reads the groups that it delays too early,
       since their new clock nets have no parasitics until routed. In the
       first build of the new flow, hold at FF into the delayed home entries
       came out at +2.9 ps against the +5 ps target.
     - medium
     - While the ECO repairs hold, each delayed group carries the difference
       between the arrival that the balance plan expects and the one that the
       repair reads, plus 5 ps, as extra hold uncertainty.
     - the ECO trial on the first build's routed database and the release
       build (run record "Clock balance after routing and tree buffer sizing")
   * - DR-30
     - The routed ECO's balance window ended at the latest gated register
       while a free-running leaf that the setup floor held ended later, and
       routing the balance moved a group that it had left alone. Register
       skew at SS was 50.4 ps in the build of 1a9c71c.
     - low
     - Up to two balance rounds, each routed and extracted before the next
       one plans; the window ends at the latest register that the round
       leaves. This replaces the extra hold uncertainty of DR-29, since the
       repair now reads routed clocks.
     - the trials and the build of 72052d6 in the run record "Clock balance
       rounds and port hold", and ``make check-targets`` in every ``make
       signoff``
   * - DR-31
     - Sign-off reads hold from input ports 1.39 ps below the flow at FF, and
       routing the ECO's hold buffers moved the coupling of the long record
       inputs, by up to 9.5 ps of hold on one path. Hold at FF was +3.1 ps on
       ``halo_record[9]`` in the build of 1a9c71c.
     - medium
     - Up to three repair rounds, each routed and extracted; a round runs
       while hold at FF is under 6 ps, or under 7.5 ps from an input port,
       and registers that capture an input port within 11 ps carry 5 ps more
       hold uncertainty while hold is repaired.
     - the trials and the build of 72052d6 (run record "Clock balance rounds
       and port hold"), and sign-off's hold at every corner
   * - DR-32
     - The ECO's routing and extraction sessions read their commands from
       standard input, went on after an error and exited with 0, so a failed
       session did not fail the stage.
     - medium
     - Each session's commands run under ``catch``, and an error ends the
       session with a failure, which fails the stage.
     - a session given an unknown command, run once by hand (run record
       "Clock balance rounds and port hold"); not a test in the repository
   * - DR-33
     - The release 1.2 build took its tree stage from one commit and its routed
       ECO from another, and two runs of the tree stage from one placement at
       8 threads wrote different databases. A metal-only ECO needs a base that
       rebuilds exactly.
     - high
     - Saved in stages, the two runs were equal up to ``optimize_mirroring``,
       which flipped one hold buffer differently: its tie order follows the
       session's history, while a fresh session that has only read the
       database repeats exactly. Placement and the tree stage now mirror in a
       session of their own (``flow/mirror.tcl``) and copy the orientations
       back.
     - three runs of the tree stage from one placement of 818a88e (two extra
       runs and the build's own), all with sha256 ``60e9dd895d76``, and two
       ``make signoff`` runs of release 1.3 from empty folders (28d66f3 and
       d5f8170) with equal databases at every stage, the final one
       ``3d98766515f7``; run record "Spare cells and a repeatable base"
   * - DR-34
     - The specification's clock and hold-buffer breakdowns came from the
       release 1.1 build while the README reported release 1.2.
     - low
     - The specification carries no breakdown figures. Each release build's
       breakdown stands in its run record, which the README's figures name,
       and ``make clock-breakdown`` writes it in every ``make signoff``.
     - the run records of releases 1.0 to 1.2, and of the release 1.3 build
       (run record "Spare cells and a repeatable base", Clock breakdown)
   * - DR-35
     - Most registers are gated, so a spare flop's nearest leaf that clocks a
       working register lay up to 105 um away. Moving the spare flops there
       left clock pins at 113 ps of slew and the latest ``clk`` arrival at the
       end of the tree stage at 446.6 ps, against 363.6 ps with the spare
       flops where the tree builder put them.
     - medium
     - Leaves that hold only spare flops count as leaves, so a spare flop
       moves only where another leaf's driver is nearer (12 moves, at most
       25.5 um, on the trial database).
     - ``make check-spares`` on every final database; the tree stage's slew
       report
   * - DR-36
     - A patch between the frozen netlist and the resynthesized one, found by
       random simulation of both with shared register values, reported no
       changed register, because the new refusal needs ``CUTOFF`` at 0, a
       write of bit 0 to ``CONTROL`` and the decode state at once, which
       random values never produced. By the RTL change, five registers
       (``step_start``, ``step_active``, ``done``, ``response_refused`` and
       ``response_data[5]``) get a new next state and ``errors[5]`` is added.
     - high
     - Random simulation does not decide the patch. The changed registers
       and their next-state functions are taken from the RTL change
       (``eco/no_cutoff/eco.tcl``), and sign-off's equivalence check against
       the resynthesized netlist is the proof.
     - sign-off's ``equiv`` on the patch written onto the release 1.3 build's
       global-route database (run record "Start without a cutoff:
       function"), and on the routed patch of the ECO trial on the release
       1.3 build's final database (run record "Start without a cutoff: patch
       on spare cells")
   * - DR-37
     - The patch took each spare gate nearest the drivers of its inputs. The
       gates on ``force_ready``'s paths into ``step_active`` and ``done``
       were then placed for the ``CUTOFF`` flops, far from their registers,
       and the worst path through the patch read +10.7 ps at SS on the
       release 1.3 global-route database with placement parasitics, against
       the +20 ps that release 1.3 holds.
     - medium
     - The six gates that join a register path the base already times take
       first the free spare nearest the midpoint of their register and its
       old data driver (``reserve`` in ``eco/no_cutoff/eco.tcl``).
     - the same trial with the reserved spares (+76.5 ps), and ``make
       eco-report`` on the routed patch of the ECO trial (worst path +55.3 ps
       at SS, hold +11.9 ps at FF); run record "Start without a cutoff:
       patch on spare cells"
   * - DR-38
     - The pins are placed after a first placement, next to their logic, and
       the spare groups changed that placement. 344 of the 353 signal pins of
       release 1.3 lie elsewhere along their edge than in release 1.2, though
       each keeps its edge and layer, so a chip that placed release 1.2 must
       route to the block again.
     - medium
     - Not fixed. Release 1.3.1 keeps the pins of release 1.3 (sign-off
       ``frozen``, ``pins``). Fixing the pins of a later base to a committed
       list would keep them from release to release.
     - the abstract of release 1.3 against that of release 1.2 (integration
       notes, Placement and pins)
