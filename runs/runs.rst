plaice-ie runs
==============

Each row is one run of the flow that decided something. Slack is at the slow
corner (setup) and the fast corner (hold) with the ``func`` constraints. Area is
the standard-cell area without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`2026-12-22-first-placement` (SLOTS 16)
     - 4adcad3
     - synthesis
     - 68,763
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-22-first-placement` (SLOTS 14)
     - a4ffc6e
     - placement
     - 64,569
     - +39.7
     - 0
     - -14.5
     - 0
     - not run
     - 9,166
   * - :doc:`2026-12-22-clock-tree-and-route`
     - 4290784
     - clock tree
     - 74,374
     - +14.2
     - 0
     - -3.3
     - 
     - 
     - 10,212
   * - :doc:`2026-12-22-clock-tree-and-route`
     - 4290784
     - global route
     - 75,141
     - +7.1
     - 0
     - +4.8
     - 0
     - 
     - 10,268
   * - :doc:`2026-12-22-clock-tree-and-route`
     - 4290784
     - final, extracted
     - 75,141
     - +32.0
     - 0
     - -9.8
     - 0
     - 0
     - 10,268
   * - :doc:`2026-12-22-first-signoff`
     - 4290784
     - whole sign-off run
     - 75,141
     - +32.0
     - 0
     - -9.8
     - 0
     - 0
     - 10,268
   * - :doc:`2026-12-22-closure`
     - 3ff633c to f81ff50
     - global route
     - 
     - +1.6
     - 0
     - +5.0
     - 0
     - 
     - 
   * - :doc:`2026-12-22-closure`
     - 3ff633c to f81ff50
     - final, after the routed ECO
     - 
     - +6.5
     - 0
     - +1.0
     - 0
     - 0 router markers
     - 
   * - :doc:`2026-12-22-release`
     - c5321a7
     - global route
     - 73,338
     - +9.0
     - 0
     - +5.9
     - 0
     - 
     - 10,098
   * - :doc:`2026-12-22-release`
     - c5321a7
     - whole sign-off run
     - 73,338
     - +9.5
     - 0
     - +1.9
     - 0
     - 0
     - 10,098
   * - :doc:`2026-12-22-release-1.0` (build 1)
     - 87e1f8f
     - global route, stopped in detailed routing
     - 73,576
     - +7.7
     - 0
     - +6.0
     - 
     - 
     - 10,112
   * - :doc:`2026-12-22-release-1.0` (build 2)
     - 0aa2eb1, sign-off at 2dbe451
     - whole sign-off run
     - 74,202
     - +30.9
     - 0
     - +5.8
     - 0
     - 0
     - 10,169
   * - :doc:`2026-12-22-release-1.0` (build 3)
     - f0d3a73
     - whole sign-off run
     - 74,202
     - +30.9
     - 0
     - +5.8
     - 0
     - 0
     - 10,169
   * - :doc:`2026-12-23-clock-tree-recovery` (sized gates, delayed groups, scan along the tree)
     - bafb88b's parent, with the trial's tree stage
     - global route
     - 67,434
     - +0.8
     - 0
     - +6.0
     - 0
     - 
     - 9,590
   * - :doc:`2026-12-23-clock-tree-recovery` (RAMs first, deep trees shortened)
     - the same, with the trial's tree stage
     - clock tree
     - 67,292
     - +13.9
     - 0
     - +4.0
     - 
     - 
     - 9,584
   * - :doc:`2026-12-23-clock-tree-recovery` (leaves merged up to 20)
     - the same, with the trial's tree stage
     - clock tree
     - 67,067
     - +13.9
     - 0
     - +3.3
     - 
     - 
     - 9,515
   * - :doc:`2026-12-23-clock-tree-recovery` (leaves merged up to 24)
     - bafb88b
     - clock tree
     - 66,883
     - +12.6
     - 0
     - +5.4
     - 
     - 
     - 9,479
   * - :doc:`2026-12-23-release-1.1`
     - bafb88b
     - global route
     - 66,951
     - +0.6
     - 0
     - +6.0
     - 0
     - 
     - 9,484
   * - :doc:`2026-12-23-release-1.1`
     - bafb88b, sign-off at b8d48bb
     - whole sign-off run
     - 67,003
     - +34.7
     - 0
     - +6.0
     - 0
     - 0
     - 9,488
   * - :doc:`2026-12-23-clock-balance-and-power` (buffers below gates within 22 ps)
     - 6b1463d's placement
     - clock tree
     - 66,848
     - +12.6
     - 0
     - +4.4
     - 
     - 
     - 9,455
   * - :doc:`2026-12-23-clock-balance-and-power` (leaves only within 30 ps)
     - 6b1463d's placement
     - clock tree
     - 67,040
     - +11.7
     - 0
     - +4.4
     - 
     - 
     - 9,464
   * - :doc:`2026-12-23-clock-balance-and-power` (buffers below gates within 30 ps)
     - 239ecb8
     - clock tree
     - 66,974
     - +12.6
     - 0
     - +4.6
     - 
     - 
     - 9,438
   * - :doc:`2026-12-23-clock-balance-and-power` (buffers below gates within 30 ps)
     - 239ecb8
     - global route
     - 67,049
     - +11.6
     - 0
     - +6.0
     - 0
     - 
     - 9,443
   * - :doc:`2026-12-23-clock-balance-and-power` (groups delayed to the median)
     - 239ecb8 and the trial's setting
     - global route
     - 66,990
     - +0.1
     - 0
     - +6.0
     - 0
     - 
     - 9,439
   * - :doc:`2026-12-23-clock-balance-and-power` (latest groups keep BUFx12f)
     - 2481c76
     - global route
     - 66,985
     - +2.6
     - 0
     - +6.0
     - 0
     - 
     - 9,453
   * - :doc:`2026-12-23-clock-balance-and-power` (routed balance on release 1.1, first try)
     - ECO of 239ecb8 on 6b1463d's route
     - routed ECO
     - 67,007
     - +27.2
     - 0
     - +3.5
     - 
     - 0
     - 9,489
   * - :doc:`2026-12-23-clock-balance-and-power` (routed balance on release 1.1, second try)
     - ECO of 9698621 on 6b1463d's route
     - routed ECO
     - 67,062
     - +27.7
     - 0
     - +5.9
     - 
     - 0
     - 9,493
   * - :doc:`2026-12-23-clock-balance-and-power` (first build of the new flow)
     - 239ecb8, ECO of 9698621
     - whole sign-off run
     - 67,105
     - +29.1
     - 0
     - +2.9
     - 0
     - 0
     - 9,448
   * - :doc:`2026-12-23-clock-balance-and-power` (hold held to the plan)
     - ECO of 1a9c71c on the first build's route
     - routed ECO
     - 67,365
     - +29.9
     - 0
     - +5.3
     - 
     - 0
     - 9,467
   * - :doc:`2026-12-23-clock-balance-and-power` (first build of the new flow)
     - 239ecb8
     - global route
     - 67,032
     - +11.6
     - 0
     - +6.0
     - 0
     - 
     - 9,443
   * - :doc:`2026-12-23-clock-balance-and-power` (build of the head)
     - 2481c76, ECO of 1a9c71c
     - whole sign-off run
     - 67,182
     - +26.9
     - 0
     - +3.1
     - 0
     - 0
     - 9,468
   * - :doc:`2026-12-23-balance-rounds` (balance rounds on the head's route)
     - ECO of 9d4cb84 on 1a9c71c's route
     - routed ECO
     - 67,141
     - +26.7
     - 0
     - +4.7
     - 
     - 0
     - 9,465
   * - :doc:`2026-12-23-balance-rounds` (third repair round, 5 ps port margin)
     - ECO of 72052d6, one round on the trial's output
     - routed ECO
     - 
     - 
     - 
     - +6.2
     - 
     - 0
     - 
   * - :doc:`2026-12-23-balance-rounds` (release 1.2 build)
     - 9d4cb84, ECO of 72052d6
     - whole sign-off run
     - 67,255
     - +30.5
     - 0
     - +6.2
     - 0
     - 0
     - 9,473
   * - :doc:`2026-12-24-release-1.3` (spare cells, release 1.3 build, unfinished)
     - c026bc3
     - global routing (detailed routing unfinished)
     - 67,697
     - +2.5
     - 0
     - +6.0
     - 0
     - 
     - 9,534
   * - :doc:`2026-12-24-release-1.3` (release 1.3 build)
     - 28d66f3
     - sign-off (rebuilt failed)
     - 67,953
     - +26.8
     - 0
     - +6.0
     - 0
     - 0
     - 9,553
   * - :doc:`2026-12-24-no-cutoff-function` (release 1.3.1 function and patch)
     - 8a21686
     - patch on the global-route database, equiv and rtl
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`2026-12-24-no-cutoff-eco` (release 1.3.1 patch, ECO trial on the release 1.3 build)
     - 2a0e398, sign-off at d5f8170 with the eco views
     - whole sign-off run with ``--record``
     - 67,953
     - +26.9
     - 0
     - +5.9
     - 0
     - 0
     - 9,553
   * - :doc:`2026-12-24-release-1.3` (release 1.3, second build)
     - d5f8170
     - whole sign-off run and own scripts
     - 67,953
     - +26.8
     - 0
     - +6.0
     - 0
     - 0
     - 9,553
   * - :doc:`2026-12-25-release-1.3.2` (release 1.3.2 patch, trial on the rebuilt release 1.3 base)
     - c6e3fda, sign-off at f6a6958
     - whole sign-off run, SIGNOFF FAIL (slack, record)
     - 67,953
     - +23.5
     - 0
     - -2.8
     - 0
     - 0
     - 9,553
   * - :doc:`2026-12-25-release-1.3.2` (release 1.3.2 patch with the scan enable delay, on a copy of the rebuilt release 1.3 base)
     - 42b907f, sign-off with ``--record`` at a0e6c2a
     - whole sign-off run and own scripts, SIGNOFF PASS
     - 67,953
     - +26.3
     - 0
     - +5.4
     - 0
     - 0
     - 9,553
   * - :doc:`2026-12-25-release-1.3.2` (release 1.3.2, ``make signoff`` from an empty folder)
     - 915b54c, moved to 818c614 before the patch
     - whole sign-off run, SIGNOFF PASS; own scripts not finished
     - 67,953
     - +26.3
     - 0
     - +5.4
     - 0
     - 0
     - 9,553
