Integration notes
=================

Titania-SMEM reaches the chip as a hard block of about 1.3 x 0.23 mm, placed
64 times. Each cluster runs its own PLL from the 100 MHz reference, takes the
NoC and fabric clocks from the chip, and drives eight MAC arrays along its
south edge, each with a forwarded clock. The ports and registers are
specified in :doc:`interface`, and the design in :doc:`plan`.

The tile ``smem_tile`` is signed off. The top ``titania_smem`` is not: its
whole sign-off run ends OPEN, with the static IR drop at the tiles left
as a limit of the sign-off command's analysis and nothing else open
(commit 06ee775, run record *RTL repairs after release 1.1*; releases 1.0
and 1.1 gave the same items). The top's run against the release bars fails on that
item. The Power section below gives the figures that stand in for it. The
tile's one set of budgets holds at all eight placements, as the Views
section says.

Views
-----

``make views`` builds both levels to their final layouts and gathers what the
chip takes under ``build/views/``, one folder per level. Corners are SS
(0.63 V, 100 C) for setup and power and FF for hold, and the modes are
functional (``func``) and scan shift (``shift``). ``make signoff`` adds each
level's sign-off report once both runs are over (``make views-reports``, which
fails if either report is missing). ``build/views/MANIFEST`` is generated
with the views. It lists every file with its size in bytes and its SHA-256,
and gives each level's verdict and whether that run judged the GDS handed
over.

The third column names what reads each file in the project: a check of the
``signoff`` command at the level named, or one of our own checks. Figures
marked as estimates rest on the SRAM's typical-only view or on the PLL's
stated figures.

.. list-table::
   :header-rows: 1
   :widths: 30 18 37 15

   * - file under ``build/views/``
     - made by
     - read by
     - figures
   * - ``smem_tile/smem_tile.gds``
     - ``make tile-final``
     - sign-off drc and lvs of the tile, drc, lvs and levels of the top
     -
   * - ``smem_tile/smem_tile.lef``
     - ``make tile-views``
     - the top's layout, sign-off macros of the top
     -
   * - ``smem_tile/smem_tile_ss.lib`` (``_tt``, ``_ff``)
     - ``make tile-views``
     - sign-off macros and timing of the top
     - estimates (SRAM)
   * - ``smem_tile/smem_tile.v``
     - ``make tile-final``
     - own scan shift, X check, flat timing and skew
     -
   * - ``smem_tile/smem_tile.spef``
     - ``make tile-final``
     - own flat timing and skew
     -
   * - ``smem_tile/smem_tile_func.sdc`` (``_shift``)
     - committed, ``constraints/smem_tile/``
     - sign-off timing of the tile
     -
   * - ``smem_tile/smem_tile_func.csv`` (``_shift``)
     - ``make budgets``
     - nothing, a report
     - estimates (SRAM)
   * - ``smem_tile/smem_tile_budget_set.csv``
     - ``make views``, from the tile's sign-off configuration
     - sign-off timing (sdc) of the tile
     -
   * - ``smem_tile/scan_chains.tsv``
     - ``make tile-final``
     - own scan shift
     -
   * - ``smem_tile/signoff_report.json``
     - ``make signoff``
     - sign-off levels of the top, own IR stand-in
     - estimates (SRAM) for power and IR drop
   * - ``titania_smem/titania_smem.gds``
     - ``make top-final``
     - sign-off drc and lvs of the top
     -
   * - ``titania_smem/titania_smem.lef``
     - ``make top-views``
     - nothing
     -
   * - ``titania_smem/titania_smem_ss.lib`` (``_tt``, ``_ff``)
     - ``make top-views``
     - nothing
     - estimates (SRAM, PLL)
   * - ``titania_smem/titania_smem.v``
     - ``make top-final``
     - own scan shift, X check, flat timing and skew
     -
   * - ``titania_smem/titania_smem.spef``
     - ``make top-final``
     - own flat timing, skew and PLL region
     -
   * - ``titania_smem/titania_smem_func.sdc`` (``_shift``)
     - committed, ``constraints/titania_smem/``
     - sign-off timing of the top, own flat timing, skew and PLL region
     -
   * - ``titania_smem/titania_smem_func.csv`` (``_shift``)
     - ``make budgets``
     - nothing, a report
     - estimates (SRAM, PLL)
   * - ``titania_smem/titania_smem_budget_set.csv``
     - ``make views``, from the top's limits
     - sign-off timing (sdc) of the top
     -
   * - ``titania_smem/placement_budgets/*.rpt``
     - ``make top-placement-budgets``, copied by ``make views-reports``
     - written by our per-placement budget check (added to the release 1.0
       build's views after its run, which had gathered them before the check
       ran)
     - estimates (SRAM)
   * - ``titania_smem/scan_chains.tsv``
     - ``make top-final``
     - own scan shift
     -
   * - ``titania_smem/bumps.csv``
     - committed, ``flow/titania_smem/``
     - the top's power grid, sign-off grid and ir of the top, own IR stand-in
     -
   * - ``titania_smem/signoff_report.json``
     - ``make signoff``
     - nothing, the top's verdict
     - estimates (SRAM, PLL) for power and IR drop
   * - ``cluster_pll/cluster_pll.lef``
     - committed, ``views/pll/``
     - the top's layout, sign-off macros of the top, own PLL region
     -
   * - ``cluster_pll/cluster_pll_ss.lib`` (``_tt``, ``_ff``)
     - committed, ``views/pll/``
     - sign-off macros and timing of the top, own flat timing and PLL region
     - estimates (PLL)
   * - ``cluster_pll/cluster_pll.sv``
     - committed, ``views/pll/``
     - sign-off macros, bench and gatesim of the top, own scan shift and X
       check
     -

Nothing in the project reads the top's LEF and Liberty, so the chip's flow is
their first user. Sign-off times the top with the tile's Liberty and does not
compare the levels' budgets, and our flat timing across both levels is the
check that they fit together.

Each Liberty view is written from the final database, in a session of its own
with only its corner loaded, from the functional SDC without
``set_driving_cell``, because the timing model would otherwise count the input
driver into every arc. The views hold functional-mode arcs only. The SRAM has
a typical view only, which every corner loads with twice the cells' derate,
and the PLL's figures are one set for every corner, derated the same way.

A level's ``_func.csv`` and ``_shift.csv`` give, for every port, the clock it
is timed against, the outside delay that the constraints allow it (maximum and
minimum) and the slack left inside on the extracted layout, setup at SS and
hold at FF. A port with no timed path in a mode, such as ``scan_en`` in the
functional mode, shows dashes. The ``_budget_set.csv`` files hold the budgets
that sign-off holds each level's SDC to, in ps, and for each column the first
row that names a port binds it. The tile has one set for all eight
placements: 670 ps on the operand inputs and 720 ps on the operand outputs,
600 ps on the north ports (500 ps on the descriptor's row and offset fields,
560 ps on the status outputs, 610 ps on the request address and 570 ps on the
request tag), with every north output held 15 ps past the mean clock
arrival and every operand output 20 ps, and 6 ns in shift mode (the plan's
section on timing budgets gives the reasons). Our per-placement budget check
holds each of the eight placements on the top's layout to that set, and its
reports go with the budgets. On the current layouts every tile pin is
inside its budget at every placement, with 16.5 ps to spare at setup (the
fill bus of tile 7) and 6.5 ps at hold (the read data of tile 3) in both
modes. The run record *RTL repairs after release 1.1* gives the figures.

The SDC files source ``/opt/signoff/sdc.tcl`` from the sign-off command for
``at_mean_arrival``, which counts a budget from the mean clock arrival at the
registers. A timer without that file must replace the line with its own
reference to that mean.

The chain list gives each chain's port bit, its shift clock, its length and
its first and last register. The bump map gives each bump's net, centre and
pad size in um. The PLL views are written by the project from the figures of
the mixed-signal team and are committed. The other views are built and not
kept in the repository.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
   * - ``clk_ref``
     - 100 MHz
     - 100 MHz
   * - ``clk_noc``
     - 1.2 GHz
     - 100 MHz
   * - ``clk_fab``
     - 400 MHz
     - 100 MHz

The three clocks are asynchronous to each other and to the cluster clock,
which the PLL makes from ``clk_ref``, so they need no phase relation. Each
clock is analysed with 27 ps of setup and 8 ps of hold uncertainty, and the
jitter that the chip delivers must fit in it.

The budgets of the AXI and AHB ports on the north edge count from the mean
arrival of their clock at the cluster's own registers, not from the edge at
the clock pin. A chip register on these ports must therefore be clocked with
the cluster's insertion delay, which the Liberty view carries, or the
difference comes out of the chip's side of the budget. Every minimum delay is
zero. The cluster takes an input that changes at the edge, and the chip must
meet hold on the cluster's outputs with its own insertion delay counted.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output budget
   * - ``axi_``
     - north
     - ``clk_noc``
     - 375 ps
   * - ``ahb_``
     - north
     - ``clk_fab``
     - 1.1 ns
   * - ``op_ti_``
     - south
     - ``clk_mac_ti``
     - 590 ps
   * - all ports in shift mode
     - both
     - shift clocks
     - 4 ns

Budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that
each output drives 5 fF.

MAC array timing
----------------

Each tile forwards the cluster clock on ``clk_mac_ti``, which leaves the south
edge beside the tile's operand pins. Its edge at the pin is balanced to the
mean clock arrival at the tile's operand registers, and each of those
registers is clocked within 30 ps of that mean. The tile's sign-off run at
commit c5a2fa9 (recorded in *Tile clocks against the spine, and hold at the
budgets*) holds every port register of the tile, the operand registers among
them, within 18.6 ps of the port registers' mean arrival in the functional
mode. The MAC array must
run its operand logic on this clock, launching requests and sampling
responses on it. It must not take the cluster clock from anywhere else, and it
has no other clock in common with the cluster. In scan mode ``clk_mac_ti``
carries ``clk_ref``.

Against the ``clk_mac_ti`` edge at the cluster pin, the MAC array gets 590 ps:

* a request (``op_ti_rdP_req_*``, ``op_ti_sem_release_*``) must reach the
  cluster pin within 590 ps of the edge,
* a response (``op_ti_rdP_rsp_*``, ``op_ti_sem_full``, ``op_ti_ready``) is
  valid at the cluster pin by 292 ps after the edge, which leaves the MAC
  array 590 ps from the pin to its capture on the next edge, setup included.

The MAC array's clock insertion from ``clk_mac_ti`` counts in these
budgets. Both minimum delays are zero. A response does not change before the
edge at the pin and a request may change at that edge, so the MAC array's
capture must meet hold with its own insertion delay counted.

Sign-off times these ports against ``clk_mac_ti``, but it traces the forwarded
clock back to ``clk_ref`` through the PLL's arc and so counts each port and its
tile register as two clock domains. That crossing is taken on its written
reason in the top's sign-off configuration and is not verified by sign-off.

Resets
------

The four resets (``rst_core_n``, ``rst_noc_n``, ``rst_fab_n``, ``rst_ref_n``)
are asynchronous and active low, and may be asserted and released in any
order, at power-up or in operation. Each is released inside after two edges
of the domain's clock, so that clock must run for the release to take effect.
The core domain also stays in reset until the PLL locks, so after
``rst_ref_n`` is released the cluster starts once lock is reached, which
software can see in ``PLL_STATUS``. The chip must not assume a lock time. The
PLL model locks 16 reference edges after ``enable`` with a steady divider, but
that count is the model's and not a figure of the mixed-signal team. When
lock falls, the cluster clock and the forwarded MAC clocks stop at once, the
operand ports hold their last values, and the core domain is reset without a
clock.

A domain in reset accepts no transfer at its ports, and the first cycle after
its reset ends is a working cycle, with the exceptions that the Resets section
of :doc:`interface` lists. A reset of one domain alone leaves the others
running, except that a reference reset also resets the core domain through
the PLL. The effects are listed in the Resets table of
:doc:`interface`. In short, a NoC reset loses the reads in flight and their
buffers end EMPTY and failed. A fabric reset drops the descriptors that have
not yet reached a tile queue. The testbench resets each domain alone in
mid-traffic with an access in the first cycle after the reset ends, and our X
checks find no control output unknown after reset, on the RTL for five orders
of release (``make xcheck``) and on the routed netlists (``make
xcheck-netlist``). Both are part of ``make signoff`` with their negative
targets; the release 1.0 run had only the netlist check, and the RTL check
passed when it was run at commit 8f5a8c6.

Power
-----

.. list-table::
   :header-rows: 1

   * - net
     - use
     - bumps
   * - ``VDD``
     - core supply of tiles, spine and SRAM
     - on a pitch of 40 um or less, interleaved with ``VSS``
   * - ``VSS``
     - ground, shared with the PLL
     - on a pitch of 40 um or less, interleaved with ``VDD``, and two over
       the PLL on its own ground straps
   * - ``VDDA``
     - PLL analog supply at core voltage, 3 mW
     - two dedicated bumps over the PLL

Each bump feeds the M8 and M9 mesh at a pad area of about 16 um. The bump map
is part of the floorplan, and the chip's bump array must match it. Static IR
drop is shared out between the levels because their drops add. It is counted
from the bumps, so the package and the chip's supply ahead of the bumps are
outside it.

.. list-table::
   :header-rows: 1

   * - rail
     - inside a tile
     - top
     - in all
   * - ``VDD``, ``VSS``, each
     - 1%
     - 2%
     - 3%
   * - ``VDDA``
     -
     - 2%
     - 2%

On the workload at SS each tile draws 114.5 mW by its own sign-off run, about
5 W/mm² over its outline, and the cluster 928.2 mW by the top's (both in
the run of commit 06ee775, recorded in *RTL repairs after release 1.1*). Both are
estimates that err high: sign-off counts each SRAM at the power its
typical-only view states (2.89 mW) plus the 4 mW at full access that the
limits give it, 110.0 mW of each tile's 114.5 mW, and the PLL likewise at
the 3 mW of its Liberty view plus the limits' 3 mW, 6 mW on ``VDDA``, so the
``VDDA`` drop errs high as well.

The tile's own run reads 0.61% on ``VDD`` and 0.67% on ``VSS`` inside the
tile. The top's drop at the tiles is the item that sign-off leaves open. Its
analysis draws each tile's whole load (182 mA) at one node at the tile's
centre, so the current runs along the tile's thin M6 pin bars to that node,
while in the tile the cells draw it all along the bars. It reads 5.29% on
``VDD`` and 4.83% on ``VSS`` there, and 0.64% on ``VDDA``. Our ``make
top-ir`` stands in for it, with the reports of both runs:

.. list-table::
   :header-rows: 1

   * - rail
     - top cells, M1 to M7 as the kit gives them, M8 and M9 as M7
     - tiles at their pins (M6 ideal)
     - total at the tiles with the tile's own drop and the pin-bar bound
   * - ``VDD``
     - 1.561%
     - 0.314%
     - 1.51%
   * - ``VSS``
     - 1.866%
     - 0.228%
     - 1.48%

The plan bounds the drop along the tile's M6 pin bars, between the top's via
arrays and the tile's M5 straps, at 0.59%; neither analysis counts it.

The chip must not take these as a sign-off of the drop. No flat analysis
through the tiles' own grid has been run, and the drop along the tiles' pin
bars rests on the plan's bound alone, so the chip's own analysis should draw
each tile's current through its grid.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``op_ti_*`` and ``clk_mac_ti`` under tile i, tile 0 at the west
   * - north
     - ``axi_*`` just west of the PLL, ``ahb_*`` just east of it, clocks,
       resets and scan

The LEF gives the exact outline. The operand pins of each tile sit right
under that tile, so the MAC array of tile i should stand directly south of it.
The cluster routes signals on M2 to M7 and its supply mesh on M8 and M9, over
the whole outline, so chip wires must route around it and connect at the edge
pins. The PLL sits against the north edge in
the middle, 45 x 45 um with a 10 um halo and a routing blockage over it. The
two ``VDDA`` bumps and two ``VSS`` bumps stand over it, and nothing of the chip may be placed or
routed there.

Scan
----

The cluster has 20 scan chains, each in one clock domain. Bits 2i and 2i+1 of
``scan_in`` and ``scan_out`` are the two chains of tile i, and bits 16 to 19
are the spine's core, NoC, fabric and reference domains.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - as listed above, cluster clock from the PLL
   * - shift
     - 1
     - 1
     - the three input clocks at 100 MHz, cluster clock from ``clk_ref``
   * - capture
     - 1
     - 0
     - as in shift

.. list-table::
   :header-rows: 1

   * - scan bit
     - chain
     - shift clock
     - registers
   * - 0 to 15
     - tiles
     - ``clk_ref``
     - 4,334 and 4,333 in each tile
   * - 16
     - spine core domain
     - ``clk_ref``
     - 3,603
   * - 17
     - spine NoC domain
     - ``clk_noc``
     - 2,237
   * - 18
     - spine fabric domain
     - ``clk_fab``
     - 1,290
   * - 19
     - spine reference domain
     - ``clk_ref``
     - 14

The lengths are those of the layout of commit 06ee775, whose RTL repairs
added the TILE_STATUS clear and the registered PLL enable. The layout
orders each chain by clock leaf after the tree is built, so the lengths can
change with the layout, and the scan chain list handed over always matches it.

To shift, hold ``scan_mode`` and ``scan_en`` high and all four resets
released (high), and run the three input clocks at 100 MHz. Each chain shifts
on the rising edge of its shift clock, and a load takes as many cycles as the
longest chain. Every link inverts, so a chain of odd length returns its input
inverted. Our scan shift check does exactly this on the routed netlists of
both levels, from X, and compares each ``scan_out`` with its stream one chain
length later.

In scan mode the test clock mux hands ``clk_ref`` to the cluster tree, the
cluster clock gate is held open and the reset synchronizers are bypassed, so
each domain's flops see their reset port directly and the core domain does not
wait for lock. The synchronizer flops are the only ones outside the chains.
The clock gates are open while ``scan_en`` is high. The test clock mux is a
plain AND-OR gate and is not free of glitches, so ``scan_mode`` must change
only while the cluster is idle or in reset. A shift also loads the PLL
control registers, so after a test every domain must be reset before
functional use, and the cluster runs again once the PLL has locked.

Software
--------

The registers are listed in :doc:`interface`. The PLL comes out of reset
enabled with the divider at 11, so the cluster runs at 1.1 GHz with no
programming, and ``PLL_CTRL`` should be left at that value. Software then:

#. stages each descriptor in ``DESC_SRC_LO`` to ``DESC_DEST`` and writes
   ``DESC_PUSH``,
#. treats an ERROR response on the push as a result to read, not a bus fault
   (result 2, a full queue, is retried later),
#. waits for a buffer through ``STATUS[8]`` and ``ahb_irq``, or leaves that to
   the MAC sequencer, which sees ``op_sem_full``,
#. reads ``TILE_STATUS`` after a failure and clears what it read by writing
   that value back to the same register.

The chip's AHB fabric must pass the two-cycle ERROR response of a refused push
back to software.

After a fab reset, software cannot tell whether a push answered OKAY in the
last two fabric cycles before the reset reached its queue, because the queue
levels do not count a descriptor that has already started. Software that does
not know the fate of its last pushes has the core domain reset
(``rst_core_n``), which empties every queue, and pushes again.
