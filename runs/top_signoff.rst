Top: the whole sign-off to its verdict
======================================

Runs, all on the top's layout of commit b6f122c (the ECO database; the
netlist, SPEF and wires are unchanged since) and the tile's of commit
8f21c19:

* A: ``signoff run signoff/titania_smem.toml -j 12 --record`` at commit
  cf2e68b, stopped by hand after 13 minutes, once placement had failed
  again.
* B: the same at commit 9eb2df1, 62 minutes: SIGNOFF FAIL on levels alone.
* C: ``signoff run signoff/smem_tile.toml -j 6 --record`` at commit 13a83ab,
  18 minutes: SIGNOFF PASS.
* D: ``signoff run signoff/titania_smem.toml -j 9 --record`` at commit
  13a83ab, started beside C, 75 minutes: SIGNOFF FAIL on levels alone.
* E: ``signoff run signoff/titania_smem.toml -j 14 --record`` at commit
  13a83ab, alone, 56 minutes: SIGNOFF FAIL on ir alone.
* F: the same with ``-j 12`` at commit 7ee117d, once the IR items were
  listed as tool items (``signoff/pending``), 45 minutes: SIGNOFF OPEN, 28
  passed, open: ir, with the same figures as E.

Placement legality
------------------

Run A stopped where the earlier whole run had:

.. code-block:: text

   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   RESULT 1 vector::_M_range_check: __n (which is 775) >= this->size() (which is 432)

Diagnosis. The floorplan lays no rows under the tiles and in the channels
between them (the tap placer cuts them at the tiles, and the flow takes the
channel pieces out), so the top has two stacks of rows, 430 row heights in
all, with a gap of 550 between them. The legality check counts the
placement regions against an unbroken stack of rows: the spine's centre
region ends 775 row heights above the core's bottom, past the 432 rows that
the check had counted. On a copy of sign-off's own database with a row laid
across the core at each of the 550 missing heights, the same command in the
same OpenROAD found the placement legal in 8 s. The flow's own
``check_placement`` after the ECO, in the router's newer OpenROAD, passes
without those rows.

Fix (commit 9eb2df1). A final stage, ``flow/titania_smem/final.tcl``
(``make top-final``), reads the ECO database, lays those 550 rows and
writes ``8_final.odb`` and ``8_final.def``; it places and moves nothing.
Its DEF differs from the ECO's only in ROW lines (610 against 1,160), and
sign-off reads it with its GDS. In run B placement passed 4 of 4 items,
and the project's stand-in ``make top-legal`` was taken out.

Levels
------

Run B passed 28 checks and failed one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail smem_tile: no run of its own has judged this GDS

Diagnosis. The tile's GDS had been streamed again after its own sign-off
run (its make rule followed dates) and carried a new time stamp in its
header, so its hash was not the one that the tile's run had read. Fix
(commit 13a83ab): ``scripts/merge_gds.py`` writes no time stamps (streamed
twice, the tile's GDS gave the same bytes both times), and the GDS rules of
both levels follow content stamps. Run C then signed the tile off again on
that GDS, with the figures of its earlier pass (:doc:`tile_signoff`).

Run D, started at the same minute as C, failed levels in the same words,
though C passed on the GDS that D read (c09a3321...). Run alone after C,
``signoff run signoff/titania_smem.toml --only levels`` passed in 19 s, so
D had found the tile's run folder empty or unfinished when it began. A
level's run goes before its top's, not beside it, and run E was started
alone.

Static IR drop
--------------

Run E is the first top run that read the tile's own run, and so the first
in which each tile draws that run's 114.5 mW (sign-off's power check: 928.1
mW in all at SS on the workload, against 12.2 mW in runs B and D, where the
tiles counted only at their Liberty power). The drop failed on both rails:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 1818 s
           fail drop/VDD: 5.2876 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197)
           fail drop/VSS: 4.6641 % (at most 2), 29.4 mV at u_tile0 (77.139, 81.513)
   (drop/VDDA passed: 0.49 %, 3.07 mV at u_pll)

The earlier figures (0.32% on VDD, 1.97% on VSS, :doc:`top_scan_signoff`)
were read with the tiles nearly idle and do not stand.

Read from ``ir/VDD.voltage.csv`` of run E: each tile is one node at its
centre, at 0.597 to 0.610 V of 0.63 V, tile 0 the highest and tiles 5 to 7
the lowest. The cells of the strip along the tiles' south edge read 0.620
to 0.623 V (at most 1.6%), and the spine's cells along their north edge
0.627 to 0.628 V.

Diagnosis. A probe ran the same solver (OpenROAD's analyze_power_grid) on
sign-off's database of run E with the tiles' loads alone and sign-off's
resistances, and read sign-off's 5.29% exactly; then with one layer's
resistance taken a hundred times lower:

.. list-table::
   :header-rows: 1

   * - taken as ideal
     - VDD drop
   * - nothing
     - 5.29%
   * - M6
     - 0.47%
   * - M6 and V6
     - 0.44%
   * - V6
     - 5.17%
   * - M7
     - 4.63%
   * - M8, M9, V7 and V8
     - 4.42%

(The probe is not kept; ``make top-ir`` below shows the same split with
its two models.) So the drop lies in M6, and each tile meets the top's M7 straps through 378
to 432 via arrays of 28 cuts (counted in the final DEF), spread over the
tile. The analysis draws each tile's whole 181 mA at the one node at its
centre, and that current runs along the tile's M6 pin bars (0.288 um wide,
150 um long) to it. In the tile the cells draw the current all along the
bars through the tile's own grid, and the tile's own run takes the bars
as ideal sources (0.55% inside). The item is a limit of sign-off's
analysis for this design, listed as a tool item.

Own check standing in: ``make top-ir`` (``scripts/ir_tiles.tcl``) reads
the final DEF with each tile at its run's power and every other instance at
the power that sign-off's power check wrote, resistances from the kit's RC
script (M8 and M9 as M7), the bump pins as sources, and judges each rail
twice: the cells with every resistance as given, the tiles with M6 taken
as ideal, that is at their pins. Run with the reports of runs C and E, on
the final DEF that run E read (``make -j 4 top-ir``, 6 minutes):

.. list-table::
   :header-rows: 1

   * - rail
     - cells, every resistance as given
     - tiles at their pins (M6 ideal)
     - not judged: tiles' nodes as sign-off draws them
   * - VDD
     - 1.563% (9.8 mV, strip under tile 0)
     - 0.314% (2.0 mV, tile 7)
     - 5.283%
   * - VSS
     - 1.810% (11.4 mV, strip under tile 0)
     - 0.221% (1.4 mV, tile 7)
     - 4.660%

The last column equals sign-off's 5.29% and 4.66%: the check's model with
every resistance as given is sign-off's. Both judged figures are within
2%; the cells' figure keeps the pull of the tiles' point loads on the grid
and so errs high.

With the tiles at ten times their power (``make top-ir-negative``) the
tiles' VDD run reads 3.135% and fails, as it must. Left out: a flat
analysis through the tiles' own grid, and the drop along the tiles' bars
between the top's vias and the tiles' own grid, which neither level's run
counts.

Verdict
-------

Tile (run C), each check with its items, as the report gives them:

.. code-block:: text

   SIGNOFF PASS smem_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup +11.8 ps (SS), hold +10.4 ps (FF), IR drop 0.55%, power 114.5 mW,
   mutants 100% / 100%, coverage 100% / 100%, DRC 0 beyond stock rules (48 windows)

Top (run E):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench (17), coverage, crossings (27), rtl,
         gatesim (24 of 24), parasitics, electrical (13), slack (39), corners, placement (4),
         grid (9), macros (11), mutants, power, lvs (7), routing, exceptions, clocks (19),
         constrained (19), sdc (24), drc, levels, goals
   FAIL  ir           1 of 3 items passed
   SIGNOFF FAIL titania_smem (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Run F, with the IR items listed:

.. code-block:: text

   OPEN  ir           1 of 3 items passed
           fail drop/VDD: 5.2876 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
           fail drop/VSS: 4.6641 % (at most 2), 29.4 mV at u_tile0 (77.139, 81.513) [open: tool: ...]
   SIGNOFF OPEN titania_smem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures of run E (report.json): setup +0.541 ps (func, SS), hold +10.4 ps,
timed endpoints 38,963, power 928.1 mW (SS), IR drop 5.29% (VDD), 4.66%
(VSS), 0.49% (VDDA), DRC 0 markers beyond stock rules (702 windows), mutants
30 of 30 and control 20 of 20, lines 755 of 755 and branches 255 of 255,
die 1,294.1 x 266.8 um, spine cell area 4,975.1 um2, signal wire 857,627 um.

What the runs leave out, as sign-off's notes say: DRC ran on 702 of the
die's 3,510 windows of 10 um at the top and 48 of 240 at the tile, drawn by
the command (``--seed`` draws others), and 450,601 markers at the top in 16
rules that stock blocks break too were not judged; LVS traces metal and
vias to the cells' pins (ASAP7 has no LVS deck) and takes the tile as its
pins and the PLL as its LEF; at the tile, 66 of 27,578 compare points of the
RTL check (``u_semaphores.count_q[10]`` and up) rest on 20,000 random cycles
and not on a proof; power and IR drop are estimates, since the SRAMs and the
PLL count only at the power that the limits give them.

Memory: run B peaked at 31 GB (-j 12), runs C and D side by side at 41 GB.
