Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 6a65d04 (tag ``v1.0``). It was cloned afresh, with
``build/`` a link to a new, empty folder under ``/var/cache``, and
``make signoff`` ran once in it, as chip integration would run it: both
levels from synthesis to GDS with their ECOs, the views, the own checks,
the whole sign-off of the tile and then the top, the views' reports and the
IR stand-in. It started at 01:40 and ended at 03:17 UTC, 97 minutes; the peak resident memory of a
single process was 20.2 GB (``/usr/bin/time -v``).
The target ended with exit status 2, because the per-placement budget check
fails, as listed in ``signoff/pending``; every other step passed.

The layouts are the same as those of the closure runs (commit af5d8b5, run
record *Closure at the outline goals*): the flow repeats exactly at its
fixed thread count, and every figure below equals that record's. Each level
counts one check more than the closure runs did: the record check, which
compares the run with ``runs/signoff.csv``. At commit 6a65d04 that file
still held the figures of the top's run at commit 13a83ab (setup +0.5 ps),
which the later figures pass within the check's tolerance; the file was
brought up to the closure runs in the next commit. The IR rows of
``signoff/pending`` at commit 6a65d04 also still quoted the run before
(4.66% on ``VSS``, 0.221% and 1.810% from ``make top-ir``); the next commit
gives the figures of this run.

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
* ``signoff run signoff/titania_smem.toml --release -j 8 --out
  build/signoff/titania_smem.release`` in the release build, after the
  tile's runs, 69 minutes, peak 20.0 GB: SIGNOFF FAIL, 29 passed, failed:
  ir. Under the release bars an open item fails, and the two IR items are
  the only ones; every other check passed with the whole run's figures
  (DRC on the same 702 windows, 0 markers beyond the stock rules). Tried
  again with the same sign-off version, the IR items read as before:

  .. code-block:: text

     FAIL  ir           1 of 3 items passed, 1460 s
             fail drop/VDD: 5.2911 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
             fail drop/VSS: 4.8305 % (at most 2), 30.4 mV at u_tile0 (77.139, 78.813) [open: tool: ...]
     SIGNOFF FAIL titania_smem (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
* ``signoff run signoff/smem_tile.toml --only drc --seed 2 --out
  build/signoff/smem_tile.drc2``: another 48 of the tile's 240 windows, 0
  markers beyond the stock rules, 22,468 markers in 10 stock rules not
  judged.
* ``signoff run signoff/titania_smem.toml --only drc --seed 2 -j 4 --out
  build/signoff/titania_smem.drc2``, started again at 03:46 beside the
  top's release run, 99 minutes, peak 7.6 GB: 702 windows of the 3,510,
  0 markers beyond the stock rules, 463,052 markers in 16 stock rules not
  judged. How far the two draws of each level overlap was not measured (the
  runs keep no list of their windows), so at most two fifths of each die have been
  judged.

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 5931 s
             note: the deck ran on 702 of the die's 3510 windows; --seed draws others
             note: 463052 markers lie in 16 rules that stock blocks break too, and are not judged

The same at commit 2621e4a
--------------------------

``make signoff`` ran again in a fresh clone of commit 2621e4a (after the
release, with the document fixes and the RTL X check among the own checks)
with an empty ``build/``: 06:12 to 07:44 UTC, 92 minutes, peak 20.4 GB,
exit status 2 on the per-placement budget check alone. Tile SIGNOFF PASS
(29 passed), top SIGNOFF OPEN (29 passed, open: ir), setup +6.4 and
+13.0 ps, hold +10.4 and +10.1 ps, power 114.6 and 928.8 mW, flat timing
+19.0 / +10.4 ps, skew 99.3 / 82.8 ps, the RTL X check and its negative as
they must be: every figure equals the release run's, as the layouts are
the same.

CI
--

``.ci/run`` in a clean clone of commit 6a65d04, with only ``PATH`` set and
``HOME`` pointing nowhere, passed in 522 s (8 min 42 s), with the
machine otherwise running only the top's second DRC draw.

Views
-----

``build/views/MANIFEST`` lists 34 files: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC and budget tables of both levels, the budget sets, the
chain lists, the bump map, the PLL's views and each level's sign-off report
with its verdict (tile PASS, top OPEN, each on the GDS handed over). The
per-placement budget reports were made after the views were gathered and
were missing from this build's views. ``make views-reports`` now copies them
as well, and it was run once more on the release build from commit 8f5a8c6
(it only copies): the MANIFEST now lists 38 files, the four per-placement
reports among them.

make signoff at commit 14720cd
------------------------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 14720cd
(the layouts of the record *Tile clocks against the spine, and hold at the
budgets*, with its documents) with ``build/`` a link to a new, empty folder
under ``/var/cache``: 04:52 to 06:41 UTC, 109 minutes, peak resident memory
20.0 GB, beside the second DRC draws of the top (its first 25 minutes)
and of the tile (6 minutes). It
exited 0, the first whole ``make signoff`` to do so:

.. code-block:: text

   SIGNOFF PASS smem_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN titania_smem (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that record's, since the flow rebuilt the same layouts:
setup +4.3 and +37.5 ps, hold +10.4 and +9.2 ps, power 114.6 and
929.2 mW, the record check within its tolerance at both levels, flat
timing +31.3 / +9.3 ps, skew 69.3 / 63.9 ps, per-placement budgets +15.0 /
+4.5 ps, the PLL inputs' hold +31.5 ps, 256,523 cluster cells as placed,
``make top-ir`` 1.559% and 1.872% at the top's cells. Every own check
passed and every negative failed as it must. ``build/views/MANIFEST``
lists 38 files, the tile PASS and the top OPEN on the GDS handed over. The
top's run against the release bars was not made: with the IR tool items
open it cannot pass them.
