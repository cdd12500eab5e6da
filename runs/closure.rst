Closure at the outline goals
============================

The limits gained an outline goal at each level: at most 22,400 um² for the
tile and 345,600 um² for the top. This record follows both levels from the
re-floorplanned tile to the whole sign-off runs.

Tile outline
------------

The tile's core had been sized from its synthesized area plus 12%, which
came out at 47.3% utilization on a die of 151.7 x 148.5 um (22,525 um²).
The floorplan now sizes the core from the 5,036 um² of final cells that the
tile's last sign-off measured, rounds the strips down to whole rows and
steps the SRAMs onto the M4 tracks by the nearer of the two steps, so the
die is 151.69 x 147.42 um (22,361.6 um²). The bank channels keep their
16.25 um, the south strip is 7.56 um and the north one 8.10 um. The
floorplan stops if the die exceeds the limit.

The top follows: 1,294.11 x 265.68 um (343,819 um²), channels of 11.178 um,
and the bump map redrawn for the new die (``flow/titania_smem/bumps.csv``).

Top paths by class
------------------

``make top-path-classes`` reports the worst path of each class at each
stage: each clock domain's own paths, AXI, AHB, crossings, the tiles' north
pins, the operand pins and resets. Setup is at SS and hold at FF, with the
tile by its Liberty view. Before the fixes (the top rebuilt on the new tile,
commit a90318d), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - place
     - tree
     - route
     - ECO setup
     - ECO hold
   * - operand
     - -94.6
     - +0.1
     - +10.8
     - +11.6
     - +25.2
   * - tile north pins
     - -61.0
     - -44.2
     - +84.3
     - +84.2
     - +19.6
   * - clk_core
     - +40.6
     - -113.8
     - +79.5
     - +79.5
     - +11.9
   * - clk_noc
     - +247.7
     -
     -
     - +193.7
     - +13.0
   * - AXI
     - +162.7
     - +134.7
     - +131.0
     - +110.2
     - +17.4
   * - AHB
     - +465.1
     - +583.3
     -
     - +510.0
     - +19.7
   * - crossings
     - +298.9
     -
     -
     - +305.3
     -
   * - reset
     - +254.3
     -
     -
     - +266.7
     -

Only the operand class was thin. Its worst path ran from the MAC array's
input port through the strip buffer to the tile pin:

.. code-block:: text

   590.0 2413.5 v input external delay
    76.9 2492.5 v hold26656/Y (HB3xp67_ASAP7_75t_R)
    34.8 2527.3 v input428/Y (BUFx2_ASAP7_75t_R)
         2527.4   data arrival time

Both levels spent the operand paths' margin in hold repair. The tile
padded each operand input with two or three hold buffers, or sized its port
buffer up to a delay cell (HB1xp67, 86 ps at SS for 30 ps at FF), and the
top sized its strip buffers up to HB3xp67 cells (76 ps) or put one in front.
On these paths a delay cell costs two to three times at the slow corner
what it buys at the fast one, and the global route's estimates asked the
top for 2,000 hold buffers that the routed top did not need. The fixes, at
both levels: the operand ports' buffers keep their size in hold repair and
their paths get plain buffers in a pass of their own; the tile keeps 2 ps
of hold margin on its port paths and moves the clock branch of any
operand-input register that is 10 ps late one level up its tree; the top
leaves the operand ports' hold to the ECO on extracted wires. The ECO's
lock-synchronizer buffers now go in per net, since hold repair may split
their net (ODB-1200).

After the fixes and the re-budgeting below (the layout of commit af5d8b5),
in ps:

.. list-table::
   :header-rows: 1

   * - class
     - place
     - tree
     - route
     - ECO setup
     - ECO hold
   * - operand
     - -87.8
     - +28.6
     - +33.0
     - +33.0
     - +14.0
   * - tile north pins
     - +27.6
     - -18.0
     - +98.1
     - +40.8
     - +38.8
   * - clk_core
     - +42.3
     - -48.9
     - +88.3
     - +80.3
     - +10.4
   * - clk_noc
     - +150.3
     - +228.7
     - +230.4
     - +231.8
     - +14.9
   * - AXI
     - +157.0
     - +121.8
     - +114.8
     - +113.9
     - +15.2
   * - AHB
     - +510.8
     - +573.1
     - +566.3
     - +566.2
     - +19.2
   * - crossings
     - +227.5
     - +231.2
     - +247.2
     - +248.0
     - -
   * - reset
     - +304.9
     - +312.6
     - +321.4
     - +320.4
     - -

The tile pins' hold rose to +38.8 ps because the ECO now pads the north
inputs to a 40 ps margin (below). The operand class, at +33.0 ps, is the
worst setup after the ECO. In shift mode every class has 4 ns or more but
the crossings (+248 ps), and hold is the same as in functional mode.

Tile budgets at each placement
------------------------------

``make top-placement-budgets`` compares the top's arrival at each tile input
and what it leaves after each tile output with the tile's one set of
budgets, at each of the eight placements, counted from the tile's reference
register as the tile's own constraints count them. Its first run (on the
top of the same layout as the first table) found 29 pin groups outside the
budgets at setup, worst fill_data at tile 7 by 149.7 ps (605 ps against
454.5), and 15 at hold, worst fill_last at tile 3 by 25.3 ps. The operand
inputs arrived at 700 to 730 ps against 630, over the HB3 strip buffers.

The old budgets assumed a spine register next to every tile and 40 ps
between the cluster pin and the tile pin. Neither holds: the return
network's side stages and the request arbiter serve four tiles each from
the middle of the row, and the forwarded clock passes a buffer at the top
too. The tile's budgets now follow the measured arrivals (doc/plan.rst,
"Timing budgets"): operand inputs 670 ps and outputs 720 ps, north ports
600 ps, the descriptor's row and offset fields 500 ps, status outputs
560 ps, request address 610 ps and tag 570 ps, north outputs holding 15 ps
past the mean arrival, and 6 ns in shift mode. Inside the tile every port
keeps at least 3 ps at SS. The top's ECO pads its side of the tiles' north
inputs to a 40 ps hold margin against the tile's view, which counts the
tile's own hold margin and so reads some 35 ps more lenient than the budget
at the tiles next to the middle.

On the layout of commit af5d8b5 the check still misses:

.. code-block:: text

   FAIL  placement budgets func slow: 1 groups outside their budgets, 0 pins not timed, worst -10.9 ps (fill_data[*], u_tile0)
   fill_data[*]           inp    3       -9.8        0.0       -9.8  FAIL
   op_rd0_rsp_retry       out    3      -14.7        0.0      -14.7  FAIL
   op_rd1_rsp_valid       out    3       -3.8        0.0       -3.8  FAIL
   FAIL  placement budgets func fast: 9 groups outside their budgets, 0 pins not timed, worst -14.7 ps (op_rd0_rsp_retry, u_tile3)
   FAIL  placement budgets shift fast: 1 groups outside their budgets, 0 pins not timed, worst -9.8 ps (fill_data[*], u_tile3)

The fill bus spans the widest window of any pin group: before the mean
arrival at the tiles next to the middle and over 600 ps at the far ones,
because one side stage drives four tiles. Attempts and what they gave:

.. list-table::
   :header-rows: 1

   * - attempt
     - setup (worst)
     - hold (worst)
   * - north inputs allowed 25 ps early, outputs 15 ps late (tile)
     - met, worst +19.0
     - fill_data tile 3 -9.1; tile utilization 49.5%, over its band
   * - top pads north inputs to 50 ps, operand outputs to 20 ps
     - operand outputs tile 4 -8.5
     - operand outputs tile 3 -14.7
   * - top pads north inputs to 50 ps
     - fill_data tile 0 -33.9
     - operand outputs tile 3 -14.6
   * - top pads north inputs to 40 ps (kept)
     - fill_tag tile 0 -14.5
     - operand outputs tile 3 -14.6, fill_data tile 3 -6.3
   * - fill bus 625 ps and 10 ps early, operand outputs 15 ps late (tile)
     - not run: the tile's fill_data came to -0.3 inside and its utilization to 49.1%
     -
   * - fill_data 625 ps and 15 ps early, operand outputs 15 ps late (tile)
     - not run at the top: tile ECO WNS +0.3 ps, utilization 49.13%
     -
   * - as above, operand outputs 700 ps and 20 ps late (tile), top rebuilt
     - rdreq_addr tile 3 -259.2 (the top's request path misses by 275.6 ps)
     - met in func, worst +3.8 (operand outputs tile 3); shift, whose budgets were left as they were, -5.1; tile utilization 49.08%
   * - top only: the ECO's north-pin hold pass leaves the fill trunks' buffers as they are, margin 55 ps
     - not judged: 629 pins padded with 1,850 hold buffers, and the ECO's detailed route left 120 violations, so extraction refused the layout
     -
   * - the same at the 40 ps margin
     - fill_data tile 0 -11.3
     - fill_data tile 3 -9.7, operand outputs tile 3 -14.7

The last two rows were made on commit 8f5a8c6 with only the tile's budgets
changed (in both its constraints and signoff/smem_tile.toml), in build
folders of their own, and were not committed. Any change to the tile's
constraints gives a new synthesis netlist and a new layout, and both came
out 70 to 76 um2 larger (5,145 and 5,151 um2 against 5,075), over the
utilization band of the floorplan check. By cell class against the
committed tile's final netlist the growth is in buffers (+57 and +47 um2),
logic (+19) and flops (-2 and +13), with the hold cells 3 to 4 um2 fewer,
so it comes from the repair of a new placement rather than from the
budgets' hold padding. The top built on the second one
met every hold budget in functional mode, but its request path from tile 3
missed setup by 275.6 ps: that tile's view gives 501.6 ps from clk_core to
``rdreq_addr[38]`` at SS.

The last two rows, on commit d04a237 and not committed, tested whether
the far tile's setup miss came from the north-pin hold pass of the ECO. On
tile 0's worst fill_data path a buffer of the trunk that the four tiles
share (``load_slew13418``, BUFx5 after placement) is a delay cell after the
ECO (HB1xp67, 103 ps at SS). Holding the trunks in that pass changed
nothing, so the delay cell comes from an earlier hold pass (the clock
tree's or the route's), and a larger margin with the trunks held pads too
many pins to route. A fix would keep the fill trunks out of every hold pass
at the top and pad each pin to its budget rather than to a margin against
the view.

The fill bus misses because one register stage serves four tiles. A stage
next to each tile, as the first plan had it, would narrow the window to
one placement's wire; that is an RTL change after freeze and is not made.
The operand outputs miss because their hold budget does not allow for the
forwarded clock. The tile lets clk_mac leave up to 30 ps after the mean
arrival (the output delays on clk_mac), and the MAC array holds 0 ps
against clk_mac at the top's pins, but the outputs' budget only promises
that they hold until the mean arrival. The top's data and clock take one
port buffer and a similar wire each, so by the budgets alone the outputs
would have to hold 30 ps past the mean arrival. In this layout clk_mac
leaves about 4 ps before the mean arrival at FF, and the miss comes from
the view: clk_mac and the outputs take the tile's clock trunk under
opposite derates without the pessimism removal of a flat run, about 15 ps
at FF. A flat run reads these pins 5 to 12 ps better than the check and
meets them, and a budget of 20 ps past the mean arrival covers all eight
placements (last row). Taking the new budgets needs a tile closed under them
within the utilization band, which is not done. The misses stand in
``signoff/pending``.

Whole sign-off runs
-------------------

* Tile, ``signoff run signoff/smem_tile.toml -j 8 --record`` at commit
  51bdb6b: SIGNOFF FAIL on slack alone. In shift mode ``rst_core_n`` is
  timed from the mean clock arrival, and its release at the reset
  synchronizer's clears missed removal:

  .. code-block:: text

     fail removal/shift/FF: -0.006581 ns (at least 0), rst_core_n to u_reset_sync.stage_n[0]$_DFF_PN0_/RESETN

  The flow repairs the functional mode, where the reset has no hold check,
  so the ECO now puts three buffers in front of the clears alone (commit
  35e8b4a).
* Tile, the same at commit 35e8b4a, 17 minutes: SIGNOFF PASS, 28 checks
  with the outline goal. Setup +6.4 ps (SS), hold +10.4 ps (FF), port
  skew 20.5 ps, clock skew 33.8 ps, IR drop 0.468% (VDD) and 0.436% (VSS),
  power 114.6 mW (110.2 mW of it in the SRAMs), DRC 0 beyond stock rules on
  48 of 240 windows, mutants 100% and 100%, coverage 100% and 100%, 21,907
  logic cells, 27,862 placed.
* Top, ``signoff run signoff/titania_smem.toml -j 12 --record`` at commit
  35e8b4a, stopped after electrical failed:

  .. code-block:: text

     fail slew/func/SS: 4 pins over; worst scan_in_6_delay033918/A 0.3606 ns (at most 0.32), u_tile3/fill_tag[1] 0.3439 ns (at most 0.3166)

  The tile pins' hold buffers and the scan delay chains left long wires
  behind small buffers; the ECO repairs slew once more after them, with a
  10% margin (commit 799327e).
* Top, the same at commit 799327e, stopped after 29 minutes with clocks
  failed (ir open on its tool items, everything else up to routing passed):

  .. code-block:: text

     fail slew/func/TT: 88.515 ps (at most 60), u_clock_reset.u_lock_sync.stage_n[1]$_DFF_PN0_/CLK; 2 of 7030 pins over

  The lock synchronizer hangs on the clock mux's output, 70 um round the
  PLL's halo. The ECO now drives its clock pins from a buffer beside it:
  19 ps at SS (commit af5d8b5).
* Top, the same at commit af5d8b5, after the tile's run, 45 minutes:
  SIGNOFF OPEN, 28 passed, open: ir.

  .. code-block:: text

     OPEN  ir           1 of 3 items passed, 1178 s
             fail drop/VDD: 5.2911 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
             fail drop/VSS: 4.8305 % (at most 2), 30.4 mV at u_tile0 (77.139, 78.813) [open: tool: ...]
     PASS  clocks       19 of 19 items passed, 1478 s
     SIGNOFF OPEN titania_smem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

  Setup +13.0 ps (SS), hold +10.1 ps (FF), power 928.8 mW, VDDA 0.487%,
  DRC 0 beyond stock rules on 702 of 3,510 windows (456,520 markers in 16
  stock rules not judged), mutants 30 of 30 and 20 of 20, coverage 755 of
  755 lines and 255 of 255 branches, 15,460 logic cells (190,716 over both
  levels), outline goal 343,819 um².

IR drop with the tiles' loads at their pins
-------------------------------------------

``make top-ir`` read both runs' power: 925.8 mW over 520,323 instances.

.. list-table::
   :header-rows: 1

   * - rail
     - tile's own run
     - top at the tile pins
     - bound along the pin bars (plan)
     - total, against 3%
     - top cells, against 2%
   * - VDD
     - 0.468%
     - 0.314%
     - 0.59%
     - 1.37%
     - 1.575%
   * - VSS
     - 0.436%
     - 0.228%
     - 0.59%
     - 1.25%
     - 1.884%

``make top-ir-negative`` (ten times the tiles' power) failed as it must.
Sign-off reads 5.29% and 4.83% at the tiles' centre nodes, where it draws
each tile's whole current; those items stay open as tool items.

Own checks on the final layouts
-------------------------------

On the layouts of commit af5d8b5 (``make own-checks``): floorplan checks of
both levels pass (tile 48.4% utilization, 22,361.6 um²; top 343,819 um²,
channels 11.178 um, PLL clearance 10.03 um, SLVT 4.9% and 18.2%); flat
timing setup +19.0 ps (func, SS) and hold +10.4 ps (FF), shift +248.3 ps
and +10.4 ps; cluster clock skew 99.3 ps (SS) and 82.8 ps (FF) against
100 ps; PLL region clean, its inputs' hold +27.9 ps; scan shift through all
20 chains and the netlist X check pass; every negative target fails as it
must. The per-placement budget check fails as listed above. Placed cells:
tile 27,862, top 32,320, cluster 255,216 against the specification's
estimate of about 216,000 (18.2% over). The cluster clock skew sits 0.7 ps
under its limit: the tile's tree spreads 54 ps at SS since its late
operand-input branches moved up.
