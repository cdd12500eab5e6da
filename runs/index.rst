Runs
====

One row a run that reached a stage worth recording. Slack is setup WNS at the
slow corner with 5% derates and 27 ps of uncertainty, hold the worst at any
corner; both come from the flow's own timer unless the row names sign-off.
Area is standard-cell area (for the top, the spine's own cells).

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`tile_first_synthesis`
     - tile
     - synthesis
     - b53e9c5
     - 
     - 
     - 
     - 
     - 
     - 3,920
   * - :doc:`tile_back_end`
     - tile
     - placement
     - b53e9c5
     - +30.0
     - 0
     - +20.5
     - 0
     - 
     - 4,757
   * - :doc:`tile_back_end`
     - tile
     - ECO, GDS
     - 29e3957
     - +2.9
     - 0
     - +2.5
     - 0
     - 0
     - 5,442
   * - :doc:`tile_back_end`
     - tile
     - sign-off (FAIL: bench, gatesim)
     - 2e35a36
     - +38.5
     - 0
     - +10.9
     - 0
     - 0
     - 5,442
   * - :doc:`tile_signoff`
     - tile
     - sign-off, PASS
     - 1222424
     - +38.5
     - 0
     - +10.9
     - 0
     - 0
     - 5,442
   * - :doc:`tile_scan_order`
     - tile
     - ECO, GDS
     - f2d7ff0
     - +4.7
     - 0
     - +6.2
     - 0
     - 0
     - 5,036
   * - :doc:`tile_signoff`
     - tile
     - sign-off, PASS
     - 546034f
     - +11.8
     - 0
     - +10.4
     - 0
     - 0
     - 5,036
   * - :doc:`top_trial_placement`
     - top
     - placement, stand-in tiles
     - 7605729
     - -61.5
     - -91,484
     - 
     - 0
     - 
     - 
   * - :doc:`top_back_end`
     - top
     - placement
     - 4140643
     - -23.3
     - 
     - +20.9
     - 0
     - 
     - 3,885
   * - :doc:`top_back_end`
     - top
     - clock tree
     - 4140643
     - +21.4
     - 0
     - +10.0
     - 
     - 
     - 4,154
   * - :doc:`top_back_end`
     - top
     - route
     - 1bd53bc
     - -4.8
     - -8.8
     - +8.0
     - 0
     - 0
     - 4,432
   * - :doc:`top_back_end`
     - top
     - ECO, GDS
     - 1bd53bc
     - +5.5
     - 0
     - +13.9
     - 
     - 0
     - 4,450
   * - :doc:`top_back_end`
     - top
     - sign-off subset (slack, clocks, electrical)
     - 1bd53bc
     - +6.8
     - 0
     - +7.6
     - 
     - 0
     - 4,450
   * - :doc:`top_scan_signoff`
     - top
     - ECO, GDS, with scan
     - b6f122c
     - +0.3
     - 0
     - +10.6
     - 0
     - 0
     - 4,975
   * - :doc:`top_scan_signoff`
     - top
     - flat timing, both levels
     - b6f122c
     - +5.0
     - 0
     - +10.6
     - 
     - 
     - 
   * - :doc:`tile_signoff`
     - tile
     - sign-off, PASS (again, on the GDS without time stamps)
     - 13a83ab
     - +11.8
     - 0
     - +10.4
     - 0
     - 0
     - 5,036
   * - :doc:`top_signoff`
     - top
     - sign-off (FAIL: levels)
     - 9eb2df1
     - +0.5
     - 0
     - +10.4
     - 
     - 0
     - 4,975
   * - :doc:`top_signoff`
     - top
     - sign-off (FAIL: ir, 5.29%)
     - 13a83ab
     - +0.5
     - 0
     - +10.4
     - 
     - 0
     - 4,975
   * - :doc:`top_signoff`
     - top
     - sign-off, OPEN (ir, a tool item)
     - 7ee117d
     - +0.5
     - 0
     - +10.4
     - 
     - 0
     - 4,975
   * - :doc:`closure`
     - tile
     - ECO at the outline goal, before the budgets
     - 7685c35
     - +6.6
     - 0
     - +9.3
     - 0
     - 0
     - 5,032
   * - :doc:`closure`
     - top
     - ECO on that tile (operand class +11.6)
     - a90318d
     - +11.6
     - 0
     - +11.9
     - 0
     - 0
     - 4,797
   * - :doc:`closure`
     - tile
     - sign-off (FAIL: shift removal at the reset synchronizer, -6.6)
     - 51bdb6b
     - +6.4
     - 0
     - -6.6
     - 0
     - 0
     - 5,075
   * - :doc:`closure`
     - tile
     - sign-off, PASS with the outline goal
     - 35e8b4a
     - +6.4
     - 0
     - +10.4
     - 0
     - 0
     - 5,075
   * - :doc:`closure`
     - top
     - sign-off stopped (FAIL: electrical, 4 slew pins)
     - 35e8b4a
     - 
     - 
     - 
     - 
     - 
     - 4,971
   * - :doc:`closure`
     - top
     - sign-off stopped (FAIL: clocks, lock synchronizer slew)
     - 799327e
     - +13.0
     - 0
     - +10.1
     - 
     - 
     - 4,972
   * - :doc:`closure`
     - top
     - sign-off, OPEN (ir, a tool item), outline goal met
     - af5d8b5
     - +13.0
     - 0
     - +10.1
     - 0
     - 0
     - 4,972
   * - :doc:`release`
     - both
     - release 1.0, make signoff from a clean clone: tile PASS, top OPEN (ir)
     - 6a65d04
     - +13.0
     - 0
     - +10.1
     - 0
     - 0
     - 4,972
   * - :doc:`closure`
     - tile
     - ECO with new fill_data and operand-output budgets, not committed (utilization 49.13%)
     - 8f5a8c6
     - +0.3
     - 0
     - +1.1
     - 0
     - 0
     - 5,151
   * - :doc:`closure`
     - tile
     - the same with the operand outputs at 700 ps and 20 ps late, not committed (utilization 49.08%)
     - 8f5a8c6
     - +0.5
     - 0
     - +9.9
     - 0
     - 0
     - 5,145
   * - :doc:`closure`
     - top
     - ECO on that tile, timed by the per-placement check (request path from tile 3)
     - 8f5a8c6
     - -275.6
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release`
     - top
     - release bars (--release): SIGNOFF FAIL on the two IR tool items alone, 29 passed
     - 6a65d04
     - +13.0
     - 0
     - +10.1
     - 0
     - 0
     - 4,972
   * - :doc:`closure`
     - top
     - ECO with the fill trunks held in the north-pin hold pass, not committed (margin 55 ps: 120 route violations left)
     - d04a237
     - 
     - 
     - 
     - 
     - 120
     - 
   * - :doc:`closure`
     - top
     - the same at the 40 ps margin, timed by the per-placement check (fill_data tile 0)
     - d04a237
     - -11.3
     - 
     - -9.7
     - 0
     - 0
     - 
   * - :doc:`budget_closure`
     - tile
     - ECO with operand outputs 15 ps past the mean and the fill bus 15 ps early, not committed
     - 00eec93
     - +2.3
     - 0
     - +9.7
     - 0
     - 0
     - 5,147
   * - :doc:`budget_closure`
     - tile
     - ECO, operand outputs 20 ps past the mean, their hold on extracted wires only
     - dc4d98a
     - +1.0
     - 0
     - +2.7
     - 0
     - 0
     - 5,078
   * - :doc:`budget_closure`
     - tile
     - sign-off, PASS
     - 62d34a2
     - +4.3
     - 0
     - +10.4
     - 0
     - 0
     - 5,078
   * - :doc:`budget_closure`
     - top
     - ECO on the new tile with the larger north-pin hold margin, setup by the view, not committed (request outputs 28.2 ps past their budget)
     - dc4d98a
     - +32.3
     - 0
     - +10.4
     - 0
     - 0
     - 4,995
   * - :doc:`budget_closure`
     - top
     - ECO with setup repaired against the tile's budgets, slew at a 20% margin
     - bcee83c
     - +12.9
     - 0
     - +10.6
     - 0
     - 0
     - 5,111
   * - :doc:`clock_balance`
     - tile
     - sign-off, PASS, at the same commit as the top's run
     - c5a2fa9
     - +4.3
     - 0
     - +10.4
     - 0
     - 0
     - 5,078
   * - :doc:`clock_balance`
     - top
     - ECO with the tiles' clocks set against the spine's span and their inputs held to the hold budgets
     - c5a2fa9
     - +36.5
     - 0
     - +9.3
     - 0
     - 0
     - 5,157
   * - :doc:`clock_balance`
     - top
     - sign-off, OPEN on the IR tool items alone (slack by sign-off)
     - c5a2fa9
     - +37.5
     - 0
     - +9.2
     - 0
     - 0
     - 5,157
   * - :doc:`spine_depth`
     - top
     - ECO at the 75.6 um spine, attempt A: the regions hold the registers too, not kept (AXI read data 5.6 ps short of hold)
     - not committed
     - +19.5
     - 0
     - -5.6
     - 0
     - 0
     - 4,817
   * - :doc:`spine_depth`
     - top
     - ECO at the 75.6 um spine, attempt C: no regions, not kept (37,290 placed cells)
     - not committed
     - +27.3
     - 0
     - +10.0
     - 0
     - 0
     - 5,325
   * - :doc:`spine_depth`
     - top
     - ECO at the 75.6 um spine, the clock gates held in the regions
     - 768337f
     - +32.7
     - 0
     - +10.2
     - 0
     - 0
     - 5,081
   * - :doc:`spine_depth`
     - top
     - sign-off's timing, clock, power and IR checks only (slack by sign-off), FAIL on the clock slew at TT, IR open
     - 20c63e2
     - +33.1
     - 0
     - +10.2
     - 0
     - 
     - 5,081
   * - :doc:`spine_depth`
     - top
     - ECO with the reference registers on a clock buffer of their own (clock slew at TT 60.8 -> 36.4 ps)
     - 358ae3e
     - +32.7
     - 0
     - +10.2
     - 0
     - 0
     - 5,082
   * - :doc:`spine_depth`
     - top
     - whole sign-off with --record (slack by sign-off): FAIL only on the two slew rows left in pending, IR open
     - 358ae3e
     - +33.1
     - 0
     - +10.2
     - 0
     - 0
     - 5,082
   * - :doc:`release_1_1`
     - both
     - release 1.1, make signoff from a clean clone: tile PASS, top OPEN (ir)
     - fdca48e
     - +33.1
     - 0
     - +10.2
     - 0
     - 0
     - 5,082
   * - :doc:`release_1_1`
     - top
     - second DRC draw (--seed 2): 624 of 3,120 windows, 0 beyond the stock rules
     - fdca48e
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`rtl_repairs`
     - tile
     - ECO, GDS, after the scan relink mend
     - ffc924d
     - +1.2
     - 0
     - +0.3
     - 0
     - 0
     - 5,114
   * - :doc:`rtl_repairs`
     - top
     - ECO, GDS, layout 7
     - 06ee775
     - +34.5
     - 0
     - +9.1
     - 0
     - 0
     - 5,274
   * - :doc:`rtl_repairs`
     - both
     - make signoff from a clean clone: tile PASS, top OPEN (ir)
     - 06ee775
     - +35.3
     - 0
     - +9.0
     - 0
     - 0
     - 5,274

Records of decisions without a layout: :doc:`bench_random_start`,
:doc:`mutants`. ``signoff.csv`` holds the figures of the last whole sign-off
run of each level, written by ``signoff run --record``.
