Spine depth: the top cut from 110 to 75.6 um
============================================

Release 1.0's spine was 110 um deep over the whole 1,294 um row, about
142,000 um² or 41% of the die, for about 5,200 um² of cells. The chip carries
64 clusters, so we cut it to what the wires past the PLL and the cells need.
The plan derives 75.6 um (:doc:`../doc/plan`, "Spine depth"), which gives a
die of 1,294.11 x 231.12 um, 299,095 um² against a goal of 300,000. The tile,
its RTL, budgets and sign-off did not change.

All layouts below were built on one machine at four threads, from an empty
``build/``, on 2026-12-23. "Release 1.0" is the layout of commit c5a2fa9 rebuilt from commit
7600748 with the same flow. The new outline was judged at placement and
global route before any detailed route was kept.

Three ways to place the spine
-----------------------------

Release 1.0 meant to hold the registers that gather the buses in regions:
the FIFOs and the return root south of the PLL halo and each return stage
over its tiles. Its floorplan filled the regions before the scan swap, which
makes every flop anew, so only the clock gates stayed in them. We placed the
75.6 um outline three ways, all from the same netlist and tile views:

.. list-table::
   :header-rows: 1

   * - attempt
     - regions hold
     - wire length at placement
     - clk_core setup after the ECO
     - hold after the ECO
     - placed cells
   * - A
     - the registers and their clock gates
     - 1,116,696 um
     - +19.5 ps
     - -5.6 ps (AXI read data into the R FIFO)
     - 31,191
   * - B
     - the clock gates only, as release 1.0 in fact
     - 883,544 um
     - +117.3 ps
     - +10.2 ps
     - 32,590
   * - C
     - nothing
     - 899,700 um
     - +27.3 ps
     - +10.0 ps
     - 37,290
   * - release 1.0, 110 um
     - the clock gates only
     - 943,584 um
     - +55.0 ps
     - +9.3 ps
     - 33,187

Holding the registers (A) pulled the FIFOs under the PLL, away from the AXI
pins, and packed the return stages into 80 um, which cost a quarter more
wire and 98 ps in the cluster clock. Without the gates held (C) the gated
registers spread and setup repair took 9,564 buffers. B was best at every
class. The flow now holds the clock gates alone, by their master, so that the
regions mean what they do (commit 768337f). That run is not bit for bit
attempt B, since the regions are filled in another order, and its figures
are those below (cluster clock +75.0 ps, placed cells 33,063; with the clock
buffer of commit 358ae3e, +78.1 ps and 33,064).

Stages
------

``reports/runs.txt`` of each build, the flow's own timer (setup at SS, hold
at FF):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS 1.0 / 1.1 (ps)
     - TNS 1.0 / 1.1 (ps)
     - hold 1.0 / 1.1 (ps)
     - overflow
     - router markers
   * - placement
     - -91.2 / -92.6
     - -139,652 / -133,139
     - +22.1 / +29.6 (ideal clocks)
     - 0 / 0
     -
   * - clock tree
     - +9.2 / +29.2
     - 0 / 0
     - +10.0 / +8.8
     -
     -
   * - route
     - +36.5 / +32.7
     - 0 / 0
     - +9.8 / +8.8
     - 0 / 0
     - 0 / 0
   * - ECO
     - +36.5 / +32.7
     - 0 / 0
     - +9.3 / +10.2
     -
     - 0 / 0

The placement's worst path is the lock gate's enable, which the repair sets
apart, in both. Worst path of each class after the ECO
(``make top-path-classes``, functional mode, layout of commit 358ae3e):

.. list-table::
   :header-rows: 1

   * - class
     - setup 1.0 / 1.1 (ps)
     - hold 1.0 / 1.1 (ps)
   * - clk_core
     - +55.0 / +78.1
     - +9.3 / +10.2
   * - operand
     - +36.5 / +32.7
     - +13.3 / +13.5
   * - tile north
     - +73.3 / +78.8
     - +43.2 / +44.2
   * - AXI
     - +105.7 / +110.1
     - +16.8 / +20.5
   * - clk_noc
     - +156.1 / +106.9
     - +12.3 / +11.9

The operand class, which sets the top's WNS, lost 3.8 ps and every other
class kept 78 ps or more. The NoC domain lost 49 ps, on paths inside the
AXI master's outstanding-read count, and still has 107 ps.

Congestion
----------

``make top-congestion`` routes the placed DEF globally and reads the use of
its cells in bins of 8 x 8 (4.6 um). The macros' own bins are left out.

.. list-table::
   :header-rows: 1

   * - area
     - busiest bin 1.0 / 1.1
     - mean 1.0 / 1.1
   * - under the PLL, tile row to PLL
     - 85.8% / 86.0%
     - 27.9% / 44.9%
   * - 100 um west of the PLL
     - 83.7% / 85.4%
     - 29.1% / 41.3%
   * - 100 um east of the PLL
     - 79.9% / 82.3%
     - 30.3% / 45.7%
   * - whole spine
     - 85.8% / 86.3%
     - 19.1% / 22.4%

No bin is over 90% in either. The placement stage counts 798 global routes
across the PLL's centre line in the band under it, 41% of its 1,958 tracks
(738 and 18% at 110 um). The band is twice as full, as planned, and still
routes without a marker.

Cells of the top
----------------

``make top-cell-classes`` on the final layouts (1.1: commit 358ae3e). Classes come from each
cell's master and the name that the step which made it gives.

.. list-table::
   :header-rows: 1

   * - class
     - 1.0
     - 1.1
     - what it is for
   * - flops
     - 7,030
     - 7,030
     - the spine's registers, all scan flops
   * - clock gates
     - 37
     - 37
     - FIFO entries, return stages, the cluster clock
   * - logic
     - 8,377
     - 8,357
     - the synthesized netlist
   * - tie cells
     - 15
     - 14
     - constant outputs
   * - port buffers
     - 2,820
     - 2,821
     - one a port, the operand ports' in the strip under their tile pin
   * - repeaters of long wires
     - 3,414
     - 3,168
     - slew and capacitance on the fill bus (1,433) and the descriptor and
       request buses, which reach all eight tiles
   * - setup buffers
     - 4,835
     - 4,250
     - setup repair, half of it on the fill bus (2,101)
   * - hold buffers
     - 5,818
     - 6,513
     - tile fill inputs 1,907 (978), descriptor inputs 1,447 (763), return
       stages 1,703 (2,404), R FIFO 947 (829), the rest 509
   * - clock tree
     - 673
     - 706
     - four trees and the tiles' balance buffers
   * - scan delay chains
     - 168
     - 168
     - the spine's scan inputs and the lock clear
   * - placed cells
     - 33,187
     - 33,064
     -

Shorter wires took 246 repeaters and 585 setup buffers out. The hold buffers
at the tile inputs almost doubled: the spine's registers are 35 um nearer
the tile row, so their data reaches the north pins earlier, and the flow
pads each tile input to its hold budget plus 40 ps (55 ps where setup has
150 ps to spare). That margin stands because the tile's view reads up to
35 ps more lenient than its budget at the placements next to the middle
(``runs/clock_balance.rst``). We found no class of buffer without a timing
or electrical reason, so the placed cells fall by only 123.

Own checks and sign-off
-----------------------

``make own-checks`` passed, each negative failing as it must, first on the
layout of commit af9e01a and again on that of commit 358ae3e, which adds
one clock buffer (next section). The floorplan check's grown die needed the
project's goal of 300,000 um² (commit 7e09f48), since 312,036 um² lies
inside the limits' 345,600. Figures of the second run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - 75.6 um spine
   * - per-placement budgets, setup (func, SS)
     - +15.0 ps
     - +13.1 ps (fill bus, tile 7)
   * - per-placement budgets, hold (func, FF)
     - +4.5 ps
     - +5.1 ps (semaphore flags, tile 3)
   * - per-placement budgets, hold (shift, FF)
     - +4.5 ps
     - +1.1 ps (scan outputs, tile 0)
   * - flat setup / hold (func)
     - +31.3 / +9.3 ps
     - +31.3 / +10.2 ps
   * - cluster clock skew, SS / FF
     - 69.3 / 63.9 ps
     - 89.0 / 76.8 ps
   * - PLL region: clearance, wires over it, input hold
     - 10.03 um, 0, +31.5 ps
     - 10.03 um, 0, +67.1 ps
   * - placed cells, top / cluster
     - 33,187 / 256,523
     - 33,064 / 256,400

At commit af9e01a the shift-mode hold at the budgets was +1.4 ps, the skew
89.1 ps and the PLL inputs' hold +43.2 ps; the clock buffer of commit
358ae3e delays the PLL's setting registers and not its reference pin.

A run of sign-off's bench, size, structure, routing, grid, macros,
parasitics, electrical, corners, slack, power, IR, clocks and levels checks
(``--only``, 52 minutes at ``-j 10``), first on the layout of commit af9e01a
and then with the bump map of commit 20c63e2, gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 338 s
   PASS  power        5 of 5 items passed, 395 s
   OPEN  ir           1 of 3 items passed, 1132 s
           fail drop/VDD: 5.2913 % (at most 2), 33.3 mV at u_tile6
           fail drop/VSS: 4.8303 % (at most 2), 30.4 mV at u_tile0
   FAIL  clocks       17 of 19 items passed, 3112 s
           fail slew/func/TT: 60.778 ps (at most 60), u_pll_control.lock_release_q$_SDFF_PP0_/CLK; 15 of 7030 pins over
   figures: power_mw=928.78 setup_slack_ns=0.033148 hold_slack_ns=0.01019

In the first of the two runs the IR check took no load for the tiles, and
VSS read 2.35% (14.8 mV) at the PLL, whose ground current ran to the core
bumps beside it: the 75.6 um die drops the core bumps over the PLL, as the
110 um one did. Two VSS bumps on the PLL's own straps (commit 20c63e2) bring
it to 4.2 mV, 0.67%, in the second run. The tiles' IR items read as at
release 1.0, to the digit, so the tool rows stand.

Clock slew at the reference registers
-------------------------------------

The 15 pins over 60 ps were the clock pins of the PLL control's registers
and the reference reset synchronizer, all on the last buffer of the
reference registers' delay chain (the clock tree stage puts that chain in
front of them, so that in shift mode they sit at the cluster tree's
insertion). That buffer, a BUFx4 at (680.9, 199.5), also drives the PLL's
reference pin across the PLL's halo, and the extra wire of the shorter spine
took their slew to 59.3 ps at TT by the flow's timer and 60.8 ps by
sign-off's. The ECO (commit 358ae3e) puts a clock buffer among the 15
registers, which drives them alone; the chain's last buffer keeps the PLL's
pin. After it the flow's timer reads at most 26.2 ps at any register clock
pin at TT, and the ECO's setup and hold stay +32.7 and +10.2 ps.

The cluster clock gate's own clock pin reads 73.9 ps at TT by the flow's
timer, before and after: the test clock mux drives it over some 70 um round
the PLL's halo. Sign-off's slew item counts the 7,030 register clock pins
and not the gate's, so no check judges that pin; it is listed below.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/titania_smem.toml --record -j 10`` on the layout of
commit 358ae3e, 100 minutes (its DRC shared the machine with the second DRC
draw), peak 16.4 GB, wrote the figures of ``runs/signoff.csv`` (commit
fdca48e):

.. code-block:: text

   FAIL  clocks       19 of 21 items passed, 4055 s
           fail pending/slew/func/TT: nothing fails under the pending row titania_smem:clocks:slew/func/TT: remove the row
   PASS  drc          3 of 3 items passed, 6024 s
           note: the deck ran on 624 of the die's 3120 windows; --seed draws others
           note: 392997 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL titania_smem (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Slew at TT is 36.35 ps at its worst register pin, 0 of 7,030 over; the
clocks check failed only because the two slew rows were still in
``signoff/pending``, which commit 358ae3e removes. Every other check passed
but IR, open on its two tool rows as before (5.2913% and 4.8303%), with
``VDDA`` at 0.64%. Mutants 30 of 30 and 20 of 20, coverage 100% of lines
and branches, LVS with 0 of 36,702 nets open, the die at 299,095 um² by
sign-off's measure, inside the goal of 300,000 and the limits' 345,600.

Release 1.1 and what stays open
-------------------------------

Commit fdca48e, with the clock buffer and the new record, is release 1.1;
its ``make signoff`` from a clean clone, the tile's release bar and the
top's second DRC draw are in :doc:`release_1_1`, with the figures before
and after the cut side by side. Still open:

- The static IR drop at the tiles, as at release 1.0: sign-off draws each
  tile's load at its centre node (5.29% and 4.83%); ``make top-ir`` stands
  in with 1.548% and 1.861% at the top's cells.
- The shift-mode hold margin at the tiles' scan outputs is 1.1 ps at the
  worst placement (tile 0).
- The cluster clock gate's clock pin at 73.9 ps of slew at TT, which no
  check judges (above).

What was tried and failed
-------------------------

Attempt A failed hold at the AXI read data (-5.6 ps after the ECO's
detailed route) and lost 98 ps of setup, and attempt C took 4,103 cells
over release 1.0's count; both are above. Nothing else was tried at this
depth. No outline deeper than 75.6 um was needed.
