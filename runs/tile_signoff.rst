Tile: SIGNOFF PASS
==================

Latest run: ``signoff run signoff/smem_tile.toml -j 6 --record`` at commit
13a83ab, 18 minutes, SIGNOFF PASS with the same figures, on the same layout
with its GDS streamed without time stamps (:doc:`top_signoff`). The
record below is of the run before it.

Run: ``signoff run signoff/smem_tile.toml -j 4 --record`` at commit
546034f, on the layout that ``make tile-final tile-views`` builds from
commits 8f21c19 onwards (the same DEF, byte for byte), 24 minutes. The
same run at commit 2b56c30, before the bench's start sequence was mended,
passed as well. The
scan chains are stitched by clock leaf and hold repair uses delay cells
(:doc:`tile_scan_order`); the bench has the runs ``multicast_order`` and
``scan_clock``.

The same layout passed once before with the earlier bench (commit f67dc8d,
mutants 96.7%, branches 99.0%); the run before that failed DRC and LVS
alone, on a GDS older than the DEF, and the make rule was mended. The pass
at commit 1222424, on the layout of commit 29e3957, is superseded.

Verdict lines of the report (each check with its items):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  crossings    4 of 4 items passed, 211 s
   PASS  macros       7 of 7 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   13 of 13 items passed, 525 s
   PASS  slack        45 of 45 items passed, 526 s
   PASS  corners      11 of 11 items passed, 526 s
   PASS  power        3 of 3 items passed, 572 s
   PASS  bench        15 of 15 items passed, 707 s
   PASS  coverage     3 of 3 items passed, 786 s
   PASS  routing      6 of 6 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 859 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  exceptions   3 of 3 items passed, 949 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  clocks       10 of 10 items passed, 950 s
   PASS  sdc          22 of 22 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  mutants      2 of 2 items passed, 1347 s
   N/A   levels       no macro is a hardened block with a gds and no netlis
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not comp
   SIGNOFF PASS smem_tile: 27 passed; not applicable: frozen, antenna, rebu

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func)
     - +11.8 ps
   * - hold slack, fast corner
     - +10.4 ps
   * - clock latency, slow / skew / port-register skew
     - 189 ps / 27.5 ps / 17.1 ps
   * - clock slew at register pins, typical
     - 32.6 ps (limit 60)
   * - power (workload run, slow corner)
     - 114.5 mW, of which 110.2 mW in the SRAMs (an estimate: typical-only SRAM views)
   * - IR drop
     - 0.55% (3.5 mV) against the tile's 1%
   * - cells / logic cells / registers
     - 27,174 placed / 21,894 / 8,669
   * - cell area, utilization of the core less the SRAMs
     - 5,035.8 um2, 47.3% (target 48%)
   * - die / core
     - 151.7 x 148.5 um / 149.5 x 146.3 um
   * - mutants caught, all / control
     - 100% / 100%
   * - coverage, lines / branches
     - 100% / 100%
   * - router markers, DRC violations
     - 0, 0 (23,159 markers in 11 rules that stock blocks break too)

Notes that the run printed and that the figures rest on: paths through the
SRAMs and the SRAM power are estimates, since the SRAM views are typical only;
the PLL is timed by the project's Liberty; ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins.
