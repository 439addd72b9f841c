plaice-ie integration notes
===========================

plaice-ie is delivered as a hard macro, ``plaice_ie``, for one compute tile. Its
outline is 169.668 x 170.64 um, with the core 2.16 um inside each edge. This
page gives what you need to place the block, connect its supply and time it at
the chip level. The ports and registers themselves are described in
:doc:`interface`.

The figures on this page come from the final database of the release 1.3
build (run record "Spare cells and a repeatable base"), which ``make signoff``
made from an empty build folder at 28d66f3 (``6_final.odb``, sha256
``3d98766515f7``). Release 1.3 keeps the outline, the supply straps and the
constraints of release 1.2, and every pin stays on its edge and layer. It adds
49 groups of spare cells (735 cells) to the base layers, so the placement, the
clock tree and the hold repair are new. The pin positions along the edges, the
clock latencies, the port slack, the hold margins and the scan chains below
changed with them. Three runs on it are quoted, and each table names its own:

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - views run
     - ``make views`` on that database, in the same ``make signoff``. Its
       abstract and timing models equal the ones committed under ``views/``
       at dc2024d
   * - sign-off run
     - the sign-off run of the release 1.3 build, the whole sign-off run that
       the same ``make signoff`` made on that database at 28d66f3. It gave
       SIGNOFF FAIL only on the ``rebuilt`` check, because the committed views
       were still release 1.2's, and every other check passed
   * - port run
     - ``make port-slack`` on that database, which times each corner in an OpenROAD session of its own with the
       SPEF and the ``func`` constraints on the built tree, and reports the
       worst path from or to each group of ports

Figures that rest on the RAMs' typical-only Liberty view are marked as
estimates. A second ``make signoff`` from an empty folder at d5f8170, the
release 1.3 commit, made the same final database and gave SIGNOFF PASS with the
committed views.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/plaice_ie/views/``. ``make views-refresh`` copies the abstract and the
two timing models into ``views/`` in the repository, and sign-off checks that
the committed copies equal a fresh build. Run it, and commit ``views/``,
whenever the final database changes. The committed abstract and models are
those of the release 1.3 build, and they are byte-equal to the ones that its
views run wrote.

In release 1.2 the tree stage did not repeat at 8 threads, because the ties of
cell mirroring followed the history of the session. From release 1.3 the
placement and tree stages mirror the cells in a session that has only read the
database. The release 1.3 build's ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` are byte-equal to those of earlier builds of the same flow
(sha256 ``ac63ab14f61b``, ``d40a0e5b2541`` and ``d11931ba8098``), and a
second ``make signoff`` from an empty folder at d5f8170 gave the same
databases at every stage, the final one included, and views equal to the
committed ones. A build on another machine was not tried and may give models
that differ from the committed ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Use
   * - layout
     - ``plaice_ie.gds``
     -
     - merge into the chip layout. The RAMs are empty cells, because the
       platform has no layout for them, so merge their layouts with the block
   * - abstract
     - ``plaice_ie.lef``
     -
     - place and route the chip
   * - timing model, slow
     - ``plaice_ie_ss.lib``
     - SS
     - setup at the chip level
   * - timing model, fast
     - ``plaice_ie_ff.lib``
     - FF
     - hold at the chip level
   * - netlist
     - ``plaice_ie.v``
     - every corner
     - flat timing and gate-level simulation
   * - parasitics
     - ``plaice_ie.spef``
     - every corner
     - flat timing, with the netlist
   * - constraints
     - ``plaice_ie.func.sdc``, ``plaice_ie.shift.sdc``
     -
     - the block's constraints as read on the built tree, for flat timing

The platform has one set of extraction rules, so a single SPEF serves the slow,
typical and fast corners alike. Each timing model was written in an OpenROAD
session of its own with one corner loaded, because a session with several
corners gives the fast model the slow clock-to-output and hides hold misses at
the top. The models are of ``func`` mode with ``scan_en`` at 0. Time ``shift``
mode, and the typical corner, flat with the netlist, the SPEF and the mode's
SDC.

The models carry no port drivers, so apply the chip's own drivers and loads
when you time against them. The driving cell of the block's SDC is removed for
them because ``write_timing_model`` counts the clock port's driver into every
arc. Models written from the final database of the first whole sign-off run
(flow of commit 4290784) compared as follows with models written from the
same database in the same way but with the driver kept. The comparison was
not repeated on a release database, release 1.3's included:

.. list-table::
   :header-rows: 1

   * - Arc, at 1.44 fF
     - With driver
     - Without driver (committed)
   * - ``clk`` to ``force_valid`` rise, SS
     - 611.2 ps
     - 588.9 ps
   * - ``clk`` to ``force_valid`` rise, FF
     - 341.1 ps
     - 332.4 ps
   * - ``force_ready`` setup, rise, SS
     - 115.5 ps
     - 132.6 ps

Every port is registered on the block side, so no arc of the models passes
through a RAM.

Placement and pins
------------------

Place the block unrotated (R0), since the abstract declares no symmetry. Every
signal pin is a shape 0.024 um wide along the die edge and 0.084 um deep, on M4
on the west and east edges and on M5 on the north and south edges. The pin map of the views
run is as follows, with pin centres measured from the block's lower left corner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - north
     - M5
     - ``home_*``
     - 71
     - x = 20.844 to 89.964 um
   * - north
     - M5
     - ``cfg_*``, with ``cfg_clk`` and ``cfg_rst_n``
     - 81
     - x = 111.372 to 127.692 um
   * - west
     - M4
     - ``halo_*``
     - 74
     - y = 115.116 to 124.428 um
   * - east
     - M4
     - ``force_*``
     - 106
     - y = 79.596 to 112.140 um
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - x = 111.276 to 135.564 um

``clk`` lies at x = 112.620 um on the south edge and ``cfg_clk`` at x = 113.868
um on the north edge. Signals inside the block use M1 to M7. The placement
stage puts the pins next to their logic, so 344 of the 353 signal pins lie
elsewhere along their edge than in release 1.2. Take the pin positions from
the committed abstract, not from a chip layout made for release 1.2.

Keep-out
~~~~~~~~

The north-east corner of the die, from (149.508, 150.480) um to the corner at
(169.668, 170.640) um, is kept free on M1 to M4 for the chip's process and
thermal monitor. It holds no cell of the block and no M1 to M4 shape, rails
included, and no pin lies within 20 um of it. The block's own M5 to M9 supply
straps pass over it, and no signal wire of the block crosses it. The abstract
leaves M1 to M4 and the implant layers open there and obstructs every layer
elsewhere over the whole outline, so the chip can reach the corner on M1 to M4
from the north and east. The technology LEF has no overlap layer, so a placer
treats the block's whole outline as taken. Place the monitor as a fixed
instance.

Power
-----

The block's supply pins are its M9 straps. M8 straps of the block run under
them over the whole outline, so the abstract obstructs M8 and M9 everywhere
but on the pins. Run the chip's M9 straps of each net straight over these pins,
with the same pitch, width and offset, and stop the chip's M8 straps at the
block's edge. The pins of the views run are these:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Left edges
     - Span
   * - VDD
     - M9
     - 15
     - 1.6 um
     - x = 6.16 + 10.8 k um, k = 0 to 14
     - y = 2.151 to 168.489 um
   * - VSS
     - M9
     - 16
     - 1.6 um
     - x = 3.36 + 10.8 k um, k = 0 to 15
     - y = 2.151 to 168.489 um

The static drop from the chip's supply to any cell must stay within 2% of the
supply. The drop in the chip grid up to these pins and the drop inside the
block add, so the chip grid may use only what the block leaves. In the sign-off
run, fed at its M9 pins with the workload's power of 77.1 mW (56.0 mW of it in
the RAMs, an estimate), the block alone drops 0.74% (5.21 mV) on VDD and 0.62%
(4.35 mV) on VSS, both worst over halo record RAMs in the north row
(``g_ram[1].g_halo.u_ram.u_ram`` on VDD, ``g_ram[0].g_halo.u_ram.u_ram`` on
VSS). These drops are estimates, since they rest on the RAMs' power. The chip
grid may therefore drop up to 1.25% of the supply on VDD and 1.37% on VSS up to
the block's pins.

Clocks
------

``clk`` and ``cfg_clk`` are asynchronous. Every path between them inside the
block is a synchronized crossing, bounded by a maximum delay of one ``clk``
period. The reset rules of the configuration bridge hold while ``clk`` runs
whenever ``rst_n`` is released and its period is at most 0.4 ``cfg_clk``
periods (0.235 at the specified clocks).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Latency to the registers, SS model
     - Latency, FF model
     - Mean arrival, SS / TT / FF
   * - ``clk``
     - 941.176 ps
     - 5 ns
     - 210.5 to 302.5 ps
     - 131.2 to 188.1 ps
     - 281.1 / 209.5 / 169.5 ps
   * - ``cfg_clk``
     - 4 ns
     - 5 ns
     - 76.3 to 104.2 ps
     - 46.0 to 60.9 ps
     - 102.4 / 76.0 / 61.0 ps

The latencies of the models (views run) are the models' minimum and maximum
clock tree paths, from an ideal edge at the pin, over the rising and falling
edges. The mean arrival (sign-off run) is the mean over the registers with the
SDC's port driver in front of the pin, and the port budgets count from the
register nearest it. Balance the chip's tree so that this mean lines up with
the registers of the block's neighbors, which means treating the block's clock
pin as a sink with the mean arrival as its insertion delay. The ``clk`` pin
loads its driver with 13.6 fF at SS and 14.0 fF at FF, and ``cfg_clk`` with
3.5 fF and 4.0 fF (views run). The mean ``clk`` arrival at SS is 11.9 ps later
than release 1.2's (269.2 ps), so a chip tree balanced to release 1.2 must be
balanced again. ``cfg_clk`` arrives 3.3 ps earlier at SS than in release 1.2
(105.7 ps). The models' ``clk`` latencies span 92.0 ps at SS (100.2 ps in
release 1.2) because they include the RAMs, which the tree clocks ahead of the
registers. The registers alone span 48.5 ps at SS (``make check-targets`` in
the same ``make signoff``, 42.8 ps in release 1.2). Hold at FF inside the
block is +6.0 ps (sign-off run, +6.2 ps in release 1.2).

Port budgets
------------

Each budget is the share of a port's path that lies outside the block, counted
from the mean clock arrival. It is set as the maximum input or output delay,
and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``halo_*``
     - ``clk``
     - 515 ps
     - 2000 ps
   * - ``home_*``
     - ``clk``
     - 380 ps
     - 2000 ps
   * - ``force_*``
     - ``clk``
     - 425 ps
     - 2000 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 2000 ps
     - 2000 ps
   * - ``scan_in`` and ``scan_out`` 0 to 7
     - ``clk``
     - 376.47 ps
     - 2000 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 1600 ps
     - 2000 ps
   * - ``scan_en``
     - ``clk`` and ``cfg_clk``
     - held at 0
     - 2000 ps

Both modes take 28 ps of setup and 8 ps of hold uncertainty, derates of 0.95
and 1.05 (0.90 and 1.10 on the RAMs), a ``BUFx4_ASAP7_75t_L`` driving every
input and 5 fF on every output. ``scan_en`` is held at 0 in ``func``. In
``shift`` it has the 2000 ps budget against each clock, and its paths into the
other clock's registers and gates are bounded by the 5 ns shift period. The
release 1.3 base alone misses hold there by up to 19.2 ps at SS, at scan flops
of lane 1 that hang on the port's input buffer. Release 1.3.2 moves those 44
scan enable pins behind two chains of two spare ``BUFx2`` and meets hold in
``shift`` at every corner (sign-off run of the release 1.3.2 patch). The resets are bounded by a maximum delay, 941.176 ps for
``rst_n`` and 4 ns for ``cfg_rst_n``, with no removal check.

Port slack and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack that each interface keeps against its budget in ``func`` mode, in the
port run, is given below in ps. Its worst setup slack is 48.0 ps at SS, on
the ``halo_*`` inputs. The sign-off run's setup WNS, +26.8 ps at SS, lies on a
path between two registers inside the block (from ``u_import.u_halo_buffer``
to ``u_import.halo_count``), so no port sets it. In release 1.2 the worst port
path, 30.5 ps at SS on ``force_ready``, equalled the sign-off run's WNS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``halo_*`` inputs
     - 48.0
     - 145.2
     - 199.3
     - 26.2
     - 16.3
     - 10.2
   * - ``halo_ready``
     - 138.8
     - 215.9
     - 253.1
     - 199.3
     - 140.7
     - 106.3
   * - ``home_*`` inputs
     - 180.9
     - 281.9
     - 338.7
     - 35.0
     - 20.8
     - 10.2
   * - ``home_ready``
     - 220.0
     - 303.0
     - 351.4
     - 119.5
     - 80.1
     - 57.2
   * - ``force_ready``
     - 48.8
     - 184.0
     - 254.8
     - 42.8
     - 24.8
     - 16.6
   * - ``force_*`` outputs
     - 224.0
     - 303.3
     - 348.8
     - 85.8
     - 57.8
     - 40.5
   * - ``cfg_*`` inputs
     - 1593.6
     - 1709.8
     - 1768.9
     - 38.1
     - 25.5
     - 14.2
   * - ``cfg_*`` outputs
     - 1777.5
     - 1837.5
     - 1871.8
     - 84.1
     - 56.9
     - 40.4
   * - ``scan_in`` 0 to 7
     - 179.5
     - 271.4
     - 321.9
     - 125.5
     - 87.4
     - 63.1
   * - ``scan_in[8]``
     - 2035.5
     - 2125.8
     - 2176.3
     - 224.3
     - 162.5
     - 127.7
   * - ``scan_out`` 0 to 7
     - 210.7
     - 305.3
     - 356.1
     - 129.5
     - 86.5
     - 61.8
   * - ``scan_out[8]``
     - 2164.5
     - 2225.0
     - 2259.9
     - 176.8
     - 123.0
     - 90.3

The hold slack is the margin that the block leaves for its neighbors. At an
input it is how far ahead of the block's mean clock arrival a neighbor's data
may change. At an output it is how long after that arrival the block's output
holds its old value, which covers the hold time of the neighbor's register and
any lag of its clock behind the block's. The flow repairs hold with 6 ps of
margin at global route and in the routed ECO (11 ps into the registers that
capture an input port), and at the fast corner the halo, home and
configuration inputs keep 10.2 to 14.2 ps (12.8 to 14.7 ps in release 1.2),
so keep the skew between the block's registers and those of its neighbors
below that, or add delay on the neighbors' side. Flat timing can read a
block's hold a few picoseconds worse than the block alone, so time the
configuration and halo inputs flat at the fast corner.

Resets
------

Drive ``rst_n`` and ``cfg_rst_n`` from any source. Each is asserted
asynchronously inside the block and released through a two-flop reset
synchronizer of the domain it resets, and ``rst_n`` also enters the ``cfg_clk``
domain through a second synchronizer. A reset of one domain alone is safe at
any moment within the clock limits under Clocks: it never loses a configuration
access and never performs one twice.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports while low
   * - ``rst_n``
     - import buffers, scoreboard and counts, sequencer, slots, queues,
       pipelines, sums, drain, ``STATUS``, ``ERRORS``, ``CUTOFF``, the
       ``clk`` side of the bridge
     - RAM contents, kernel tables included
     - ``halo_ready``, ``home_ready``, ``force_valid`` and ``cfg_ack`` low
   * - ``cfg_rst_n``
     - the ``cfg_clk`` side of the bridge
     - everything in the ``clk`` domain, and a running step carries on
     - ``cfg_ack`` low

The outputs fall in the cycle in which the reset falls, so no transfer
completes at the next edge. After ``rst_n`` rises, ``halo_ready`` and
``home_ready`` rise at the third rising edge of ``clk`` at the earliest. An
access cut off by either reset is acknowledged with ``aborted`` set, as
:doc:`interface` describes under Resets.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz. Every flop
except the synchronizer stages is a scan flop, and no chain crosses a domain.
``make scan-shift`` on that database, in the same ``make signoff``, shifted a
pattern through every chain of the final netlist:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Polarity
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,264 each
     - upright
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,260
     - upright
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 83
     - inverting

A chain with an odd number of flops returns its pattern inverted, because every
scan flop's output is inverted. Chains 0 to 7 return it upright and chain 8
inverted. The ``clk`` chains hold the 49 spare flops as well, 49 flops more
than in release 1.2 (1,258 each in chains 0 to 6 and 1,253 in chain 7), so
chain 7 no longer inverts. Release 1.3.2 moves the spare flop that holds
``request_seen`` from chain 7 to chain 8, between ``cfg_req_history[1]`` and
``cfg_req_history[0]``. Chain 7 then holds 1,259 flops and inverts, and chain
8 holds 84 and returns the pattern upright (``make scan-shift`` on the release
1.3.2 patch). Hold ``scan_en`` at 0 in functional operation.

Spare cells and late changes
----------------------------

From release 1.3 the block holds 49 groups of spare cells in its base layers,
so that a late change to the logic can be made in metal alone, with the
outline, the pins, the placement and the fill unchanged. The specification
gives the contents of a group and how the groups are placed (see Spare cells).
Every standard cell lies within 20 um of a group, and ``make check-spares``
holds the final database to that.

.. list-table:: Spare inventory as the flow places it (``make check-spares`` on a tree-stage trial database)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx4``
     - 49
     - a register bit, on a free-running ``clk`` leaf and in a scan chain
   * - ``AND4x1``
     - 98
     - decode, zero and one tests
   * - ``INVx2``
     - 98
     - inversion
   * - ``NAND2x1``, ``NOR2x1``, ``OR4x1``, ``AO21x1``, ``OA21x2``,
       ``AO22x1``, ``XOR2x1``, ``BUFx2``
     - 49 each
     - decode, set and clear terms, multiplexer and compare bits, delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 49 each
     - each group's own constants

A change fits the spares when its new logic, mapped onto these cells, needs no
more of a kind than the groups within reach of the logic it joins hold, and
its new paths close on the wire that routing gives them. Release 1.3.1 took
31 gates and one flop from ten groups around the configuration registers, so
the release 1.3.1 layout leaves the spares below free.

.. list-table:: Free spares of release 1.3.1 (gates from ``make check-spares`` on the patched database of the ECO trial, flops from the patch)
   :header-rows: 1

   * - Cell
     - Free
   * - ``SDFHx4``
     - 48
   * - ``AND4x1``
     - 81
   * - ``INVx2``
     - 89
   * - ``AO21x1``, ``OR4x1``
     - 46 and 47
   * - ``NAND2x1``, ``NOR2x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``, ``BUFx2``
     - 49 each

Release 1.3.2 takes 32 gates and one flop more for the bridge and the
``STATUS`` mask, and four ``BUFx2`` for the scan enable delay, so its layout
leaves these spares free:

.. list-table:: Free spares of release 1.3.2 (``make check-spares`` on the patched database)
   :header-rows: 1

   * - Cell
     - Free
   * - ``SDFHx4``
     - 47
   * - ``AND4x1``
     - 79
   * - ``INVx2``
     - 87
   * - ``OR4x1``, ``AO21x1``, ``NAND2x1``, ``BUFx2``, ``AO22x1``, ``OA21x2``
     - 42, 43, 44, 44, 44 and 45
   * - ``NOR2x1``, ``XOR2x1``
     - 46 and 47

A metal-only change
~~~~~~~~~~~~~~~~~~~

Release 1.3.1 shows the procedure, and ``eco/no_cutoff/`` holds every file
of it. A change of your own takes a folder of its own beside it.

#. Write the change as patches to ``rtl/``, ``model/``, ``tb/`` and
   ``tests/``. ``make eco-source`` applies them to a copy in
   ``build/eco/src/`` and stops on any hunk that does not apply exactly, so
   the frozen sources stay as the base was built.
#. Run ``make eco-model``, ``make eco-bench`` and ``make eco-function`` on the
   copy: the model, the testbench and the function groups of sign-off,
   mutants included.
#. Run ``make eco-synth``. Its netlist is ``files.synth`` in the ECO's
   sign-off configuration, so the equivalence check compares the patched
   layout with the new function.
#. Write the mapping script (``eco.tcl``). It names the registers whose next
   state changes, writes the new terms as spare gates over nets that the base
   already has, and moves each register's data input onto its new net. A gate
   that joins a path the base already times should take the spare next to its
   register, as ``reserve`` does, before the rest of the patch takes any.
#. Run ``make eco-layout``. It opens ``build/plaice_ie/6_final.odb``, runs the
   mapping, stops if any cell was added, removed, moved or resized, reroutes
   every net whose pins changed and writes the final stage, the GDS and the
   views into ``build/eco/``. For release 1.3.1 the routing took 21 minutes.
#. Run ``signoff run signoff/plaice_ie_eco.toml``, then ``make eco-report``
   for the spares used, the metal by layer, the new paths' slack at SS, TT
   and FF and a picture, and ``make eco-views-refresh``. Commit the views.

From release 1.3.1, ``make signoff`` runs all of this after building the base, and in release 1.3.2 it applies both changes in turn.
Sign-off's ``frozen`` check compares the patched layout with the base's final
database. It holds the standard cells, the RAMs, the taps and the fill to the
same masters and places (``base_layers``), the pin shapes (``pins``) and the
die and core (``outline``), so that only the layers from the first metal up
may change. It does not limit which nets are rerouted, and the detailed router
moves some neighbours of the patch (six in release 1.3.1). ``equiv`` and
``rtl`` prove the new function, and timing, hold, slew and the routing checks
run on the patched layout as on any other.

The views change with every ECO, even where the ports' timing does not, so
the chip takes the new abstract and timing models and times the block again.
The clock latencies, the port budgets and the supply straps stay as the base
had them.

A change the spares cannot carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that needs more cells than the spares within reach, a wider
register than the spare flops near it allow, or a path that the spares'
wire does not close, needs a new placement. Every mask then changes, and on
this machine the flow from synthesis to the final database takes about four
and a quarter hours at 8 threads (the release 1.3 build, with 2 hours 14
minutes of detailed routing and 77 minutes of routed ECO). The clock tree, the
hold repair and the balance rounds are rebuilt, and the clock latencies, the
port slack and the timing views change, so the chip must take the new views
and time the block again.

Sending records
---------------

The import ports hold off a record for a cell that is already filled in the
current step until the next step starts, and every record behind it waits. The
network interface and the atom memory must therefore send all records of one
step on a port before any record of the next step on that port.
