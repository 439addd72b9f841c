Clock tree and hold recovery
============================

Release 1.0 spent about 7,750 cells on hold buffers and 784 on the tree
builder's dummy loads, and its register clock skew was 86.0 ps at the slow
corner. This record covers the breakdown of that tree and the trials of the
tree stage that led to the flow of commit bafb88b. Every trial started from the
placed database of release 1.0 (byte-equal to a new placement at bafb88b's
parent, since the flow's placement inputs did not change), ran the tree stage
alone on 4 threads, and was judged on the stage's own placement estimate at
the slow corner with ``scripts/clock_breakdown.tcl``.

Breakdown of release 1.0
------------------------

The breakdown of the final database is given in the specification (Clock tree,
Breakdown of the release 1.0 tree). In short:

- 5,844 of the 7,751 hold buffers sat on scan inputs, 5,052 of them on hops
  between two clock gates' groups. The placement-band stitching put flops of
  different groups next to each other in a chain. The capture clock on those
  hops arrived only 1.8 ps (median) after the launch clock at the fast corner.
  The derates over both clock paths, which part near the root, and the 8 ps
  hold uncertainty made the misses.
- The gated groups spread from 214.5 to 291.5 ps, 45 ps of it at the gates'
  clock pins and 41 ps in the trees below the gates (two or three levels).
- The clock network drew 6.21 mW of the 23.29 mW of the standard cells:
  4.47 mW in 1,241 tree buffers, 0.95 mW in the balance chains and 0.49 mW in
  the dummy loads. The hold buffers drew 0.49 mW.

Trials
------

Leaves built again by the flow
  The registers of each gate were split by halving the longer side of their
  box down to 20, each part driven by a BUFx8 straight from the gate, and a
  late group's gate was moved to an earlier tree net within 40 um. The gates
  were sized up to ICGx8DC (70 of them) and still drove their leaves slowly,
  and the moves loaded the early nets, so that the groups spread from 262 to
  508 ps by the seventh round::

    cts: clk gate round 1, groups 262.1 to 377.0 ps about 331.3, 29 moved earlier, 29 delayed
    cts: clk gate round 7, groups 306.3 to 508.0 ps about 346.9, 3 moved earlier, 13 delayed

  Without the moves, the late groups still took 98 to 112 ps from their gate's
  clock pin to their registers. Both trials were stopped and the approach was
  dropped: the tree builder's own trees below the gates stayed.

Tree builder's trees, sized gates, delayed groups, scan along the tree
  The gates were sized by their output slew (101 ICGx2, 6 ICGx3), groups a
  step ahead of the 90th percentile got a delay buffer, and the scan chains
  were stitched again by clock group and leaf before hold repair (259 hops
  between groups, 759 between leaves of a group). Hold repair found 805
  failing endpoints in place of 5,038, and inserted 1,593 buffers in place of
  6,708. Global route on it added 115 hold buffers (644 in release 1.0), with
  no overflow and setup repaired from -9.4 to +0.8 ps at the slow corner.

RAMs hung first, deep trees shortened
  The RAM drivers were hung before the balancing, and the 18 gates whose tree
  had three levels drove its second level directly (sized to ICGx8DC). The
  skew moved from 61.2 to 59.2 ps. The registers below a tree net that drives
  a RAM still arrived 7 ps after the others (347.3 against 340.3 ps).

Leaves merged
  Two leaves of one parent below a gate merged while the result held at most
  20 registers within 40 um: 273 merges, 685 leaves left, and the skew fell to
  54.7 ps. With at most 24 registers and balance chains of BUFx2 behind a
  BUFx4, 359 leaves merged, 599 were left, and the tree held 867 buffers.

Results
-------

Figures are the tree stage's own estimate at the slow corner; hold buffers are
those that the stage inserted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ps)
     - Mean arrival (ps)
     - Tree buffers
     - Dummy loads
     - Balance and gate delay buffers
     - Hold buffers
   * - release 1.0 flow
     - 98.9
     - 341.7
     - 1,241
     - 784
     - 227
     - 6,708
   * - sized gates, delayed groups, scan along the tree
     - 61.2
     - 339.0
     - 
     - 0
     - 
     - 1,593
   * - RAMs first, deep trees shortened
     - 59.2
     - 341.5
     - 
     - 0
     - 
     - 1,568
   * - leaves merged up to 20
     - 54.7
     - 339.8
     - 953
     - 0
     - 302
     - 1,619
   * - leaves merged up to 24, BUFx2 chains (bafb88b)
     - 55.5
     - 338.4
     - 867
     - 0
     - 359
     - 1,468

The routed skew of release 1.0 was 0.87 of its tree-stage estimate, which puts
the last trial near 48 ps after routing. That was not measured until the
release build. The earliest group of the last trial (the sequencer's next-cell
gate, 305.9 ps) came out 12 ps ahead of its delayed place once the clock slew
pass had sized tree drivers up, and the free-running registers behind six
balance buffers set the late end (up to 354.7 ps). Neither was corrected.
