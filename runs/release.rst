Release 1.0: make signoff from a clean checkout
=============================================

Release 1.0 is commit 6a65d04 (tag ``v1.0``). It was cloned afresh, with
``build/`` a link to a new, empty folder under ``/var/cache``, and
``make signoff`` ran once in it, as chip integration would run it: both
levels from synthesis to GDS with their ECOs, the views, the own checks,
the whole sign-off of the tile and then the top, the views' reports and the
IR stand-in. It started at 01:40 and ended at 03:17 (UTC, on the
session's machine), 97 minutes; the peak resident memory of a
single process was 20.2 GB (``/usr/bin/time -v``).
The target ended with exit status 2, because the per-placement budget check
fails, as listed in ``signoff/pending``; every other step passed.

The layouts are the same as those of the closure runs (commit af5d8b5, run
record *Closure at the outline goals*): the flow repeats exactly at its
fixed thread count, and every figure below equals that record's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smem_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN titania_smem (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, SS
     - +6.4 ps
     - +13.0 ps
   * - hold, FF
     - +10.4 ps
     - +10.1 ps
   * - power at SS on the workload
     - 114.6 mW
     - 928.8 mW
   * - static IR drop
     - 0.468% VDD, 0.436% VSS
     - 5.29% VDD, 4.83% VSS (open, tool items), 0.487% VDDA
   * - die area (goal)
     - 22,362 um² (22,400)
     - 343,819 um² (345,600)
   * - logic cells, placed cells
     - 21,907, 27,862
     - 15,460, 32,320 (190,716 logic cells over both levels)
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - DRC beyond stock rules
     - 0 on 48 of 240 windows
     - 0 on 702 of 3,510 windows
   * - stock-rule markers not judged
     - 22,616 in 11 rules
     - 456,520 in 16 rules

Own checks
----------

.. code-block:: text

   FIGURE flat_setup_wns_ps_func_slow 19.0
   FIGURE flat_hold_wns_ps_func_fast 10.4
   FIGURE flat_setup_wns_ps_shift_slow 248.3
   FIGURE clock_skew_ps_slow 99.3
   FIGURE clock_skew_ps_fast 82.8
   FIGURE pll_input_hold_slack_ps 27.9
   FIGURE cluster_cells 255216
   FIGURE placement_setup_margin_ps_func -10.9
   FIGURE placement_hold_margin_ps_func -14.7
   FIGURE placement_hold_margin_ps_shift -9.8

The floorplan checks of both levels, the scan shift through all 20 chains,
the netlist X checks and the PLL region pass; each negative target fails as
it must. ``make top-ir``: cells 1.575% (VDD) and 1.884% (VSS), tiles at their pins 0.314% and
0.228%, and the negative, at ten times the tiles' power, failed as it must
(3.137%).

Release bars and another draw of DRC windows
--------------------------------------------

* ``signoff run signoff/smem_tile.toml --release --out
  build/signoff/smem_tile.release`` in the release build: SIGNOFF PASS, 29
  passed.
* ``signoff run signoff/titania_smem.toml --release`` was not run in this
  session. With the two IR items open as tool items it cannot pass the
  release bars, where an open item fails.
* ``signoff run signoff/smem_tile.toml --only drc --seed 2 --out
  build/signoff/smem_tile.drc2``: 48 more of the tile's 240 windows, 0
  markers beyond the stock rules, 22,468 markers in 10 stock rules not
  judged.
* ``signoff run signoff/titania_smem.toml --only drc --seed 2 --out
  build/signoff/titania_smem.drc2`` started at 02:52 and had not finished
  at 03:25, when this work was recorded; it gave no result.

Views
-----

``build/views/MANIFEST`` lists 34 files: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC and budget tables of both levels, the budget sets, the
chain lists, the bump map, the PLL's views and each level's sign-off report
with its verdict (tile PASS, top OPEN, each on the GDS handed over). The
per-placement budget reports were made after the views were gathered and
are missing from this build's views; ``make views-reports`` now copies them
as well.
