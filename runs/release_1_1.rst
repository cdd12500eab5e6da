Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit fdca48e: release 1.0's design with the top's spine cut
from 110 to 75.6 um (:doc:`spine_depth`), the ECO's clock buffer for the
PLL control's reference registers (commit 358ae3e) and the top's sign-off
record of that layout. It was cloned afresh, with ``build/`` a link to a new,
empty folder under ``/var/cache``, and ``make signoff SIGNOFF_JOBS=8`` ran
once in it: both levels from synthesis to GDS with their ECOs, the views,
the own checks, the whole sign-off of the tile and then the top, the views'
reports and the IR stand-in. It started at 17:36 and ended at 20:37 UTC,
181 minutes; the peak resident memory of a single process was 15.9 GB
(``/usr/bin/time -v``). The target exited 0: every step passed, the IR stand-in
(``make top-ir``) with 1.548% and 1.861% at the top's cells and 0.314% and
0.228% at the tiles' pins, and its negative, at ten times the tiles' power,
failed as it must (3.138%).

Beside it, on the same machine, ran the tile's release bar in the same
build, the top's second DRC draw in the working build and a rehearsal of
CI in another clone of the same commit (it passed in 797 s), so the minutes
are longer than the run alone would take; the top's DRC alone took 111 of
them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smem_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN titania_smem (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

   OPEN  ir           1 of 3 items passed, 2092 s
           fail drop/VDD: 5.2913 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
           fail drop/VSS: 4.8303 % (at most 2), 30.4 mV at u_tile0 (77.139, 78.813) [open: tool: ...]
   PASS  clocks       19 of 19 items passed, 3390 s
   PASS  drc          3 of 3 items passed, 6660 s
           note: the deck ran on 624 of the die's 3120 windows; --seed draws others
           note: 392997 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s

The lock check did not apply in either run: the clone stood in a new folder
with no locked copy of the limits beside it, so nothing was compared
(``there is no ../shared/lock``). The limits are the same files as in the
working tree, where the whole run of the top with ``--record`` compared them
and passed, and the tile's release run below, started once the locked copy
stood beside the clone, compared them and passed; CI compares them at every
change. Every other check of both runs ran and passed, but the top's IR
items, open on their two tool rows. Figures: tile setup +4.3 ps, hold
+10.4 ps, 114.6 mW; top setup +33.1 ps, hold +10.2 ps, 928.8 mW, clock slew
at TT at most 36.35 ps at a register clock pin (0 of 7,030 over), ``VDDA``
0.64%, mutants 100% and 100% at both levels (8 and 10 set aside by rule and
redrawn), coverage 100% of lines and branches, LVS 0 shorts and 0 of 36,702
nets open. The record check compared both runs with ``runs/signoff.csv``
and passed: the top's figures there come from the whole run of the same
layout at commit 358ae3e (:doc:`spine_depth`).

Before and after
----------------

The 110 um column is the ``make signoff`` from a clean clone of commit
7600748, which rebuilt the layouts of commit c5a2fa9, release 1.0's outline
(:doc:`release` and :doc:`clock_balance`), with the flow's stage figures and
the cell count from the rebuild in :doc:`spine_depth`.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - spine depth
     - 110 um
     - 75.6 um
   * - die (sign-off's measure)
     - 1,294.11 x 265.68 um, 343,819 um²
     - 1,294.11 x 231.12 um, 299,095 um² (goal 300,000)
   * - top: placed cells
     - 33,187
     - 33,064 (by class: :doc:`spine_depth`)
   * - top: spine cell area, wire length (sign-off)
     - 5,157 um², 870,125 um
     - 5,082 um², 812,756 um
   * - top: flow's timer after the ECO, WNS / TNS / hold
     - +36.5 / 0 / +9.3 ps
     - +32.7 / 0 / +10.2 ps
   * - top: sign-off setup (SS) / hold (FF)
     - +37.5 / +9.2 ps
     - +33.1 / +10.2 ps
   * - global route overflow at placement, router markers
     - 0, 0
     - 0, 0
   * - tile: sign-off setup / hold
     - +4.3 / +10.4 ps
     - +4.3 / +10.4 ps
   * - flat setup / hold, functional mode
     - +31.3 / +9.3 ps
     - +31.3 / +10.2 ps
   * - cluster clock skew, SS / FF
     - 69.3 / 63.9 ps
     - 89.0 / 76.8 ps
   * - per-placement budgets: setup func, hold func, hold shift
     - +15.0, +4.5, +4.5 ps
     - +13.1, +5.1, +1.1 ps
   * - power at SS on the workload
     - 929.2 mW
     - 928.8 mW
   * - IR at the top's cells (make top-ir), VDD / VSS
     - 1.559% / 1.872%
     - 1.548% / 1.861%
   * - IR at the tiles' centre nodes (sign-off, open)
     - 5.29% / 4.83%
     - 5.29% / 4.83%
   * - IR on VDDA (sign-off)
     - 0.49%
     - 0.64%
   * - DRC beyond the stock rules
     - 0 on 702 of 3,510 windows, and 0 on another 702
     - 0 on 624 of 3,120 windows, and 0 on another 624
   * - placed cells, cluster
     - 256,523
     - 256,400

Own checks
----------

.. code-block:: text

   FIGURE die_area_um2 299095
   FIGURE top_cells 33064
   FIGURE cluster_cells 256400
   FIGURE placement_setup_margin_ps_func 13.1
   FIGURE placement_hold_margin_ps_func 5.1
   FIGURE placement_setup_margin_ps_shift 730.8
   FIGURE placement_hold_margin_ps_shift 1.1
   FIGURE flat_setup_wns_ps_func_slow 31.3
   FIGURE flat_hold_wns_ps_func_fast 10.2
   FIGURE flat_setup_wns_ps_shift_slow 268.1
   FIGURE clock_skew_ps_slow 89.0
   FIGURE clock_skew_ps_fast 76.8
   FIGURE pll_input_setup_slack_ps 1951.5
   FIGURE pll_input_hold_slack_ps 67.1

``make own-checks`` passed in the run. The floorplan checks of both levels
(the top's die against the goal of 300,000 um², channels of 11.178 um, pin
sides, the PLL mid-spine against the north edge, the tile row on the south
edge, layers, SLVT 17.2% of the top's cells), the per-placement budgets at
all eight tiles in both modes, flat timing, skew, the PLL region (10.03 um
clear, 0 wires over it), the path classes, the congestion map and the cell
classes passed; the scan shift through all 20 chains and the netlist and
RTL X checks passed. Each negative failed as it must: a flipped SRAM, a
grown tile die, a tile moved off the row, the top's die grown by 10 um, a
tenth of the budgets (-580.7 ps), a cut chain and a long one, a netlist
without its reset, an AXI master whose ``axi_arvalid`` resets to X, a
congestion map line that does not parse and a layout without components.

Release bars and another draw of DRC windows
--------------------------------------------

* ``signoff run signoff/smem_tile.toml --release -j 4 --out
  build/signoff/smem_tile.release`` in the release build, after the tile's
  layout was made: SIGNOFF PASS, 29 passed, 33 minutes, peak 5.7 GB, DRC on
  48 of 240 windows with 22,738 markers in 11 stock rules not judged.

  .. code-block:: text

     SIGNOFF PASS smem_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* The top's release bar was not run: with the two IR tool items open it
  fails on them, as it did at release 1.0.
* ``signoff run signoff/titania_smem.toml --only drc --seed 2 -j 4 --out
  ...`` on the working build of commit 358ae3e, whose layout commit fdca48e
  keeps, 176 minutes beside the other runs, peak 5.7 GB: another 624
  windows of the 3,120, 0 markers beyond the stock rules, 400,675 markers
  in 16 stock rules not judged. The whole run with ``--record`` drew 624
  windows with 392,997 such markers. How far the two draws overlap is not
  known (no window list is kept), so at most two fifths of the die are
  judged.

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 10551 s
             note: the deck ran on 624 of the die's 3120 windows; --seed draws others
             note: 400675 markers lie in 16 rules that stock blocks break too, and are not judged

Views
-----

``build/views/MANIFEST`` lists 38 files after ``make views-reports``: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and budget tables of both
levels, the budget sets and per-placement reports, the chain lists, the bump
map of the 75.6 um die, the PLL's views and each level's sign-off report,
with its verdict on the GDS handed over (tile PASS, top OPEN).

What stays open
---------------

- The static IR drop at the tiles: sign-off's analysis draws each tile's
  whole load at the tile's centre node and reads 5.29% on ``VDD`` and 4.83%
  on ``VSS`` there, as at release 1.0; the two 'tool:' rows of
  ``signoff/pending`` stand, and ``make top-ir`` stands in (above). At the
  release commit those rows still quoted release 1.0's stand-in figures
  (1.559% and 1.872% at the cells); the next commit gives this run's.
- The top's release bar fails on those two items, as at release 1.0; it was
  not run again here.
- Thin: the tiles' scan outputs' hold in shift mode at their budget, +1.1 ps
  at tile 0; the tile's setup at SS, +4.3 ps.
- Not judged by any check: the cluster clock gate's own clock pin at
  73.9 ps of slew at TT by the layout tool's timer (:doc:`spine_depth`).
