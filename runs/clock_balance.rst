Tile clocks against the spine, and hold at the budgets
======================================================

The record *Tile budgets at every placement* ended with two own checks
failing on the layouts that sign-off judged: the per-placement budgets (tile
3's request tag, 42.6 ps past its setup budget after the ECO's last slew
repair) and the cluster clock skew (108.1 ps against 100 ps at SS). This
record follows both to layouts that pass every own check, and the whole
sign-off runs on them.

Starting point
--------------

On a new machine, from an empty ``build/`` (a link to a new folder under
``/var/cache``): the tile flow gave the same layout as before (5,078.3 um² at
the ECO), and ``signoff run signoff/smem_tile.toml -j 6 --record`` at commit
0078838 gave SIGNOFF PASS, 28 checks, with the same sixteen recorded figures
(setup +4.3 ps at SS, hold +10.4 ps at FF; ``runs/signoff.csv`` unchanged).

Commit 0078838 also takes the step that the last record tried and did not
take: a second setup repair with the tile pins at their budgets after the
slew repair. On its top layout ``make top-placement-budgets`` passed in both
modes at both corners (setup +22.1 ps at tile 7's fill bus, hold +4.5 ps at
the operand outputs), flat timing passed (+14.0 ps, +10.6 ps), and the skew
failed:

.. code-block:: text

   FAIL  clock skew slow: 106.5 ps, over 100 ps
   part     registers   first ps    mean ps    last ps
   spine        3610     1789.6     1826.4     1854.5
   u_tile3      8685     1858.6     1873.3     1896.1
   u_tile5      8685     1818.4     1833.1     1855.9

and 89.6 ps at FF. The means of seven of the eight tiles' registers came
30 to 47 ps after the spine's mean.

Budget assignment time
----------------------

Each of the ECO's two budget assignments took 10 to 30 minutes: the
procedure read each tile's clock slew and each pin's properties after the
previous tile's values had been assigned, so the timer searched again for
nearly every query. Reading every pin and latency first and assigning
after (commit 1dbb847) takes the whole repair, both assignments included,
under four minutes, and gave the same slack at the budgets (+15.0 ps) on the
same routed database.

Cause of the skew
-----------------

The tree stage (``build/titania_smem/reports/cts_tile_pins.rpt``) sets each
tile's clock pin the tile's Liberty insertion (166.9 ps, the midpoint of 143.1
and 190.6) ahead of the middle of the spine's span, adding a delay buffer in
front of any tile more than half a step (17.5 ps) early. The first buffer there
adds 41 to 48 ps, not 35:

.. code-block:: text

   round 1: spine 1058.2 to 1101.6 ps (mean 1077.6) over 3610 registers, tile pin target 913.0 ps
     u_tile3  pin   894.9 ps,  -18.2 ps from target delay buffer added
   round 2: ...
     u_tile3  pin   943.2 ps,  +30.2 ps from target

and the ECO compared each tile with the tiles' own mean, so a tile that was
late together with the others kept its buffers. On extracted wires the
tiles' pins came 10 to 33 ps later against the target than the tree stage
had estimated, six of them 25 to 37 ps after it.

Fix (commit 4833cc3, with the shared procedures in
``flow/titania_smem/tile_clock.tcl``):

* At the tree stage, a delay buffer that leaves its tile further from the
  target than before is taken out again in the next round, and that tile is
  done. Tile 3 stays at -18.2 ps.
* In the ECO, on extracted wires, the target is taken again from the
  spine's span, and each tile's delay buffers are taken out, from the far
  end of its chain (33 ps each; the one at the pin drives its wire and
  adds about 50 ps), as many as bring the pin nearest its target
  (``build/titania_smem/reports/eco_tile_pins.rpt``):

.. code-block:: text

   spine 1878.8 to 1941.4 ps (mean 1915.7) over 3610 registers, tile insertion 166.9 ps, tile pin target 1743.2 ps
     u_tile0  pin  +28.8 ps from target, delay buffers 4 (31.5/33.3/33.1/49.6 ps from the far end), 1 taken out,   -2.7 ps expected
     u_tile2  pin  +32.6 ps from target, delay buffers 1 (49.2 ps from the far end), 1 taken out,  -16.6 ps expected
     u_tile3  pin   -8.1 ps from target, delay buffers 0 ( ps from the far end), 0 taken out,   -8.1 ps expected
     u_tile4  pin  +32.3 ps from target, delay buffers 1 (53.7 ps from the far end), 1 taken out,  -21.4 ps expected
     u_tile7  pin  +36.9 ps from target, delay buffers 4 (33.1/33.3/33.1/49.6 ps from the far end), 1 taken out,   +3.8 ps expected

On the layouts of commit c5a2fa9 ``make top-skew`` read 69.3 ps at SS and
63.9 ps at FF, and the tiles' means landed within 11.6 ps of the spine's
(flat, SS):

.. code-block:: text

   part     registers   first ps    mean ps    last ps
   spine        3610     1788.8     1823.8     1847.3
   u_tile4      8685     1802.6     1817.3     1840.0
   u_tile7      8685     1820.7     1835.4     1858.2
   skew         69.3 ps  (limit 100 ps)

The tree stage's setup came out +9.2 ps where it had been -53.7 ps (tile 3's
buffer is the only change at that stage), the routed top +36.5 ps where it
had been +15.0 ps, and flat setup +31.3 ps where it had been +14.0 ps.

Hold at the tile inputs' budgets
--------------------------------

With tile 4's clock 54 ps earlier, its fill bus came out 2.3 ps ahead of its
hold budget at FF in both modes: the ECO pads the north inputs against the
tile's view (40 ps, and 55 ps where setup at the budget is 150 ps or more),
and those margins stand for the budgets only roughly. A last hold pass in
the ECO (commit c5a2fa9) now sets each tile input's hold check at FF from
its budget and the early latency to the tile's reference register, from a
second table written on the tile's layout with the fast libraries
(``build/titania_smem/tile_reference_fast.txt``), the way the per-placement
check reads it. With the top's 8 ps hold uncertainty as the only margin the
fill bus at tile 4 came out of routing 1.5 ps inside its budget; with a
further 8 ps, 10.1 ps.

Own checks on the layouts of commit c5a2fa9
-------------------------------------------

On a new machine, from an empty ``build/`` (a link to a new folder under
``/var/cache``), ``make tile-final``, ``make tile-views`` and ``make views``
rebuilt both levels at commit c5a2fa9. The flow repeated: the same ECO
figures (setup +36.5 ps at SS, hold +9.3 ps at FF, 5,156.5 um² of spine
cells, 0 router markers), the same tile-pin report above and the same
picture. ``make own-checks`` on these layouts exited 0: every check passed
and every negative failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - floorplan, tile
     - 48.4% of the core less the SRAMs, 22,361.6 um² (at most 22,400), SLVT
       5.0% of 27,917 cells, chains of 4,334 and 4,333 flops
   * - floorplan, top
     - 343,819 um² (at most 345,600), channels 11.178 um, PLL halo 10.03 um,
       SLVT 18.8% of 33,187 cells, 20 chains
   * - per-placement budgets, ``func``
     - setup +15.0 ps (``op_rd1_req_addr``, tile 3), hold +4.5 ps
       (``op_rd1_rsp_data``, tile 3)
   * - per-placement budgets, ``shift``
     - setup +305.2 ps, hold +4.5 ps
   * - the same at a tenth of the budgets
     - fails, 45 groups outside, as it must
   * - flat timing, ``func``
     - setup +31.3 ps (SS), hold +9.3 ps (FF)
   * - flat timing, ``shift``
     - setup +317.7 ps (SS), hold +9.3 ps (FF)
   * - cluster clock skew
     - 69.3 ps (SS), 63.9 ps (FF), against 100 ps
   * - PLL region
     - 0 cells within 10 um (nearest at 10.03 um), 0 wires over it, inputs'
       hold +31.5 ps, lock synchronized
   * - scan shift, netlist X check, RTL X check
     - 20 chains shift with no mismatch; no unknown output; five release
       orders pass

The top's worst path of each class after the ECO (``make
top-path-classes``, setup at SS in ``func``): operand pins +36.5 ps, tile
north pins +73.3 ps, clk_core +55.0 ps, AXI +105.7 ps, clk_noc +156.1 ps,
reset +249.7 ps, crossings +317.6 ps, AHB +448.5 ps, clk_fab +1,169.8 ps,
clk_ref +8,556.9 ps.

Whole sign-off runs
-------------------

Both at commit c5a2fa9, the tile's first and the top's after it, each
with ``--record``:

* ``signoff run signoff/smem_tile.toml -j 6 --record``: SIGNOFF PASS, 28
  checks with the outline goal, the sixteen recorded figures equal to the
  last run's (setup +4.3 ps at SS, hold +10.4 ps at FF, 114.6 mW;
  ``runs/signoff.csv`` unchanged for the tile), and IR 0.468% and 0.437%.
* ``signoff run signoff/titania_smem.toml -j 10 --record``: 03:04 to 03:55
  UTC, with the own checks beside it:

  .. code-block:: text

     OPEN  ir           1 of 3 items passed, 1285 s
             fail drop/VDD: 5.2913 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
             fail drop/VSS: 4.8303 % (at most 2), 30.4 mV at u_tile0 (77.139, 78.813) [open: tool: ...]
     PASS  drc          3 of 3 items passed, 3030 s
     SIGNOFF OPEN titania_smem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

  Setup +37.5 ps (SS, was +27.2), hold +9.2 ps (FF, was +10.2), power
  929.2 mW, VDDA 0.487%, DRC 0 beyond stock rules on 702 of 3,510 windows
  (449,218 markers in stock rules not judged), LVS, electrical, clocks,
  mutants 100% and 100%, coverage 100% and 100%, 15,453 logic cells
  (190,709 over both levels), 33,187 placed.

A second draw of DRC windows on the same layouts, each in a run of its own
(``--only drc --seed 2`` with its own ``--out``), found 0 markers beyond the
stock rules at either level: 702 of the top's 3,510 windows in 2,934 s
(454,518 markers in 16 stock rules not judged), 48 of the tile's 240 in
358 s (22,532 in 10 stock rules). How far the draws overlap is not known.

This sign-off (version 1.6d) still draws each tile's load at one node: its
``ir/VDD.voltage.csv`` holds one entry for ``u_tile6`` at the tile's
centre, (1054.32, 79.20) on M1, and the two drop items read as before to the
fourth digit. They stay open as tool items.

``make views-reports top-ir top-ir-negative`` on both runs: the top's
cells 1.559% (``VDD``) and 1.872% (``VSS``) against 2%, the tiles at their
pins 0.314% and 0.228%; with the tile's own 0.468% and 0.437% and the plan's
bound of 0.59% along the pin bars, 1.37% and 1.25% of the 3% a rail, all
as on the layouts of commit bcee83c. The negative, at ten times the
tiles' power, failed as it must (3.137% at the tiles' pins).

The README, the plan, the integration notes and this record were then read
in full against the reports of these runs. Eight figures that still came
from earlier runs or were off by a rounding were corrected, among them the
RTL check's 64 (not 65) compare points on random cycles, the tile's port
registers within 18.6 ps of their mean in the functional mode (the 20.9 ps
quoted before is the shift mode's), and the top's cell drop in the plan.

Still open
----------

* The IR tool items at the top, with ``make top-ir`` standing in.
* Thin margins: the tile's setup +4.3 ps at SS, and the operand outputs'
  hold at their budget +4.5 ps at the worst placement (tile 3).
