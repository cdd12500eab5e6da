Tile budgets at every placement
===============================

The per-placement budget check (``make top-placement-budgets``) was the one
own check of ``make signoff`` that still failed on the release layouts. This
record follows it from those layouts to a tile and a top that meet it at all
eight placements, and the whole sign-off runs on them.

Starting point
--------------

``make signoff`` from an empty ``build/`` at commit 00eec93 (the layouts of
commit af5d8b5) repeated the release run's figures on this machine: tile
SIGNOFF PASS (29 passed), top SIGNOFF OPEN on its two IR tool items
(5.2911% and 4.8305%, unchanged on this second try), and the check failing.
Its per-placement detail (a copy of the check that keeps each tile apart,
not committed) showed two kinds of miss:

.. code-block:: text

   func, fast corner (hold)      tile 0  1     2     3     4     5     6     7
   op_rd0_rsp_retry, margin ps  -14.1 -14.1 -14.0 -14.7 -14.5 -14.0 -14.1 -14.0
   fill_data[*], margin ps      145.7 103.5  23.6  -9.8   3.6  42.3 110.3 161.5
   func, slow corner (setup)
   fill_data[*], margin ps      -10.9  69.3 247.9 217.5 297.6 211.0 104.0  38.3

The operand outputs miss by the same 14 ps at every placement, so their
budget is wrong rather than the top; the fill bus misses at one placement
each way.

Operand outputs: a budget the tile already held
-----------------------------------------------

On its own extracted layout the tile held its operand outputs 17.9 ps
(``op_rd1_rsp_valid``) to 29.0 ps past the budget of 0 at FF, so a budget of
15 or 20 ps past the mean arrival costs it little. But any change to the
tile's constraints rebuilds its layout, and the first tries came out over
the utilization band of the floorplan check (47% to 49%). Synthesis gives the
same netlist when only minimum delays change (checked by hash), and the
placement is then the same too; what grows is hold repair on the tree's and
the global route's estimates, which pad the port paths to a 2 ps margin
there and leave them 25 ps over it on extracted wires. Tile flow results, at
the ECO, by the flow's timer:

.. list-table::
   :header-rows: 1

   * - tile constraints and flow
     - cell area (um²)
     - utilization
     - setup WNS (ps)
   * - operand outputs 15 ps past the mean, fill bus 15 ps early
     - 5,147.3
     - 49.1%
     - +2.3
   * - the same, every port path's hold repaired in the ECO only
     - 5,157.5
     - 49.2%
     - +4.6
   * - the same with the fill bus at 625 ps
     - 5,169.6
     - 49.3%
     - +6.1
   * - operand outputs 15 ps past the mean
     - 5,117.1
     - 48.8%
     - +0.7
   * - the same with the fill bus at 625 ps
     - 5,129.0
     - 48.9%
     - +5.9
   * - operand outputs 15 ps past the mean, repaired in the ECO only
     - 5,088.9
     - 48.5%
     - +0.2
   * - operand outputs 20 ps past the mean, repaired in the ECO only (taken)
     - 5,078.3
     - 48.4%
     - +1.0

Repairing only the ECO does not serve the fill bus: left to the ECO, its
inputs needed 57 ps of hold at the routed stage and the ECO padded them with
2,000 buffers. The top built on the 15 ps tile met the fill bus but missed
the operand outputs by 0.5 to 1.1 ps at tile 3, so the outputs now hold 20 ps
past the mean arrival, in both modes (commit dc4d98a).

Top: setup repair against the budgets
-------------------------------------

The top rebuilt on the new tile views missed setup budgets that its timing
by the view met:

.. code-block:: text

   FAIL  placement budgets func slow: 2 groups outside their budgets, 0 pins not timed, worst -28.2 ps (mcreq_addr[*], u_tile3)
   rdreq_tag[*]           out    0      580.6      570.0      -10.6  FAIL

``u_tile3/mcreq_addr[26]`` reached its register in the request arbiter
through fifteen BUFx2 of 26 to 30 ps each, left by the repair of estimated
wires, while the view gave the path 49.2 ps of slack, since the tile's
own path to the pin holds some 80 ps of slack against its budget. Setup
repair by the view lets the top take that slack. The ECO now gives each
judged tile pin its budget at the slow corner for the length of its setup
repair and hold passes (``flow/titania_smem/tile_budgets.tcl``): an
output's clock-to-output arc is the latency to the tile's reference register
plus the period less the setup uncertainty and the budget, and an input's
setup check the period less the uncertainty, that latency and the budget.
The flow's timer then read -50.5 ps at ``u_requests.mc_addr_q[26]``, and
the repair resized twelve cells to +15.1 ps; the assignments are removed
before the ECO's reports. The tiles' north inputs whose setup at their
budget leaves 150 ps or more take a 55 ps hold margin against the view in a
pass of their own, which brings the fill bus next to the middle inside its
hold budget (commit 1b037c8).

The first whole run of the top on these layouts failed electrical:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rvalid

The placement's setup repair had taken ``axi_rvalid``'s port buffer out
with 3,225 other buffers. The placement now buffers again every input that
the repair leaves bare (commit ff8aae0). The tile pins' clock target is now
the middle of the spine registers' span less the tile's insertion, rather
than their mean (commit 62d34a2); the two differed by 2 ps on this layout.

On the layouts of commit 62d34a2 the tile's whole run gave SIGNOFF PASS,
and the top's failed electrical on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_in_6_delay036253/A 0.325 ns (at most 0.32)

The ECO's last slew repair, after the scan delay chains, kept a 10% margin;
it now keeps 20% (commit bcee83c), and that top's run passed electrical.
But the repair buffers long wires without regard to the tile's budgets, and
at 20% it put tile 3's request tag 42.6 ps past its budget:

.. code-block:: text

   FAIL  placement budgets func slow: 1 groups outside their budgets, 0 pins not timed, worst -42.6 ps (rdreq_tag[*], u_tile3)

A second setup repair with the tile pins at their budgets, after the slew
repair, is the fix to try next. Tried on these layouts and not committed,
it read +15.0 ps with the pins at their budgets by the flow's timer, and
``make top-placement-budgets`` then passed in both modes at both corners
(setup +22.1 ps at tile 7's fill bus, hold +4.5 ps), flat timing passed
(+14.0 ps and +10.6 ps) and the skew read 106.5 ps; its sign-off run had
not finished when this record was written, so it is not taken.

The check on the layouts
------------------------

On the layouts of commit 62d34a2 every pin met its budget:

.. code-block:: text

   pass  placement budgets func slow: worst margin 16.4 ps (fill_data[*], u_tile7)
   pass  placement budgets func fast: worst margin 4.5 ps (op_rd1_rsp_data[*], u_tile3)
   pass  placement budgets shift slow: worst margin 462.2 ps (scan_in[*], u_tile7)
   pass  placement budgets shift fast: worst margin 4.5 ps (op_rd1_rsp_data[*], u_tile3)

On those of commit bcee83c, which sign-off judged, one group misses:

.. code-block:: text

   FAIL  placement budgets func slow: 1 groups outside their budgets, 0 pins not timed, worst -42.6 ps (rdreq_tag[*], u_tile3)
   pass  placement budgets func fast: worst margin 4.5 ps (op_rd1_rsp_data[*], u_tile3)
   pass  placement budgets shift slow: worst margin 403.3 ps (scan_in[*], u_tile7)
   pass  placement budgets shift fast: worst margin 4.5 ps (op_rd1_rsp_data[*], u_tile3)

Own checks
----------

``make own-checks`` on the layouts of commit bcee83c: the floorplan checks
of both levels pass (tile 48.4%, 5,078 um² of cells, SLVT 5.0%; top SLVT
14.5% of 34,170 cells), scan shift through all 20 chains and the netlist X
check pass, the RTL X check passes five release orders, flat timing passes
(functional mode: setup +12.9 ps at SS, hold +10.6 ps at FF; shift mode:
setup +211.9 ps, hold +10.6 ps), the PLL region is clean (its inputs' hold
+35.5 ps), and each negative fails as it must. Besides the request tag
above, the cluster clock skew fails; on the layouts of commit 62d34a2 it
read:

.. code-block:: text

   FAIL  clock skew slow: 107.5 ps, over 100 ps
   spine        3610     1790.4     1827.7     1856.1
   u_tile3      8685     1860.4     1875.2     1897.9

and on those of commit bcee83c 108.1 ps (90.4 ps at FF). At FF it read
90.3 ps. On extracted wires every tile's registers come
7 to 47 ps after the spine's mean, where the tree stage set them on it by
its estimate, and tile 3's pin came out 30.2 ps after its target there with
no delay buffer in front of it to take out. The first candidate layout
(before the port buffer fix) read 109.6 ps, the release layout 99.3 ps.
Bringing a tile's pin earlier needs a shorter trunk to it rather than a
buffer taken out; that is not done, and the skew stays a listed miss.

Whole sign-off runs
-------------------

* Tile, ``signoff run signoff/smem_tile.toml -j 12 --record`` at commit
  62d34a2 (the tile's layout is the same at bcee83c), 7 minutes: SIGNOFF
  PASS, 28 checks with the outline goal. Setup +4.3 ps (SS), hold +10.4 ps
  (FF) in both modes, port-register skew 20.9 ps against 45, clock skew
  33.5 ps, IR drop 0.468%, power 114.6 mW, DRC 0 beyond stock rules,
  mutants 100% and 100%, coverage 100% and 100%, 21,907 logic cells, 27,917
  placed, 5,078.4 um² of cells.
* Top, ``signoff run signoff/titania_smem.toml -j 12 --record`` at commit
  62d34a2 after the tile's: stopped with electrical failed (the slew pin
  above; everything else up to that point passed).
* Top, ``signoff run signoff/titania_smem.toml -j 10 --record`` at commit
  bcee83c, 54 minutes, with the own checks beside it:

  .. code-block:: text

     OPEN  ir           1 of 3 items passed, 1207 s
             fail drop/VDD: 5.2911 % (at most 2), 33.3 mV at u_tile6 (1054.32, 79.197) [open: tool: ...]
             fail drop/VSS: 4.8303 % (at most 2), 30.4 mV at u_tile0 (77.139, 78.813) [open: tool: ...]
     SIGNOFF OPEN titania_smem (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

  Setup +27.2 ps (SS), hold +10.2 ps (FF), power 928.7 mW, VDDA 0.487%,
  DRC 0 beyond stock rules on 702 of 3,510 windows (455,552 markers in
  stock rules not judged), LVS, electrical, mutants 100% and 100%,
  coverage 100% and 100%, 15,453 logic cells (190,709 over both levels),
  34,170 placed. The IR tool items read as on the release layouts.

``make top-ir`` on both runs: the top's cells 1.559% (VDD) and 1.872% (VSS)
against 2%, the tiles at their pins 0.314% and 0.228%; with the tile's own
0.468% and 0.436% and the plan's bound of 0.59% along the pin bars, 1.37%
and 1.25% of the 3% a rail. ``make top-ir-negative`` failed as it must.

Still open
----------

* The request tag of tile 3, 42.6 ps past its setup budget after the ECO's
  last slew repair (next step above).
* The cluster clock skew, 108.1 ps against 100 ps at SS.
* The IR tool items at the top.
* Thin margins: the tile's setup +4.3 ps, the operand outputs' hold at
  their budget +4.5 ps.
