plaice-ie specification
=======================

plaice-ie is the pair-interaction engine of one compute tile of a molecular
dynamics accelerator. Each tile owns a sub-box of 2 x 2 x 2 cells. You load the
atoms of those eight home cells, and the network interface delivers the halo,
which is the 56 cells around the sub-box. The engine then evaluates every
ordered pair of a home atom with an atom in one of its 27 neighbor cells, and
returns one force vector per home atom. Forces are added to the home atom only,
so no force travels back to a neighbor tile. Cells are one cutoff wide and hold
at most 32 atoms.

The block is hardened flat as one level, ``plaice_ie``, on ASAP7 at 1.0625 GHz
(941 ps) at the slow corner (SS, 0.63 V, 100 C). What you see at the ports and
registers is specified in :doc:`interface`. This document covers the data
flow, the arithmetic, the pipeline, the memories, the clocks and resets, the
floorplan and the budgets behind them.

Data flow
---------

A step begins when you write the start bit of the control register. The import
unit then accepts home records on the north edge and halo records on the west
edge, and writes them to the home RAM and the seven halo RAMs. A fill
scoreboard marks a cell as filled once its last record is written.

The sweep sequencer picks the lowest-numbered home cell that has not been swept
and whose 27 neighbor cells are all filled. It loads a group of up to ``SLOTS``
of its atoms into the match slots, then streams the 27 neighbor cells past
them, one record per cycle. Every slot runs the coarse distance check on the
streamed record. Records that match at least one slot of a lane enter that
lane's pair queue, and the lane's arbiter feeds one pair per cycle into its
force pipeline. The pipeline computes the exact cutoff test, the kernel and the
three force components, and the accumulators add them into the home atom's
sums. When the last pair of the group has been accumulated, the sums drain over
the force port on the east edge and the next group starts. The step ends once
all eight home cells are swept.

The slots are split into two lanes. Lane 0 owns the even slots and lane 1 the
odd slots. Each lane has its own lane front, pair queue, arbiter, force
pipeline, kernel RAM and accumulators, so an accumulator has exactly one writer
and the lanes are mirror images in the floorplan.

Cells, records and indices
--------------------------

A halo cell is numbered by its position in the 4 x 4 x 4 block of cells that
the sub-box and its halo form, as ``{z, y, x}`` with two bits each (x in bits
1:0). The eight cells with every coordinate in 1 or 2 are the home cells and
are illegal as halo cell numbers. A home cell is numbered ``{z, y, x}`` with one
bit each, and lies at position (x + 1, y + 1, z + 1) of the 4 x 4 x 4 block.

A record is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - x offset within the cell
     - unsigned, one cell is 2^16
   * - 31:16
     - y offset
     - unsigned
   * - 47:32
     - z offset
     - unsigned
   * - 63:48
     - interaction coefficient
     - two's complement

The home index of a home atom is ``{home cell, atom}`` (3 + 5 bits), where the
atom number is the order in which its record arrived within its cell.

Arithmetic
----------

All values are two's complement. Every rounding is a floor, done by an
arithmetic right shift (written ``>>>``). A pair of home atom h and neighbor
atom n, where the neighbor cell lies at (cx, cy, cz) in {-1, 0, 1} from the home
cell, is evaluated as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - dx, dy, dz
     - ``65536 * cx + n.x - h.x`` (likewise y, z)
     - 18 bits
   * - r2
     - ``(dx*dx + dy*dy + dz*dz) >> 12``
     - 24 bits unsigned
   * - pass
     - ``r2 < cutoff``, strictly
     - 1 bit
   * - segment, t
     - ``r2[19:15]``, ``r2[14:0]``
     - 5, 15 bits unsigned
   * - c0, c1, c2
     - kernel word bits 17:0, 33:18, 45:34 of entry ``segment``
     - 18, 16, 12 bits
   * - p2
     - ``(c2 * t) >>> 15``
     - 12 bits
   * - a1
     - ``c1 + p2``
     - 17 bits
   * - p1
     - ``(a1 * t) >>> 15``
     - 17 bits
   * - k
     - ``c0 + p1``
     - 19 bits
   * - s
     - ``(h.coef * n.coef) >>> 16``
     - 16 bits
   * - f
     - ``(k * s) >>> 16``
     - 18 bits
   * - Fx, Fy, Fz
     - ``(f * dx) >>> 12`` (likewise y, z)
     - 22 bits
   * - sums
     - ``sum_x = (sum_x + Fx) mod 2^32`` (likewise y, z)
     - 32 bits

Each width holds every value its inputs can produce, so no step saturates or
wraps except the sums. A pair that fails the exact test adds nothing. A pair of
an atom with itself is skipped before the test. Two different atoms at the same
place pass and add zero, because every difference is zero.

The test is a strict comparison so that r2 never reaches 2^20 when it passes.
With the largest legal cutoff of 2^20, a pair at exactly one cell width has
r2 = 2^20 and fails, where it would otherwise read segment 0 and argument 0, the
kernel value at zero distance.

Because the sums wrap and addition modulo 2^32 is associative, the result does
not depend on the order in which pairs are evaluated.

Kernel table
------------

Each lane holds the kernel in its own 32 x 46 RAM. Entry ``e`` covers
``r2`` from ``e * 2^15`` to ``(e + 1) * 2^15 - 1`` and evaluates
``c0 + c1 t / 2^15 + c2 t^2 / 2^30`` in Horner form. Both tables are written
through one register window (see :doc:`interface`), so they always hold the
same values once every field of an entry has been written.

Coarse check
------------

Each slot checks every streamed record against its home atom with the upper
bits of the offsets only, so that the check fits one cycle at the slot. For each
axis,

* ``D = 32 * cx + n.x[15:11] - h.x[15:11]`` (7 bits, from -63 to 63),
* ``a = max(|D| - 1, 0)``,

and the record matches when ``ax*ax + ay*ay + az*az < coarse_limit``, where
``coarse_limit = (cutoff + 1023) >> 10`` is computed when the cutoff is written.

The check never rejects a pair that the exact test passes. Write
``n.x = 2048 * n_hi + n_lo`` and likewise for h. Then
``dx = 2048 * D + (n_lo - h_lo)`` with ``|n_lo - h_lo| <= 2047``, so
``|dx| >= 2048 * a``. If the exact test passes, ``dx^2 + dy^2 + dz^2 < 4096 *
cutoff``, hence ``2^22 * (ax^2 + ay^2 + az^2) < 2^12 * cutoff`` and the sum of
squares is below ``cutoff / 1024``, which is below ``coarse_limit``. The model
also proves this by enumerating every triple of D and the smallest cutoff at
which the exact test can pass (``make model``), and shows the enumeration
failing on a check that uses ``a = |D|``.

The check only sets throughput. On the stated workload it passes a share p of
the pairs that is given, with the exact test's share, in the throughput table
below.

Pipeline
--------

The front end runs at one record per cycle and every stage in it obeys the
stall. The lanes run behind the pair queues and never stall.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - R0
     - sequencer
     - read address and RAM select, registered onto the RAM pins
   * - R1
     - RAM
     - registered read data
   * - S0
     - stream register
     - record, cell offset, self-cell flag, atom number, valid; one copy per
       lane
   * - S1
     - match slots
     - coarse check and self-pair test, one registered match bit per slot;
       the lane's copy of the record moves along beside it
   * - S2
     - lane front
     - record, cell offset and the lane's match mask; pushed into the pair
       queue at the next edge when the mask is not zero and the front is not
       stalled
   * - Q
     - pair queue
     - ``QUEUE_DEPTH`` entries of record, cell offset and mask
   * - A
     - arbiter
     - holds the head entry and issues its lowest remaining match bit each
       cycle; on the last bit it loads the next entry in the same cycle
   * - F1 to F15
     - force pipeline
     - operand select, differences, squares, r2, exact test, kernel read,
       Horner steps, scale, axis products (see below)
   * - ACC
     - accumulators
     - read, add and write the slot's three sums in one cycle
   * - D
     - drain
     - one slot per cycle to the force port after the group barrier

The arbiter's head entry is loaded from the queue, or straight from the lane
front when the queue is empty, so a lane with an entry waiting never idles.
An entry therefore costs exactly as many cycles as it has match bits.

At the slow corner a product wider than about 10 bits does not fit one stage
with its adder tree, so every such product is split over two stages. The first
stage forms the partial products (radix-4 Booth rows, or half the cross terms
for a square) and reduces them to carry-save form, and the second adds the two
rows. The Horner additions ride in the product trees: adding ``c1 * 2^15`` as
one more row of ``c2 * t`` gives a1 directly, because a floor by ``2^15`` is
unchanged by adding a multiple of ``2^15``, and ``c0 * 2^15`` does the same for
k. The force pipeline then has 15 stages. It keeps a valid bit and the lane's
slot number in every stage, and reports itself busy while any stage is valid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - register the issued pair (record, cell offset, slot)
   * - F2
     - select the home record of the slot
   * - F3
     - dx, dy, dz, their magnitudes and a flag for a distance of one cell or
       more; coefficient product rows
   * - F4
     - s; the three squares and their sum in carry-save form
   * - F5
     - r2, kept to 20 bits with a flag for 2^20 or more
   * - F6
     - exact test; kernel RAM read at the segment
   * - F7
     - kernel word
   * - F8, F9
     - ``c2 * t + c1 * 2^15``, then a1
   * - F10, F11
     - ``a1 * t + c0 * 2^15``, then k
   * - F12, F13
     - ``k * s``, then f
   * - F14, F15
     - three axis products, then the shift and sign extension to the
       accumulators

A pair whose distance on any axis is one cell or more always fails the exact
test, because the cutoff is at most 2^20. The pipeline uses that to keep r2 to
20 bits.

Stall
-----

One stall freezes the front end. It is the OR of four cause registers:

.. list-table::
   :header-rows: 1

   * - Cause
     - Set at an edge when
   * - queue full, lane 0 and lane 1
     - the queue will hold ``QUEUE_DEPTH`` entries after that edge
   * - no eligible cell
     - the sequencer will wait for an eligible home cell after that edge
   * - drain held
     - a force word was presented at that edge and not accepted

The OR is taken with no register after it. In the cycle after a cause is
registered the stall therefore holds S0, every slot's match bit and record
copy, and both lane fronts, and a held lane front pushes nothing. Because a
cause is loaded from the occupancy that the queue will have after the edge, the
lane front can push no entry after its cause is registered, and the level that
raises the stall is the declared depth itself. The pair queues, arbiters, force
pipelines and accumulators keep running, so a full queue always drains and
releases the stall.

The cause registers are replicated for each region that the stall drives: the
sequencer, the stream register, the slots of each lane and each lane front.
Every region takes the OR of its own copies straight into its clock gate
enables. The copies carry a keep attribute so that synthesis does not merge
them. Neither the stall nor the stream broadcast carries a multicycle or false
path.

RAM reads under the stall
~~~~~~~~~~~~~~~~~~~~~~~~~

A RAM output changes at every edge at which the RAM reads and is unknown after
an edge at which it does not, so the output is held by reading again. The
sequencer tags every read with the position of its record in the stream. S0
takes the RAM output only when the stall is low, the read was not displaced by
an import write, and its tag is the next position that S0 expects. After every
edge the sequencer reads the record after the one in flight if that record will
be taken, and otherwise reads again the record that S0 expects next. The
decision uses the registered stall, so a stall costs at most one bubble after
it ends (one after a stall of one cycle or of an odd length, none after an even
length). A read lost to an import write is repeated in the same way and costs
one bubble.

Group sequence
--------------

For each home cell that becomes eligible, the sequencer runs one group for each
``SLOTS`` of its atoms, in atom order. A home cell with no atoms is marked swept
with no group. A group runs these phases:

#. Load: clear the lanes' sums, and read the group's home records into slots
   0 to n - 1 through the stream register, one a cycle. Slot k holds atom
   ``g * SLOTS + k`` of the cell in group g, and lane k mod 2.
#. Stream: read the 27 neighbor cells in the order dz, dy, dx, each from -1 to
   +1 with dx fastest, and within a cell in atom order. A cell with no atoms
   adds no record.
#. Barrier: wait until the front end, both queues, both arbiters and both
   force pipelines are empty.
#. Drain: present the sums of slots 0 to n - 1 in slot order on the force
   port, with the home index of each slot's atom.

After the last group of the eighth home cell the step is done.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - home RAM
     - ``fakeram_256x64``
     - 8 home cells x 32 records, at the home index
   * - halo RAM 0 to 6
     - ``fakeram_256x64``
     - 8 halo cells x 32 records each
   * - kernel RAM 0 and 1
     - ``fakeram_32x46``
     - one kernel table for each lane

The 56 legal halo cell numbers, in increasing order, take the halo slot numbers
0 to 55. Halo slot i is held in halo RAM ``i / 8`` at rows
``(i mod 8) * 32`` to ``(i mod 8) * 32 + 31``, one row per atom.

Every macro is single-ported and sits behind its own wrapper, which gives a
write priority over a read in the same cycle. The import unit writes a home or
halo RAM while the sequencer reads another, or the same one. A read that meets
a write on its RAM is lost and repeated (see above), which costs a bubble but
never a stall. A filled cell takes no more writes, so no read ever meets a
write to the same cell. The kernel RAMs belong to the configuration registers
while no step is active and to the force pipelines during a step.

The macros have a typical Liberty view only, so timing carries a 10% derate on
them, and every figure that rests on them is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - 941 ps
     - 5 ns
     - everything but the configuration bridge's own side
   * - ``cfg_clk``
     - 4 ns
     - 5 ns
     - the configuration port registers

The clocks are asynchronous. A configuration access crosses by a four-phase
request and acknowledge with two-flop synchronizers on both, and address, write
data and read data are held stable while they cross.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is asserted asynchronously and released through a reset synchronizer of
its own domain. ``rst_n`` also enters the ``cfg_clk`` domain through a second
reset synchronizer, so that the bridge sees a ``clk`` reset however short it
is. Only the synchronizer flops have an asynchronous reset, because no ASAP7
scan flop has one. Every other register is reset synchronously by its domain's
synchronized reset, or not at all.

Ready outputs, ``force_valid`` and ``cfg_ack`` are gated by the synchronized
reset of the logic behind them. Because a synchronized reset asserts
asynchronously, these outputs fall in the cycle in which the reset is asserted,
and no transfer completes at the next edge. ``cfg_ack`` is also held low while
the ``clk`` domain is in reset.

Request synchronizers come out of reset at 1, not 0, so that only a low that
really crossed can satisfy the guard that follows (see the bridge rules in
:doc:`interface`).

Clock tree
~~~~~~~~~~

Each clock gets one tree, built with the clock gates and the registers as its
sinks, without the tree builder's dummy loads. The stage then works on the tree
in this order:

#. Each RAM is hung on the tree through a driver of its own (see below), ahead
   of the balancing, because its driver loads the tree net above many
   registers.
#. A gate whose own tree has three levels of buffers drives the second level
   itself, and its root buffer is removed.
#. Below each gate, two leaves of one parent merge, nearest first, while the
   merged leaf holds at most 24 registers within 40 um.
#. Every buffer below a gate of ``clk`` is sized to the smallest of BUFx4,
   BUFx8 and BUFx12f that keeps the pins it drives within 30 ps at the slow
   corner, one size up a round.
#. Each gate is sized up, within ICGx1 to ICGx8DC, while its output slew
   exceeds 25 ps at the slow corner.
#. The buffers below the gates of ``clk`` whose groups end after the 90th
   percentile of the groups go back to BUFx12f, because the latest group sets
   the end of the window that the routed ECO balances to.
#. A gated group that is 24 ps or more ahead of the median of the groups gets
   a BUFx4 in front of its gate, one more a round.
#. The free-running registers of each leaf are moved behind a chain of buffers,
   one more a round, until the leaf lies within 12 ps of the median arrival of
   the gated registers. The last stage of a chain is a BUFx4 and the stages
   before it are BUFx2.
#. Each RAM is aimed again at its launching registers and adjusted.
#. Clock pins over the slew bound are repaired (see below).
#. The scan chains are stitched again along the tree (see `Modes and scan`_).

Clock wires are estimated on M5, the layer the tree uses. The constraints are
read again after the tree, so that the port budgets count from its mean
arrival.

Breakdown of the tree
^^^^^^^^^^^^^^^^^^^^^

``make clock-breakdown`` (``scripts/clock_breakdown.tcl``) splits the clock
network, the register clock arrivals and the hold buffers of a final database
into their parts, one corner a session, and adds the power of each part from
the sign-off run's power table. Arrivals are taken midway between the early
and the late arrival at the slow corner. Hold buffers are counted by the
endpoint with the least hold slack below each chain of them, at the fast
corner, and by the clock groups of that endpoint's worst path, where a clock
group is the gate nearest above a register, or the tree net above its balance
chain for a free-running one. Every ``make signoff`` writes the breakdown at
SS and FF into ``build/own/``.

This document carries no breakdown figures of its own, so that none of them
is older than the release the README reports. Each release build's figures
stand in its run record: those of release 1.0 and 1.1, which led to the leaf
merging, the gate and leaf sizing, the restitched scan chains and the routed
balance, in "Clock tree and hold recovery" and "Release 1.1", and those of
release 1.2 in "Clock balance rounds and port hold".

RAM clocks
^^^^^^^^^^

The RAM clock pins are taken off the clock nets before the tree is built. Each
RAM is then hung on a net of the tree as built, through a BUFx8 of its own, so
that it is clocked ahead of the registers that launch into it. The fakeram
inputs need 50 ps of hold at every corner, and a RAM clock pin loads 25 fF,
forty times a flop's, so a RAM that shares a leaf with registers both slows
that leaf's edge and follows its delay.

The target of a RAM is the mean clock arrival of its launching registers, less
15 ps, at the slow corner. The first net is the latest one within 40 um of the
RAM's clock pin that arrives 40 ps ahead of the target. A RAM that then comes
out more than 5 ps late moves to an earlier net, and one that is 20 ps or more
early gets a BUFx4 in front of its driver, in rounds. Each RAM therefore
arrives 10 to 35 ps ahead of its launching registers at the slow corner.

In the previous tree each RAM sat in a register leaf, and the balance delayed
the whole leaf towards the median of the gated registers. Most launching
registers sit behind clock gates with shallow trees, such as the import unit's
request gates, so that median (331.9 ps at the slow corner in the trial tree
stage) lies 9 to 36 ps after the mean of each RAM's launching registers. The
last buffer of each balance chain, a BUFx4, then drove one or two RAMs (up to
53 fF) and took 44 ps at the fast corner, against 15 ps for a lightly loaded
stage. The home RAM's clock thus arrived about 38 ps after its launch, and hold
failed by 9.8 ps at the fast corner.

The table gives each RAM's clock arrival less the mean arrival of its launching
registers, taken midway between early and late. *Before* is the extracted final
database of the earlier build (``build/plaice_ie/6_final.odb`` with its SPEF,
flow of commit 4290784). *After* is the global-route stage of a trial of this
tree on the same placed database (global-routing estimate).

.. list-table::
   :header-rows: 1

   * - RAM
     - Before, slow (ps)
     - Before, fast (ps)
     - After, slow (ps)
     - After, fast (ps)
   * - ``g_ram[0]`` to ``g_ram[6]`` (halo)
     - +35.2 to +66.4
     - +14.1 to +37.5
     - -22.1 to -16.8
     - -17.1 to -7.3
   * - ``g_ram[7]`` (home)
     - +33.0
     - +15.4
     - -29.4
     - -14.1
   * - ``g_lane[0]`` kernel RAM
     - +51.1
     - +23.7
     - -14.9
     - -13.2
   * - ``g_lane[1]`` kernel RAM
     - +32.1
     - +14.1
     - -15.6
     - -6.4

The hold buffers in the fan-in of the RAM inputs fell from 1,078 to 332 at the
global-route stage.

In the release run (``make signoff`` from an empty build folder at commit
c5321a7) the tree stage hung each RAM between 1.5 ps late and 12.4 ps early
against its target, with three delay buffers in one round, and sign-off found
no hold miss at any corner (+1.9 ps at FF, +5.5 ps at SS).

Clock pin slew
^^^^^^^^^^^^^^

Sign-off holds every register clock pin to 60 ps at the typical corner, but the
flow loads only the slow and fast corners. A typical corner in the flow would
make every repair time three corners, and OpenSTA's slew limit has no form per
corner, so the 60 ps would bind the slow corner too. Instead the tree stage
holds every register and RAM clock pin to 54 ps at the slow corner.

The limit is derived as follows. The parasitics come from one set of rules at
every corner, and cells only slow down from the typical to the slow corner, so
a pin's slow-corner slew is never below its typical slew. On clock pins above
25 ps the ratio ran from 1.04 for leaves whose slew is set by the wire to 1.51
for those set by the driver. Routing raised the placement estimate of the 469
clock pins above 35 ps by at most 9% (one pin by 16%, at 42 ps). A pin held to
54 ps at the slow corner thus stays under 59 ps at the typical corner.

After the RAMs are hung, the stage measures every register and RAM clock pin at
the slow corner and repairs each net that has a pin over the limit. A driver is
sized up within BUFx4, BUFx8 and BUFx12f, or a clock gate within its sizes,
first. A BUFx12f gets a twin, fed from its own input and placed among the slow
pins, that takes those pins (the farther half, if every pin is slow), so that
no pin gains a stage. A buffer fed by a clock gate, or a gate at ICGx8DC, gets
a BUFx12f in front of the slow pins instead. You can find the clock pins still
over the limit in the stage's log, counted once hold is repaired.

In the release 1.0 build 24 pins ended between 54 and 56.3 ps at the slow
corner, and sign-off read 59.5 ps at the typical corner on
``u_import.u_home_buffer.g_entry[0].data[25]``, 0.5 ps under the limit. The
bound above rested on ratios measured on earlier databases, and nothing held
the pins once they were routed.

Clock pin slew after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed ECO reads the extracted parasitics of the routed database, counts
every register and RAM clock pin over 55 ps at the slow corner, and repairs
those nets ahead of the other repairs, as the tree stage does. A resized driver
keeps its net's extracted parasitics, so sizing rounds go on until a net is
split. The changed nets are routed again with the hold buffers, and once the
ECO's own extraction is read, the stage fails without writing its database if
any pin is still over 55 ps. A pin over the bound is also a reason for the ECO
to run at all.

The bound was derived on the release 1.0 build, each corner in a session of
its own, over all 10,162 register and RAM clock pins. Their typical slew was
0.65 to 0.955 of their slow-corner slew (median 0.736). Behind a BUFx4 the
ratio was near 0.70, but behind a BUFx12f it reached 0.955, because the long
wire sets the edge almost alike at both corners (62.3 ps slow, 59.5 ps typical
on the pin above). A pin held to 55 ps at the slow corner therefore stays at or
below 52.5 ps at the typical corner. From the tree stage's estimate to the
extracted final database, the pins over 45 ps grew by up to 10.7% (median 2%),
so a tree-stage bound of 49.5 ps would keep them within the routed bound. The
tree stage keeps its 54 ps, and the routed ECO repairs the rest.

On a copy of the release 1.0 routed database, the stage found 61 pins over
55 ps, sized three drivers up and split one net. After routing and extraction
no pin was over 55 ps at the slow corner (worst 54.1 ps), and the worst at the
typical corner read 46.0 ps, in a session of its own.

The clock gates were not the cause of the earlier misses. Every pin over 60 ps
in the signed-off database sat on a free-running leaf whose last balance buffer
also drove a RAM, such as ``g_lane[1].u_lane.g_slot[6].u_slot.match``, or on a
leaf of the ``u_drain`` word gate that reaches 60 um from its driver.

.. list-table::
   :header-rows: 1

   * - Group (worst typical-corner slew, ps)
     - Signed off
     - Tree stage
     - Global route
   * - free-running, lanes
     - 108.8
     - 36.5
     - 40.5
   * - free-running, sequencer
     - 102.6
     - 37.4
     - 41.9
   * - free-running, import unit
     - 91.2
     - 36.5
     - 40.4
   * - RAM clock pins
     - 86.8
     - 26.4
     - 28.9
   * - ``u_drain`` word gate
     - 77.1
     - 42.9
     - 47.0
   * - ``u_import`` home request gate
     - 24.2
     - 52.6
     - 35.9
   * - lane stream gates
     - 27.7
     - 44.9
     - 89.1
   * - every other gate
     - 47.6
     - 48.5
     - 58.5

In the release run the tree stage's slew pass mended 217 pins over 54 ps in
one round (11 drivers sized up, one split), 12 pins ended at most 54.1 ps after
hold repair, and sign-off read at most 43.9 ps at the typical corner on all
10,159 register clock pins (``u_import.halo_write_data[49]``). The figures by
group below come from the trial and were not taken again on the release
database.

*Signed off* is the extracted final database of the earlier build. The other
two are the trial of this tree (the tree stage with placement estimates and
the global-route stage with the global-routing estimate), each timed with the typical
Liberty alone. The lane stream gates' 89.1 ps at global route comes from one
leaf whose sinks lie 50 um from its driver. The same leaf read 86.3 ps at the
earlier build's global route and 27.7 ps once routed and extracted, so the
global-routing estimate overstates it. It has not been checked after routing.

Results
^^^^^^^

Both builds start from the same placed database. *Before* is the earlier build
(flow of commit 4290784), *after* is the trial of this tree, run on 4 threads. Timing, hold buffers and cells come from each stage's reports and
log. Slews and skews come from one session per corner on the stage's database,
with the stage's estimate. Skew is the spread of register clock arrivals at the
slow corner. Port skew is the largest distance of a port register from the mean
arrival at the slow corner, against a limit of 47.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage, before
     - Tree stage, after
     - Global route, before
     - Global route, after
   * - setup WNS, slow (ps)
     - +14.2
     - +20.8
     - +7.1
     - +13.9
   * - hold WNS, fast (ps)
     - -3.3
     - +0.7
     - +4.8
     - +5.3
   * - hold endpoints failing
     - 4
     - 0
     - 0
     - 0
   * - hold buffers added
     - 7,489
     - 7,152
     - 768
     - 603
   * - logic cells
     - 74,374
     - 74,017
     - 75,141
     - 74,624
   * - clock pin slew, typical (ps)
     - 102.2
     - 52.6
     - 111.9
     - 89.1
   * - clock pins over 60 ps, typical
     - 110
     - 0
     - 60
     - 5
   * - skew, slow (ps)
     - 82.3
     - 85.7
     - 88.8
     - 87.5
   * - port skew, slow (ps)
     - 45.7
     - 33.6
     - 45.8
     - 33.1

Balance after routing
^^^^^^^^^^^^^^^^^^^^^

The tree stage balances the gated groups and the free-running leaves on
placement estimates, and routing moves them apart again: in the first release
1.1 build the gates' clock pins spread from 159.7 to 214.1 ps at the slow
corner, and the free-running registers came out 11 ps after the gated ones on
average, because their chains of BUFx2 slow down most once routed. The routed
ECO therefore balances the groups of ``clk`` again on the extracted
parasitics, ahead of its other repairs.

Arrivals are taken midway between the early and the late arrival at the slow
corner, as ``make check-targets`` takes them. The ECO runs up to two balance
rounds before it repairs anything else. Each round plans on the extraction of
the database that it opens, makes its changes, and routes the changed nets
with every other net held; the next round, or the repair, extracts the result
again. A round that finds nothing to change ends the balance.

#. A free-running leaf loses stages of its balance chain, nearest the
   registers first, until it ends at or below the latest gated register and
   its mean is nearest the mean of the gated registers. A gated group that was
   delayed at the tree stage and ends above that mean likewise loses delay
   buffers.
#. The window ends at the latest register that these steps leave, which the
   ECO cannot make earlier, and is 45 ps wide, 5 ps inside the 50 ps skew
   target. A gated group that starts below it gets BUFx2 delay buffers in
   front of its gate, as many as bring its earliest register into the window
   without taking its latest out, each counted at the delay that the delay
   buffers already in front of gates show (28.4 ps at the slow corner on the
   builds of 1a9c71c and 72052d6).
#. A step is left out where the paths that it slows would keep less than
   25 ps of setup slack at the slow corner: the paths launched by a delayed
   group, or captured by a group that is made earlier.

The repair then runs in up to three rounds, each routed and extracted before
the next one reads it. A round runs while a check fails, hold at FF is under
the 6 ps repair margin, or hold from an input port is under 7.5 ps. Routing a
round's buffers moves its neighbours' wires, and the long record inputs lose
or gain coupling: one halo input path went from +14.2 to +4.7 ps of hold at FF
that way in a trial. Sign-off also reads hold from input ports 1.39 ps lower
than the flow at FF, since it finds the port budgets' reference register with
one corner loaded (run record "Clock balance rounds and port hold"). While
hold is repaired, the registers that capture an input port within 11 ps
therefore carry 5 ps more hold uncertainty.

In the build of commit 1a9c71c, whose ECO balanced in one unrouted step, the
final database read 50.4 ps of register skew (243.2 to 293.6 ps): the plan
left a free-running leaf at 293.6 ps, held by the setup floor, while its window
ended at 289.9 ps, and routing moved the earliest group 2.7 ps below the
window. Hold at FF ended at +3.1 ps on an input port path.

In the release 1.2 build (``make signoff`` from an empty build folder, ECO of
commit 72052d6) the first balance round delayed 15 gated groups and took 36
chain stages out, the second took 4 more out, and the final database read
42.8 ps of register skew (247.1 to 289.8 ps, as the second round's plan
expected) and 269.2 ps of insertion delay at SS. Two repair rounds added 288
and 6 hold buffers, and sign-off read hold at FF of +6.2 ps, on a
register-to-register path.

Modes and scan
--------------

In ``func`` the scan enable is 0. In ``shift`` it is 1 and both clocks run at
200 MHz. Every flop except the synchronizer stages is a scan flop, in eight
chains on ``clk`` and one on ``cfg_clk`` (chain 8), and no chain crosses a
domain or ends on a synchronizer's first stage. The scan ports stand in the
RTL with the outputs tied low, and the flow stitches the chains. Clock gates are
ICG cells behind a wrapper, with their test enable on ``scan_en``.

Placement stitches the chains in bands across the core, so that the pins can be
placed next to their logic. Once the clock tree is built, the tree stage
stitches them again before hold repair. The flops of each clock are ordered by
clock group (the gate above them, or the tree net above a free-running leaf's
balance chain), the groups in bands of 21.6 um across the core, the leaves of a
group and the flops of a leaf each by nearest neighbour, and each chain takes
an equal run of that order. The chains keep their ports, the pads and the port
buffers. In the release 1.0 tree, 5,844 hold buffers sat on scan hops between
clock groups, because the two clocks of such a hop part near the root.

Each scan input is padded with eight ``BUFx2`` cells at its pin during
placement. The port budgets count from the register nearest the mean clock
arrival, and in release 1.0 the latest scan flop was clocked about 87 ps (slow)
and 52 ps (fast) after it (23.5 ps and 19.2 ps in release 1.1), so without the
pad a scan input's hold rests on its port wire, up to 100 um long, which the
global-route estimate puts slower than extraction finds.
In the first whole sign-off run ``scan_in[7]`` missed hold by 5.2 ps at the slow
corner that way. The pad gives about 79 ps at the fast corner and 150 ps at the
slow corner and costs 72 cells.

Throughput
----------

The stated workload is 8 home cells and 56 halo cells of 27 atoms each, at
uniformly random offsets, with the cutoff at 2^20 (one cell width). The halo
arrives at one record per cycle in the neighbors' send order: the 26 neighbor
tiles in the order of their direction (tz, ty, tx), each from -1 to +1 with tx
fastest, each tile's cells in increasing cell number, and each cell's records
in atom order. The home cells load at one record per cycle in cell order, from
the same cycle. ``tests/cases/workload.txt`` holds one such step.

A home cell of 27 atoms takes one group of 14 and one of 13, which put 7 and 7,
then 7 and 6 atoms on the lanes. Each group streams 27 x 27 = 729 records, and
the busier lane receives 729 x 7 x p pairs in the first group. On the workload
case the exact test passes 0.151 of the pairs and the coarse check 0.172 (p).
The budget below comes from the cycle model at ``SLOTS`` = 14 and
``QUEUE_DEPTH`` = 12 (``python3 model/cycle_model.py --slots 14``).

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Halo import before the first home cell is eligible, this send order
     - 760
   * - One group, on average, with barrier, drain and slot load
     - 1,148
   * - Whole step, cycle model, 16 groups
     - 19,120

The budget is 24,000 cycles, so about 20% is in reserve. The measured figure is
printed by the bench's workload run as ``FIGURE sweep_cycles N``, counted from
the start write's acknowledge to the last force record accepted, and entered in
the results table of the README with its run.

Pair queue depth
~~~~~~~~~~~~~~~~

The shared stall couples the lanes. While one lane's queue is full the other
lane receives no records, and if its queue runs dry it idles. The cycle model
(``model/cycle_model.py``) compares the shared stall with lanes that stall only
on their own queue, at the same depth, on the workload case with ``SLOTS`` = 14.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cycles per group
     - Coupling loss, mean
     - Coupling loss, worst group
     - Step cycles
   * - 8
     - 1,190
     - 4.3%
     - 9.3%
     - 19,794
   * - 12
     - 1,148
     - 3.2%
     - 7.0%
     - 19,120
   * - 16
     - 1,115
     - 2.1%
     - 5.0%
     - 18,605
   * - 24
     - 1,075
     - 0.5%
     - 2.6%
     - 17,964

Depth 8 is the smallest that keeps the loss under 10% of the group time in
every group, but only by 0.7 points in the worst group. ``QUEUE_DEPTH`` is set
to 12, which leaves 3 points in the worst group and keeps the loss against
unbounded queues at 8.3%. Even with unbounded queues a step takes 17,605
cycles, because the lanes idle while the sparse outer neighbor cells stream
past. The model charges one bubble for each one-cycle stall and each lost
read, takes 20 cycles for the force pipeline and accumulators, and holds
``force_ready`` high. The bench measures 19,144 cycles on the RTL in its
workload run, 0.1% over the model.

Sizing
------

``SLOTS`` is an even number from 12 to 20, planned at 16. The first synthesis
gave 68,763 cells at 16, against a planned 50,000, because the two force
pipelines and their accumulators take about 32,000 cells whatever ``SLOTS``
is. ``SLOTS`` = 12 would come nearest 50,000, but a 27-atom home cell then
needs three groups, and the cycle model puts the step at 23,142 of the 24,000
cycles. ``SLOTS`` = 14 is the smallest size that covers such a cell in two
groups (14 and 13 atoms), with the same sweep as 16, so it is used. The
planned size is corrected to about 65,000 placed cells (64,569 at the first
placement). The outline is sized from the synthesized netlist at 54%
utilization of the core less the keep-out.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fd1dacf, with ``SLOTS`` = 14 and ``QUEUE_DEPTH``
= 12. Placement, the clock tree and global routing met timing on it without an
RTL change, every bench run passes, and the mutant draw catches every mutant.
At 54% starting utilization the frozen netlist gave a core of 166.10 x
166.32 um and a die of 170.42 x 170.64 um (29,081 um2). A later RTL change
needs a reason from a report, a review or a failing test.

One change was made under the freeze, at commit 1fc7317. The coverage report
lists 169 next-cell sites in the sequencer that can never be reached: the home
cell is neighbor 13 of 27 and its bit is always set when the next-cell table
loads, so no search from the 13 neighbors before it reaches neighbors 14 to 26.
Synthesis could not see this, because the bit is a register, and kept 486 cells
(42.9 um2) for them in the sequencer alone. The search now forces the home
cell's bit, which changes no result, and an assertion fails any bench run that
loads the table for an empty home cell. Every bench run, the coverage run and
both mutant draws pass on the changed RTL, with ``FIGURE sweep_cycles``
unchanged at 19,144. The smaller netlist gives a core of 164.59 x 166.32 um
and a die of 168.91 x 170.64 um (28,823 um2).

A second change followed at commit 87e1f8f, with the RTL comparison of the
release run of commit c5321a7 as its reason. With the home cell's bit forced,
the search after neighbor 12 always finds neighbor 13, every search before it
finds a cell, and no search follows neighbor 26. Synthesis replaced those
register bits with constants, while the RTL registers had no reset, so the
comparison from matching start states saw their unloaded values reach the
stream's ``following`` and ``request`` fields. Entry 12 is now the constant
{1, 13}, entry 26 the constant 0 and the valid bits of entries 0 to 11 the
constant 1; only the bits that a search can change are registers. All nine
bench runs, the coverage run (99.2% of lines and branches) and both mutant
draws (30 of 30, 20 of 20) pass on it, with ``FIGURE sweep_cycles`` unchanged
at 19,144. Synthesis now keeps 65,080 cells (14,042 um2) against 64,271
(13,984 um2) at commit c5321a7: the sequencer 5,277 against 5,208, lane 1
27,230 against 26,542 and lane 0 26,866 against 26,695, the import unit
3,734 against 3,853. The lanes' RTL did not change; why ABC maps them
differently was not traced. The floorplan sizes the core from this netlist
to 165.35 x 166.32 um.

Start without a cutoff (release 1.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CUTOFF`` resets to 0, and no pair passes the exact test at a cutoff of 0, so
a step started before you write the cutoff sweeps the whole region and returns
zero force for every atom. From release 1.3.1 the block refuses such a start
and sets the error bit ``no_cutoff`` (bit 5 of ``ERRORS``), as :doc:`interface`
describes under Refused accesses.

The change is made as a metal-only ECO. The patched RTL is synthesized again
and mapped onto spare cells of the release 1.3 final database (see Spare cells),
so the logic change is kept small. In ``config_registers`` a comparison
of ``cutoff`` with zero gives one more refusal term, which is ORed into the
refusal and sets the new bit, and ``errors`` grows from five bits to six. No
register is renamed, and ``errors`` does not leave the module. A start needs no
further gate, because a refused access already starts nothing.

The frozen sources stay as they are, so that ``make`` still rebuilds the
release 1.3 database. The change is carried as patches in ``eco/no_cutoff/``,
and the ECO has a sign-off configuration of its own,
``signoff/plaice_ie_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-source``
     - copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to
       ``build/eco/src/`` afresh, applies the patches of each change that
       ``eco/eco.mk`` lists (``eco/no_cutoff/``, then from release 1.3.2
       ``eco/bridge_status/``) in name order, and writes ``build/eco/design.json`` with every RTL,
       bench and case path pointing into the copy. It fails if a hunk is
       rejected, needs fuzz or is already applied
   * - ``make eco-model``
     - the coarse check proof, the wrong-check proof, the case check and the
       model on every case file of the copy
   * - ``make eco-bench``
     - the copy's own ``tb/bench.mk`` run inside the copy, with the logs in
       ``build/eco/bench/``
   * - ``make eco-function``
     - ``make eco-source``, then the sign-off groups lock, design, bench,
       coverage and mutants of the ECO configuration
   * - ``make eco-synth``
     - synthesizes the copy's RTL with the frozen design's synthesis script
       into ``build/eco/plaice_ie/synth.v``, the ``files.synth`` of the ECO
       configuration, and skips the run while the patched sources and the
       script hash as before
   * - ``make eco-layout``
     - writes the gates of each listed change, in order, onto the spare cells of ``build/plaice_ie/6_final.odb``
       (building the base first if it is missing), fails if a cell was added,
       removed, moved or resized, drops the wires of every net whose pins
       changed and routes them with the routed ECO's rounds, then runs the
       final stage, the GDS and the views into ``build/eco/``
   * - ``make eco-report``
     - the spares used, the changed nets and their wire by layer, the
       slack of the paths through every used spare at SS, TT and FF (the
       scan enable buffers in ``shift`` mode, the rest in ``func``), and the
       picture of the patch, in ``build/eco/report/``
   * - ``make eco-views-refresh``
     - copies the patched layout's abstract and timing models into
       ``eco/bridge_status/views/``, which the ECO configuration's ``rebuilt``
       check compares with the built ones

The reference model treats a step whose cutoff is 0 as a refused start. It
returns no force word and an ``ERRORS`` value of 0x20 for that step, and the
step's transfers wait for the next step that starts, as records sent before
any start do. The ``errors`` field of a case file therefore takes values up to
0x3F. In the cutoff edge case file the fourth step is such a start with no
transfers, and the fifth step, at a cutoff of 1, still shows two atoms at one
place passing with r2 = 0. Release 1.2 ran the fourth step at a cutoff of 0,
where every force was zero.

The metal-only patch follows from the RTL change. Five registers get a new
next state and one is added, and every new term can be written over nets that
the release 1.3 netlist already has: the old data inputs of the five registers,
the register outputs named below and the ``clk`` domain's synchronized reset.
``z`` is 1 while every ``cutoff`` bit is 0 (21 flop outputs, all inverted, so
an AND of their ``QN`` pins), and ``n`` marks a refused start.

.. list-table:: Patch of release 1.3.1, by register
   :header-rows: 1

   * - Register
     - Next state, with the old data input written as the register's name
   * - ``step_start``
     - ``step_start & !z``
   * - ``step_active``
     - ``step_active & !n``, with ``n = step_start & z``
   * - ``done``
     - ``done_d | (n & (sweep_complete | done))``, where ``done_d`` is the old
       data input and ``done`` the register
   * - ``response_refused``
     - ``response_refused | (n & !kernel_data)``
   * - ``response_data[5]``
     - ``response_data[5] | (reset & !kernel_data & !command_write &
       is_errors & errors[5])``
   * - ``errors[5]`` (a spare flop)
     - ``n | (reset & errors[5] & !(decoding & command_write & is_errors &
       command_data[5]))``

``reset`` is the synchronized reset, high when released, ``is_errors`` the
decode of address 2 from the 12 ``command_address`` flops, and ``decoding``
and ``kernel_data`` two of the access state flops. Mapped onto the spare
cells, this takes 31 gates and the spare flop, from ten groups around the
configuration registers (``eco/no_cutoff/eco.tcl``). Sign-off's equivalence
check against the resynthesized netlist is the proof of the patch.

Each gate takes the free spare of its kind nearest the drivers of its inputs,
except the six gates that join an existing register path. The data of
``step_active`` and ``done`` comes from ``force_ready``, which already arrives
late in the cycle, so these gates (and those of ``step_start``,
``response_refused`` and ``response_data[5]``) take first the free spare
nearest the midpoint between their register and its old data driver. With
every gate placed by its inputs alone, the worst path through the patch read
+10.7 ps at SS on a trial database, and +76.5 ps with this choice (design
review DR-37).

Reproducible synthesis
~~~~~~~~~~~~~~~~~~~~~~

The committed views are compared with those of every build, so two builds of
one commit must give one layout. Before commit c247e37 they did not: the
mapped design after ABC was equal from run to run, but the steps after it
(splitting nets, ties and buffers, folding the stall cause copies into their
units) left wires and cells in an internal order that changed from run to
run, and numbering them then gave a differently named netlist on every run,
even from one folder in one environment. Placement and routing followed the
names, which is why the release run of commit c5321a7 found its timing models
over 1% from those of an earlier build of the same commit. Synthesis now sorts
the design objects by name before it numbers them and before it writes the
netlist. Two runs at once in two folders, and a third with another ``HOME``,
gave byte-equal netlists. The flow after synthesis runs at a fixed thread
count of 8.

Floorplan
---------

The eight 256 x 64 RAMs stand upright in two rows of four in the western two
thirds of the die, the north row against the north edge with the home RAM at
its west end under the home load pins, and the south row against the south
edge. Within each row the macros face in pairs, so that their pin edges open
onto two north-south channels where the RAM interface registers sit. The import
unit and the stream multiplexer fill the band between the rows next to the west
edge pins. The match array sits at the east end of that band at the center of
the die. Lane 0 fills the north-east quadrant and lane 1 the south-east, each
with its kernel RAM beside its kernel stage. The drain multiplexer sits at the
middle of the east edge, and the configuration bridge under its pins on the
north edge. The north-east corner holds an 18 x 18 um keep-out with no cells and
no routing on M1 to M4, and no pin lies within 20 um of it.

The RAMs, the keep-out and the pins are placed by script, and the logic is
left to the placer without fences. The sequencer and the import unit settle at
the top of the band and in the north row's two channels, not low in the band,
which follows their connections. Every pin of the import unit is in the north
half of the die (the home pins on the north edge over the north row, the halo
pins on the west edge at 115 to 124 um), its home buffer sits beside the home
RAM's pins and its halo buffer beside the halo pins. The sequencer's widest
bus, about 500 count and filled bits, comes from the import unit, and its eight
RAM read buses split evenly between the rows. The path with the least setup
slack in the first whole sign-off run runs from the ``force_ready`` pin on the
east edge to the sequencer's group registers 103 um to the west (+32.0 ps at
the slow corner), and a fence by the west edge would lengthen it by up to
40 um, an estimate from the distances that no fenced run has checked. The links
that a place lower in the band would shorten keep at least 166 ps of setup
slack already (out of a record RAM) and 384 ps (into one), and the sequencer's
stall copy reaches its 54 sinks with 100.3 ps. Fences are therefore not used.

.. list-table:: Unit placement on the final database of the first whole sign-off run
   :header-rows: 1

   * - Unit
     - Cells
     - Median center (um)
     - In the band's upper half
     - In the north row's channels
   * - ``u_sequencer``
     - 5,220
     - 66.6, 113.0
     - 85%
     - 11%
   * - ``u_import``
     - 3,465
     - 86.6, 122.2
     - 61%
     - 39%

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline comes from the synthesized netlist with its scan flops: 8,855 um2
of cells and 5,754 um2 of macros need 27,054 um2 of core at 54%, and the
18 x 18 um keep-out adds 324 um2. The core is therefore 164.59 x 166.32 um
(aspect 1.010), which is 54.0% full outside the keep-out at the floorplan.

Each RAM is 16.72 um wide. In each row the RAMs stand at x = 2.16, 38.99,
55.71 and 92.56 um, so the two channels between the facing pin edges are
20.1 um wide and the RAM band ends at x = 109.3 um, two thirds of the width.
The rows are 42 um tall, which leaves an 82 um band between them. The kernel
RAMs stand at x = 133.9 um, one in each lane's quadrant.

A register-to-register stage at the slow corner has the 941 ps period less
28 ps of uncertainty, about 30 ps of setup and about 100 ps of scan flop
clock-to-output, all under the 5% late derate, which leaves about 740 ps of
logic, or 20 to 24 cells. A RAM read leaves its output 240 ps after the edge
(218 ps with the 10% derate), so only the R1 multiplexer follows it before S0.
An input port with a 515 ps budget (halo import) leaves about 400 ps to its
first register, and an output with a 425 ps budget (force out) about 490 ps
from its last register, so every port is registered on the block side.

Repair margins
~~~~~~~~~~~~~~

The flow repairs hold at the tree stage on the placement estimate and at the
global-route stage on the global-route estimate. Nothing but the routed ECO
repairs the layout after that, so the global-route margin must cover what an
endpoint loses between the global-route estimate and the extracted layout.
The loss was measured endpoint by endpoint with ``scripts/hold_loss.tcl`` on
the stage databases of the first whole sign-off run (flow of commit 4290784),
each timed one corner at a time as sign-off does. Sign-off's extraction is the
same as the final SPEF, and these sessions give sign-off's figures exactly.

.. list-table:: Hold loss from global route to sign-off, fast corner, endpoints within 15 ps at global route (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - 95th percentile
     - Clock part, mean (worst)
     - Data part, mean (worst)
   * - RAM inputs
     - 80
     - 16.7
     - 13.8
     - 0.3 (7.1)
     - 4.0 (15.3)
   * - scan inputs
     - 4,777
     - 13.4
     - 4.2
     - -0.5 (8.4)
     - 0.9 (12.5)
   * - register to register
     - 1,268
     - 5.6
     - 2.4
     - -1.7 (3.5)
     - 1.2 (5.5)
   * - input ports
     - 128
     - 7.6
     - 4.7
     - -0.8 (2.5)
     - 1.6 (5.2)

The global-route estimate is slower than extraction for wires and for the tree
alike. The RAM inputs lose most because the import unit's write paths are long
(90 to 126 ps at the fast corner), so the same fraction is more picoseconds.
The routed figure of -4.3 ps once reported for that build was optimistic,
because 260 clock balance nets shared their names with their buffers and were
timed without parasitics. The whole loss arises between global route and
extraction.

A margin is judged by lifting every endpoint below it at global route and
charging each its measured loss. 25 ps on the RAM inputs lifts 337 of 698 and
leaves no RAM miss, where 15 ps leaves two. Registers and input ports miss
nowhere at 6 ps. Of the scan inputs, the two misses start at a ``scan_in``
port (see Modes and scan) and at a scan hop between the lanes (-2.9 ps), which
a margin could close only at 12 ps on every register, lifting 3,743 endpoints,
so it is left to the routed ECO. For setup, extraction gave back 16.3 to
42.0 ps on each of the 88 endpoints within 30 ps at global route.

.. list-table:: Repair margins
   :header-rows: 1

   * - Repair
     - Tree stage
     - Global-route stage
     - Routed ECO
   * - hold, RAM inputs
     - 25 ps
     - 25 ps
     - 6 ps
   * - hold, registers that capture an input port within 11 ps
     - 6 ps
     - 6 ps
     - 11 ps
   * - hold, every other endpoint
     - 6 ps
     - 6 ps
     - 6 ps
   * - setup
     - 10 ps
     - 0 ps
     - 0 ps

``repair_timing`` takes one hold margin, so the RAM clock pins carry the
difference as extra hold uncertainty while the hold repair runs, and the
constraints are read unchanged afterwards; the routed ECO does the same for the
registers that capture input ports (see Balance after routing). The 6 ps margin also covers the top
level, where flat timing can read a block's hold a few picoseconds worse than
the block alone.
The measured losses belong to one build, and the RAM figures to its tree. The
tree now clocks each RAM ahead of its launching registers (see Clock tree), so
the RAM margin is conservative for it.

Spare cells
-----------

From release 1.3 the base layers hold spare cells, so that a late change to
the logic can be made in metal alone. They stand in 49 groups of 15 cells,
each group in one row, fixed (``FIRM``) before the placer runs, so that
placement, repair and legalization work around them. The gates are marked
``dont_touch``. The flop is not, because the tree builder stops on a marked
flop, and it is the largest scan flop for that reason, since repair may size a
flop up and a fixed spare has no room to grow.

.. list-table:: Contents of one spare group
   :header-rows: 1

   * - Cells
     - Use
   * - ``TIELOx1``, ``TIEHIx1``
     - the group's own constants; every spare input is tied low
   * - ``SDFHx4``
     - a register bit, clocked and scanned
   * - two ``INVx2``
     - inversions
   * - ``NAND2x1``, ``NOR2x1``, two ``AND4x1``, ``OR4x1``
     - decode, and zero or one tests of a register (a 21-bit register needs
       seven ``AND4x1`` cells, from four groups)
   * - ``AO21x1``, ``OA21x2``
     - the set and clear term of a sticky flag
   * - ``AO22x1``, ``XOR2x1``
     - a multiplexer bit (with an inverter) and a compare bit
   * - ``BUFx2``
     - delay for a hold repair, or a buffer on a long new net

The groups are placed by ``flow/spares.tcl`` with the settings in
``flow/plaice_ie/spares.tcl``. A square grid of 26 um is laid over the core,
7 by 7 points, and each point takes the nearest free span of a row that holds
the group with a site to spare at either end. A point on a RAM, in its halo or
in the keep-out therefore moves to the row beside the macro's edge, so that
the channels and the rows along the RAMs get groups of their own, and the
keep-out, which has no rows, gets none. The rows are then sampled every micron,
and a group is added wherever a point would lie more than 18 um from every
group. On this floorplan the grid alone covers every row, so none is added. A
point in the middle of a grid square lies 13 um from the nearest grid row and
9.9 um from the end of a 6.3 um group, which is 16.3 um.

Each spare flop takes the ``clk`` root before placement, with its data input
tied low and its scan enable on ``scan_en``, so that the chains are stitched
through it by location like any other flop, and the tree builder clusters it
with its neighbours. The balance chains then leave some spare flops on a leaf
whose driver is farther than another leaf's, so the tree stage moves each
spare flop to the free-running leaf whose driver is nearest (Manhattan
distance from the driver's output pin to the flop's clock pin), once before
the clock pin slew repair and once after it, for the twins that the repair
adds. Leaves that hold only spare flops count. Most registers of the block are
gated, and the nearest leaf that clocks a working register lay up to 105 um
from a spare flop in a trial, which left clock pins at 113 ps of slew (design
review DR-35).

``make check-spares`` (``scripts/check_spares.tcl``, one of the own scripts of
``make signoff``) reads the final database and fails unless every group holds a
``TIEHIx1``, a ``TIELOx1`` and a scan flop, each tie drives only its own group,
the spare cells are at least 0.5% of the logic cells, every standard cell
(taps and fill too) lies within 20 um of a group's box, and each spare flop is
on the nearest free-running leaf of ``clk`` (within 1 um), in a scan chain from
a ``scan_in`` port, and on the scan enable. It counts a gate as free while its
inputs take its group's ties and its output drives nothing. On the placed
database, which has no clock tree yet, it failed as it must, with 49 problems
(no free-running leaf for any spare flop).

Power grid
----------

M1 and M2 carry the rails under every row. M5, M6 and M7 straps tie the rails
and the RAMs' M4 pins together, and M8 and M9 straps carry the chip grid. Every
M9 strap is a block pin, so the chip feeds the block over all of them. Signals
use M2 to M7, and the keep-out has no M1 to M4 shapes, rails included. The two
kernel RAMs have straps of their own on M5 to M7, which take the place of the
core straps over each RAM and its 2 um halo. The record RAMs hang on the core
M5 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - core
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - core
   * - M9
     - vertical
     - 1.6
     - 10.8
     - core, all pins
   * - M5
     - vertical
     - 0.12
     - 1.08
     - over each kernel RAM
   * - M6
     - horizontal
     - 0.288
     - 2.16
     - over each kernel RAM
   * - M7
     - vertical
     - 0.544
     - 2.16
     - over each kernel RAM

Static drop is counted from the M9 pins, with each RAM drawing its Liberty power
plus its full-rate power (3 mW on each 256 x 64 RAM and 1 mW on each 32 x 46
RAM). It must stay within 2% of the 0.7 V supply on VDD and on VSS. The flow
holds its own estimate to 1.6% at placement, which leaves room for the clock
tree and repair buffers that come later.

Current
~~~~~~~

The kernel RAMs set the grid. Each draws 4.0 mW on 68 um2, about 50 times the
power density of the standard cells around it, so the grid has to spread a
point load of 5.7 mA into the upper layers within a few microns.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
   * - kernel RAM (32 x 46), each
     - 4.0 mW
     - 5.7 mA
   * - record RAM (256 x 64), each
     - 6.0 mW
     - 8.6 mA
   * - standard cells, simulated workload
     - 23.4 mW
     - 33 mA
   * - standard cells, flow estimate
     - 27.2 mW
     - 39 mA
   * - whole block, simulated workload
     - 79.3 mW
     - 113 mA

The workload figures come from sign-off's power check on the final database
of commit 4290784. The flow estimate is described under Design-stage analysis.

Resistance
~~~~~~~~~~

The sheet resistances are the kit's. M8 and M9 have none in the platform, so
the flow takes the extraction rules' 8.4 and 8.9 mOhm per um of minimum width,
which is 0.336 and 0.356 ohm per square. Sign-off uses 0.401 ohm per square on
both.

.. list-table::
   :header-rows: 1

   * - Layer
     - Ohm per square
     - Strap
     - Ohm per um of strap
     - Via below
     - Cuts per crossing
     - Ohm per crossing
   * - M4 (RAM pins)
     - 0.487
     - 0.096 um bar
     - 5.08
     - none
     - none
     - none
   * - M5
     - 0.463
     - 0.12
     - 3.86
     - V4, 11.8 ohm per cut
     - 2 (on a RAM pin)
     - 5.9
   * - M6
     - 0.380
     - 0.288
     - 1.32
     - V5, 11.8 ohm per cut
     - 2
     - 5.9
   * - M7
     - 0.401
     - 0.544
     - 0.737
     - V6, 8.2 ohm per cut
     - 4 x 7
     - 0.29
   * - M8
     - 0.336 (0.401 in sign-off)
     - 1.6
     - 0.21 (0.25)
     - V7, 8.2 ohm per cut
     - 21 x 7
     - 0.056
   * - M9
     - 0.356 (0.401 in sign-off)
     - 1.6
     - 0.22 (0.25)
     - V8, 6.3 ohm per cut
     - 14 x 14
     - 0.032

V6 and V8 arrays are laid at a cut pitch of 0.078 and 0.114 um, in the core
grid and the kernel RAM grid alike, because pdngen's default arrays break the
deck's V6 and V8 spacing.

Drop budget
~~~~~~~~~~~

The first sign-off run, on the final database of commit 4290784 with M8 and M9
at a 21.6 um pitch and only core straps over the kernel RAMs, read 2.89% (20.2 mV) on VDD and 2.78% (19.4 mV) on VSS,
both at the lane 0 kernel RAM. The table follows the current from the M9 pins
to that RAM's pins. The first column traces sign-off's run along the path
through the nearest straps, where each segment's loss is its current in
sign-off's current file times its resistance. The other columns give the worst
node on each layer near the RAM in the flow's own analysis on the placed
database of the same commit, before and after the grid change.

.. list-table:: Drop added on each layer on the way to the lane 0 kernel RAM, VDD, in mV
   :header-rows: 1

   * - Layer, with the vias into it
     - Old grid, sign-off, final database
     - Old grid, flow, placed database
     - Budget
     - New grid, flow, placed database
   * - M9
     - 0
     - 0
     - 0
     - 0
   * - M8
     - 1.4
     - 1.3
     - 2.5
     - 1.0
   * - M7
     - 4.7
     - 4.2
     - 2.5
     - 2.0
   * - M6
     - 6.8
     - 6.7
     - 1.0
     - 0.1
   * - M5
     - 5.7
     - 5.7
     - 1.0
     - 0.3
   * - M4 pins
     - 1.6
     - 1.6
     - 1.0
     - 0.4
   * - total
     - 20.2
     - 19.5
     - 8.0
     - 3.8

On VSS the new grid gives 2.0, 1.2, 0.1, 0.6 and 0.3 mV on M8 to M4, 4.2 mV in
all. The budget of 8.0 mV (1.1%) leaves 3.2 mV of the 1.6% for the current of
the cells that share the same straps.

Each change answers one row of the old grid.

* **M5 and M4.** At a 5.4 um pitch a 6.08 um wide kernel RAM meets one M5 strap
  of each net, which carried all 5.7 mA and lost 4.2 mV along the RAM, plus
  3.1 mV in V5, V4 and the pin bars. Five straps of each net at 1.08 um cut the
  current per strap and per via fivefold. All of the RAM's own straps keep
  0.7 um clear of the signal pins on its west edge.
* **M6.** The M5 strap drew its current from M6 straps fed by M7 straps 4.3 and
  6.6 um away, which is 5.6 ohm on the near side and 6.5 mV. Three M7 straps of
  each net over the RAM, at 2.16 um, put every point of the RAM's own M6 straps
  within about 1 um of an M7 strap.
* **M7.** With M8 at 21.6 um the nearest M8 strap of the net lay 7.3 um of M7
  (5.4 ohm) from the RAM. At a 10.8 um pitch a whole M8 strap of each net lies
  inside every kernel RAM with its halo (15.2 um tall), since 10.8 plus 1.6 is
  12.4 um, wherever the floorplan puts the RAM. The RAM's M7 straps tie to it
  directly.
* **M8 and M9.** Neither carries a signal. At a 10.8 um pitch every M9 strap is a
  pin and an M8 strap runs at most 5.4 um (1.1 ohm) to the next one.

In the release run sign-off read 0.86% (6.04 mV) on VDD and 1.01% (7.09 mV) on
VSS, both worst at the clock buffer ``clkbuf_leaf_48_clk`` in lane 1 and no
longer at a kernel RAM. The flow's estimate after placement read 0.73% on each
net in the CI run of the same commit.

Routing resources
~~~~~~~~~~~~~~~~~

The core M5 to M7 straps keep their widths and pitches, so the grid changes
signal routing only over the two kernel RAMs and their halos, two areas of
10.1 x 15.2 um. Global routing of the clock tree database of commit 4290784
with the new grid, in a build folder of its own on 4 threads, ended with no
overflow.

.. list-table:: Global routing resources after the layer adjustment, and the timing it reports
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - M5 resources
     - 656,702
     - 656,420
   * - M6 resources
     - 472,690
     - 472,813
   * - M7 resources
     - 478,193
     - 477,008
   * - overflow
     - 0
     - 0
   * - setup WNS, slow, after repair
     - +7.1 ps
     - +11.8 ps
   * - hold WNS, fast and slow, after repair
     - +4.8 ps, +8.5 ps
     - +4.8 ps, +7.9 ps
   * - failing endpoints after repair
     - 0
     - 0
   * - max slew violations after repair
     - 0
     - 18

The 18 slew violations, 2 to 12 ps over the 320 ps limit, are the sinks of one
buffered net in lane 1, 20 to 35 um north of its kernel RAM and outside the
changed areas. Detailed routing was not run, so it is not known whether they
remain after it.

Design-stage analysis
~~~~~~~~~~~~~~~~~~~~~

The flow checks the grid with its own static analysis in
``flow/grid_drop.tcl``, which you can run on any placed or later database::

  FLOW_HOME=/opt/orfs/flow FLOW_DESIGN=plaice_ie FLOW_BUILD=build/plaice_ie \
    GRID_DATABASE=build/plaice_ie/3_place.odb \
    openroad -exit -no_init -threads 4 flow/grid_drop.tcl

With ``GRID_REBUILD`` set to a path, it first replaces the grid of the database
by the one of ``flow/plaice_ie/grid.tcl`` and writes the result there, so you
can judge a grid change before running the flow again. It feeds each net from
its M9 pins as sign-off does, takes the kit's resistances with the M8 and M9
values above, and draws the power of the slow corner with every data net
toggling at 5% of the clock, plus each RAM's full-rate power from the limits.
It writes the worst instance of each net to ``reports/grid_drop.rpt`` and stops
with an error when either net is over 1.6%. It takes about 2 minutes and
2 GB.

On the sign-off database the flow reads within 0.02 points of sign-off, and
the two agree on the worst instance.

.. list-table:: Calibration on the final database of commit 4290784, old grid
   :header-rows: 1

   * - Net
     - Sign-off
     - Flow
   * - VDD
     - 2.89% (20.2 mV)
     - 2.87% (20.1 mV)
   * - VSS
     - 2.78% (19.4 mV)
     - 2.78% (19.5 mV)

With the new grid rebuilt on the databases of the same commit, the flow reads
the following. After the clock tree the worst point moves to the gated clock
buffers of the lane 1 pair queue, which the flow's estimate runs at the full
clock rate.

.. list-table:: Flow estimate with the new grid, commit 4290784 databases
   :header-rows: 1

   * - Database
     - VDD
     - VSS
     - Worst instance
   * - placed
     - 0.73% (5.1 mV)
     - 0.62% (4.3 mV)
     - record RAMs ``g_ram[1]`` and ``g_ram[0]``
   * - clock tree
     - 0.96% (6.8 mV)
     - 0.86% (6.0 mV)
     - ``clkbuf_0_g_lane[1].u_lane.u_queue.g_entry[4].entry_clk``
   * - final
     - 0.96% (6.7 mV)
     - 0.86% (6.0 mV)
     - the same buffer

Sign-off has not yet run on a layout routed with the new grid.

Units
-----

Each unit is one module in ``rtl/``, one module per file. The top,
``plaice_ie``, takes the parameters ``SLOTS`` (14) and ``QUEUE_DEPTH`` (12).
Inside the ``clk`` domain every register resets synchronously on ``reset_n``,
the output of the ``rst_n`` reset synchronizer. A stall cause vector is
``{drain_held, no_eligible, queue_full[1], queue_full[0]}``, and each region
loads its own copy of it through ``stall_causes``.

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``plaice_ie``
     - top: ports, reset synchronizers, units, scan ports tied low
   * - ``pie_pkg``
     - record widths, inner-cell test, halo slot map, home cell position
   * - ``import_unit``, ``import_buffer``
     - both import ports, input buffers, atom counts, fill scoreboard, RAM
       writes, import errors
   * - ``record_ram``
     - wrapper of one ``fakeram_256x64``: write wins, read lost flag
   * - ``sweep_sequencer``
     - eligibility, group phases, R0 and read tags, RAM output multiplexer,
       S0 take decision, barrier, drain control, step completion
   * - ``stall_causes``
     - one region's copy of the cause registers and their OR
   * - ``lane``
     - one lane: its S0 copy, its match slots, lane front, pair queue,
       arbiter, force pipeline, accumulators
   * - ``match_slot``
     - one slot: home record, atom number, coarse check, self-pair test,
       match bit
   * - ``lane_front``
     - S1 record copy and S2 entry, queue push
   * - ``pair_queue``
     - entry storage, occupancy, full cause
   * - ``pair_arbiter``
     - head entry, lowest-bit issue, same-cycle pop
   * - ``force_pipeline``
     - F1 to F15
   * - ``kernel_ram``
     - wrapper of one ``fakeram_32x46``, with the configuration access
   * - ``force_accumulator``
     - sums of the lane's slots, clear, add, drain read
   * - ``force_drain``
     - force port registers
   * - ``config_bridge``
     - ``cfg_clk`` side, handshake crossing, reset rules
   * - ``config_registers``
     - ``clk`` side register file, step state, kernel access
   * - ``reset_sync``, ``bit_sync``, ``clock_gate``
     - wrappers of synchronizers and clock gates
