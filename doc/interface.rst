plaice-ie interface
===================

This page gives what you see at the ports and registers of ``plaice_ie``,
fully enough to verify the block from. The arithmetic behind the forces is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - ``clk`` domain reset, active low
   * - ``halo_valid``
     - in
     - 1
     - ``clk``
     - west
     - halo transfer offered
   * - ``halo_ready``
     - out
     - 1
     - ``clk``
     - west
     - halo transfer taken at this edge if valid
   * - ``halo_cell``
     - in
     - 6
     - ``clk``
     - west
     - halo cell number ``{z, y, x}``
   * - ``halo_record``
     - in
     - 64
     - ``clk``
     - west
     - atom record
   * - ``halo_last``
     - in
     - 1
     - ``clk``
     - west
     - last transfer of the cell
   * - ``halo_empty``
     - in
     - 1
     - ``clk``
     - west
     - transfer carries no atom
   * - ``home_valid``
     - in
     - 1
     - ``clk``
     - north
     - home transfer offered
   * - ``home_ready``
     - out
     - 1
     - ``clk``
     - north
     - home transfer taken at this edge if valid
   * - ``home_cell``
     - in
     - 3
     - ``clk``
     - north
     - home cell number ``{z, y, x}``
   * - ``home_record``
     - in
     - 64
     - ``clk``
     - north
     - atom record
   * - ``home_last``
     - in
     - 1
     - ``clk``
     - north
     - last transfer of the cell
   * - ``home_empty``
     - in
     - 1
     - ``clk``
     - north
     - transfer carries no atom
   * - ``force_valid``
     - out
     - 1
     - ``clk``
     - east
     - force word offered
   * - ``force_ready``
     - in
     - 1
     - ``clk``
     - east
     - force word taken at this edge if valid
   * - ``force_index``
     - out
     - 8
     - ``clk``
     - east
     - home index ``{home cell, atom}``
   * - ``force_x``, ``force_y``, ``force_z``
     - out
     - 32 each
     - ``clk``
     - east
     - force sums, two's complement
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - configuration clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - ``cfg_clk`` domain reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - access complete, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - response word, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - chain inputs, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - chain outputs

Every output is driven from a register through at most one gate, and every
input goes to a register through at most the transfer's enable logic.

Import ports
------------

A transfer on the halo or home port completes at a rising edge of ``clk`` at
which both valid and ready are high. Valid may fall again before then, and
nothing is taken. Ready does not depend on the inputs of the same cycle, so you
may raise valid whenever you have a transfer.

Send a cell as its records in order, the last with ``last`` set. Records of
different cells may be interleaved on a port. A cell with
no atoms is one transfer with both ``last`` and ``empty`` set. A transfer with
``empty`` set writes nothing; its ``last`` bit still counts. The atom number of
a record is the number of records of its cell accepted before it in the step.

Each port takes a transfer into a two-entry input buffer. The head of the
buffer is written to its RAM in the next cycle if a step is active and its cell
is not yet filled in this step. Otherwise the head waits, the buffer fills, and
ready falls. Records are never dropped for these reasons. In particular:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Record before the first step start
     - up to two are taken and wait; they are written once the step starts
   * - Record for a cell already filled in this step
     - waits, and holds off the port, until the next step start clears the
       scoreboard. It is then written as the first record of its cell in the
       new step
   * - Halo record for an illegal cell number (an inner cell)
     - taken and dropped; sets the error bit ``illegal_cell``
   * - 33rd record of a cell
     - taken and dropped; sets the error bit ``cell_overflow``. Its ``last``
       bit still fills the cell
   * - Empty cell
     - filled with 0 atoms; the sweep streams nothing for it

The error bit of a dropped record is set within the bound given below for a
fill.

Because a waiting record holds off every record behind it on its port, the
sender must deliver all records of one step on a port before any record of the
next step on that port.

A halo or home cell is filled, and a home cell whose neighborhood is then
complete becomes eligible, at most 5 cycles after its last record is accepted,
or after the start's acknowledge for a record that waited for the start.
At most one record per port is written per cycle, so each port sustains one
record per cycle.

Force port
----------

After each group the block presents one word per home atom of the group, in
atom order, with ``force_index`` set to the atom's home index. A word completes
at an edge at which ``force_valid`` and ``force_ready`` are both high. While
``force_ready`` is low the word is held and the front end stalls, which is
harmless because the front end is idle during the drain. The eight home cells
are swept in an order that follows eligibility, so words arrive grouped by cell
and in increasing cell number among the cells that are eligible at the same
time, but not necessarily in cell order overall. The sequencer picks the
lowest-numbered eligible cell not yet swept when the last force word of the
cell before it is first offered.

Each word carries the wrapped sums over every neighbor atom of the home atom,
over all 27 neighbor cells, with the atom itself left out.

Configuration port
------------------

An access is a four-phase handshake on ``cfg_clk``. Raise ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and hold them until
``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is high. Then drop
``cfg_req``; ``cfg_ack`` falls after it, and you may raise the next request in
any cycle after ``cfg_ack`` has fallen. ``cfg_clk`` may stop while no access is
in progress.

The response word has the same layout for reads and writes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``refused``: the access had no effect (see the cases below)
   * - 30
     - ``aborted``: the access was cut off by a reset (see Resets)
   * - 29:24
     - 0
   * - 23:0
     - read data, right-aligned and zero-extended; 0 for a write, a refused
       access or an aborted one

Registers
~~~~~~~~~

Addresses are word addresses. An address that is not listed, a write to a
read-only register and a read of a write-only one are refused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``CONTROL``
     - W
     - 0: ``start``, starts a step when written as 1
   * - 0x001
     - ``STATUS``
     - R
     - 0: ``active``; 1: ``done``, the last step has completed; 15:8: one
       bit per home cell swept in this step
   * - 0x002
     - ``ERRORS``
     - R, write 1 to clear
     - 0: ``refused_write``; 1: ``cutoff_range``; 2: ``cell_overflow``;
       3: ``illegal_cell``; 4: ``bad_address``; 5: ``no_cutoff``, from
       release 1.3.1 (reads 0 in release 1.3 and earlier)
   * - 0x003
     - ``CUTOFF``
     - R/W
     - 20:0: cutoff, at most 2^20
   * - 0x004
     - ``HALO_FILLED_0``
     - R
     - 23:0: filled bits of halo cells 0 to 23, by cell number
   * - 0x005
     - ``HALO_FILLED_1``
     - R
     - 23:0: cells 24 to 47
   * - 0x006
     - ``HALO_FILLED_2``
     - R
     - 15:0: cells 48 to 63
   * - 0x007
     - ``HOME_FILLED``
     - R
     - 7:0: home cells
   * - 0x100 + 4e + f
     - ``KERNEL``
     - R/W
     - field f of entry e (e from 0 to 31): f = 0 is c0 (17:0), 1 is c1
       (15:0), 2 is c2 (11:0); f = 3 is not a register
   * - 0x200 + 4e + f
     - ``KERNEL_LANE1``
     - R
     - the same fields, read from lane 1's table

Bits that the table does not list read 0. The inner cell numbers read 0 in the ``HALO_FILLED`` registers. A ``KERNEL``
write replaces one field of entry e in both lanes' tables and keeps the other
two fields of lane 0's entry, so that both tables hold the same word. A
``KERNEL`` read returns lane 0's field.

After reset ``CUTOFF`` is 0, so no pair passes until you write it, and the
kernel tables hold whatever the RAMs hold. Write every field of every entry
that a step can read. From release 1.3.1 a ``start`` is refused while
``CUTOFF`` reads 0 (see below).

Refused accesses
~~~~~~~~~~~~~~~~

A refused access is still acknowledged, with bit 31 set. It changes no register
other than ``ERRORS``.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - ``start`` while a step is active
     - refused, ``refused_write``; the running step carries on unchanged
   * - ``CUTOFF`` or ``KERNEL`` write while a step is active
     - refused, ``refused_write``; every pair of a step meets one table and
       one cutoff
   * - ``KERNEL`` or ``KERNEL_LANE1`` read while a step is active
     - refused, ``refused_write``
   * - ``CUTOFF`` write above 2^20
     - refused, ``cutoff_range``; the coarse check is proved only up to 2^20
   * - ``start`` while no step is active and ``CUTOFF`` reads 0, from
       release 1.3.1
     - refused, ``no_cutoff``. ``active`` stays 0, and ``done``, the fill
       scoreboard, the atom counts and the swept cells keep their values.
       Release 1.3 and earlier do not refuse this start, and the step returns
       zero force for every atom
   * - unlisted address, write to a read-only or read of a write-only
       register
     - refused, ``bad_address``

When several of these apply to one access, only one error bit is set:
``bad_address`` before ``refused_write``, and ``refused_write`` before
``cutoff_range``. From release 1.3.1 ``refused_write`` also comes before
``no_cutoff``, so a ``start`` while a step is active sets ``refused_write``
alone, whatever ``CUTOFF`` holds. A ``KERNEL`` write ignores data bits above
the field's width, and a ``CUTOFF`` write is checked on all 32 bits of its
data.

Writing ``CONTROL`` with bit 0 clear does nothing and is not refused. Writing
``ERRORS`` clears the bits written as 1, and is never refused.

Step start
~~~~~~~~~~

A ``start`` write while no step is active clears the fill scoreboard, the atom
counts and the swept cells, clears ``done``, and sets ``active``. From release
1.3.1 this needs a nonzero ``CUTOFF``, so write the cutoff after every
``rst_n`` reset and before the first start. The import ports then write
records, and the sweep begins as home cells become eligible. ``active`` falls
and ``done`` rises once all eight home cells are swept. A home cell with atoms
is swept when its last force word is accepted, and ``active`` falls and
``done`` rises at most 2 cycles after the eighth home cell is swept. A home
cell with no atoms yields no force words and is swept at most 5 cycles after it
becomes eligible and the cell swept before it is finished (its bit set, or its
last force word offered). When such a cell is the last to become eligible,
``done`` rises after it and not after a force word. Poll ``STATUS`` for ``done`` rather than counting cycles from the
last force word.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - import buffers, scoreboard and counts, sequencer, slots, queues,
       pipelines, sums, drain, ``STATUS``, ``ERRORS``, ``CUTOFF``, the
       ``clk`` side of the bridge
     - RAM contents, kernel tables included
   * - ``cfg_rst_n``
     - the ``cfg_clk`` side of the bridge
     - everything in the ``clk`` domain; a step carries on

While ``rst_n`` is low, and until its synchronizer releases, ``halo_ready``,
``home_ready`` and ``force_valid`` are low, and ``cfg_ack`` is low. They fall
in the cycle in which ``rst_n`` falls, so no transfer completes at the next
edge. While ``cfg_rst_n`` is low, ``cfg_ack`` is low.

A reset of one domain alone never loses an access and never performs one
twice.

* ``rst_n`` during an access. The bridge sees the reset however short it is.
  It acknowledges the access after the reset has ended, with ``aborted`` set
  and data 0. An aborted access may or may not have taken effect before the
  reset, but the reset clears every effect that is not idempotent (a step
  start, an error clear), and a repeated ``CUTOFF`` or ``KERNEL`` write is
  harmless. A cut ``KERNEL`` write takes effect in both lanes or in neither.
  After the reset the ``clk`` side takes no request until it has seen the
  request low, so the aborted access is never performed after the reset. An
  access is in progress, and ``rst_n`` aborts it, from the first rising edge of
  ``cfg_clk`` that sees ``cfg_req`` high with both resets released, which is
  the third edge after a reset rises at the earliest. An access raised before
  that edge waits and is performed once the ``clk`` domain is out of reset.
* ``cfg_rst_n`` during an access. If ``cfg_req`` is high at the last rising
  edge of ``cfg_clk`` before ``cfg_rst_n`` rises and stays high, that request
  is acknowledged with ``aborted`` set and is not performed again. A request
  raised after that edge is a new access. The bridge waits for the ``clk`` side to finish the handshake that
  the reset cut off before it forwards the next request.

An access raised in the first ``cfg_clk`` cycle after either reset input rises
is performed normally. It is acknowledged once the ``clk`` domain is out of reset.
A transfer offered in the first ``clk`` cycle after ``rst_n`` is released waits
until ready rises, which is no later than the start of a step.

Counted from the rise of ``rst_n``, ``halo_ready`` and ``home_ready`` rise at
the earliest at the third rising edge of ``clk``, without waiting for a start.
``cfg_ack`` rises at the earliest at the third rising edge of ``cfg_clk`` for
an access that the reset aborted, and at the earliest at the eighth for an
access raised while ``rst_n`` was low or after it rose. After ``cfg_rst_n``
rises, ``cfg_ack`` rises at the earliest at the third rising edge of
``cfg_clk``.
