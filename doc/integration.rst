Integration notes
=================

Titania-SMEM reaches the chip as a hard block of about 1,250 x 261 um, placed
64 times. Each cluster runs its own PLL from the 100 MHz reference, takes the
NoC and fabric clocks from the chip, and drives eight MAC arrays along its
south edge, each with a forwarded clock. The ports and registers are
specified in :doc:`interface`, and the design in :doc:`plan`. This page lists
what the chip has to supply and what it gets.

Views
-----

``make views`` builds the views below from a clean checkout and gathers them
under ``build/views/``. Corners are SS (0.63 V, 100 C) for setup and FF for
hold, with TT for power, and the modes are functional (``func``) and scan
shift (``shift``). Each Liberty view is written in a session of its own with
only its corner loaded, from the functional SDC without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - corners or modes
     - path under ``build/views/``
   * - GDS
     - ``titania_smem``
     - 
     - ``titania_smem/titania_smem.gds``
   * - GDS
     - ``smem_tile``
     - 
     - ``smem_tile/smem_tile.gds``
   * - LEF abstract
     - both
     - 
     - ``LEVEL/LEVEL.lef``
   * - Liberty
     - both
     - SS, TT, FF
     - ``LEVEL/LEVEL_ss.lib`` (``_tt``, ``_ff``)
   * - netlist
     - both
     - 
     - ``LEVEL/LEVEL.v``
   * - SPEF
     - both
     - one set of RC rules for every corner
     - ``LEVEL/LEVEL.spef``
   * - SDC
     - both
     - func, shift
     - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
   * - port budgets
     - both
     - func, shift
     - ``LEVEL/LEVEL_func.csv``, ``LEVEL/LEVEL_shift.csv``
   * - scan chain list
     - both
     - shift
     - ``LEVEL/scan_chains.tsv``
   * - PLL LEF, Liberty per corner, model
     - ``cluster_pll``
     - SS, TT, FF
     - ``cluster_pll/`` (committed under ``views/pll/``)

A port budget file gives, for every port and mode, the clock it is timed
against, the outside delay the constraints allow it (maximum and minimum),
and the slack left inside on the extracted layout, setup at SS and hold at FF.
A port with no timed path in a mode, such as ``scan_en`` in the functional
mode, shows dashes. The chain list gives each chain's port bit, its shift
clock, its length and its first and last register; every link inverts, so a
chain of odd length returns its input inverted.

The PLL views are written by the project from the figures of the mixed-signal
team and are committed. The other views are built and not kept in the
repository. Where a view rests on an abstract or typical-only SRAM model, its
figures are estimates, and the README says so.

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
jitter that the chip delivers must fit in it. The budgets of the AXI and AHB
ports are counted from the clock edge at the cluster's clock pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output budget
   * - ``axi_``
     - ``clk_noc``
     - 375 ps
   * - ``ahb_``
     - ``clk_fab``
     - 1.1 ns
   * - ``op_ti_``
     - ``clk_mac_ti``
     - 590 ps
   * - all ports in shift mode
     - shift clocks
     - 4 ns

Budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that
each output drives 5 fF.

MAC array timing
----------------

Each tile forwards the cluster clock on ``clk_mac_ti``, which leaves the south
edge beside the tile's operand pins. Its edge at the pin is balanced to the
mean clock arrival at the tile's operand registers, and each of those
registers is clocked within 30 ps of that mean. The MAC array must run its operand logic on this clock, launching
requests and sampling responses on it. It must not take the cluster clock from
anywhere else, and it has no other clock in common with the cluster.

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

Resets
------

The four resets (``rst_core_n``, ``rst_noc_n``, ``rst_fab_n``, ``rst_ref_n``)
are asynchronous and active low, and may be asserted and released in any
order, at power-up or in operation. Each is released inside after two edges
of the domain's clock, so that clock must run for the release to take effect.
The core domain also stays in reset until the PLL locks, so after ``rst_ref_n`` is
released the cluster starts once lock is reached, which software can see in
``PLL_STATUS``.

A domain in reset accepts no transfer at its ports, and the first cycle after
its reset ends is a working cycle. A reset of one domain alone leaves the
others running, except that a reference reset also resets the core domain
through the PLL. The effects are listed in the Resets table of
:doc:`interface`. In short, a NoC reset loses the reads in flight and their
buffers end EMPTY and failed. A fabric reset drops the descriptors that have
not yet reached a tile queue.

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
     - on a pitch of 40 um or less, interleaved with ``VDD``
   * - ``VDDA``
     - PLL analog supply at core voltage, 3 mW
     - two dedicated bumps over the PLL

Each bump feeds the M8 and M9 mesh at a pad area of about 16 um. The bump map
is part of the floorplan, and the chip's bump array must match it. Static IR
drop is 1% inside a tile and 2% at the top, ``VDDA`` included, 3% in all,
counted from the bumps, so the package and the chip's supply ahead of the
bumps are outside it. A tile draws about 74 mW at full access, about
3.5 W/mm², and a cluster about 0.6 W plus its spine logic (estimates). The
measured power of the workload run and the measured drops are in the results
table of the README.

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

The LEF gives the exact outline. The operand pins of each tile sit right under that tile, so the MAC array of tile
i should stand directly south of it. The cluster routes signals on M1 to M7 and
its supply mesh on M8 and M9, over the whole outline, so chip wires must route
around it and connect at the edge pins. The PLL sits against the north edge in
the middle, 45 x 45 um with a 10 um halo and a routing blockage over it. The
two ``VDDA`` bumps stand over it, and nothing of the chip may be placed or
routed there.

Scan
----

The cluster has 20 scan chains. Bits 2i and 2i+1 of ``scan_in`` and
``scan_out`` are the two chains of tile i, and bits 16 to 19 are the spine's
core, NoC, fabric and reference domains. Each chain stays in one clock domain.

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
     - all four at 100 MHz, cluster clock from ``clk_ref``
   * - capture
     - 1
     - 0
     - as in shift

In scan mode the reset synchronizers are bypassed, so each domain's flops see
their reset port directly, and the synchronizer flops are the only ones
outside the chains. The clock gates are open while ``scan_en`` is high. The
chain lengths are in the scan chain list: 4,334 and 4,333 registers in each
tile, and 3,600 (core), 2,237 (NoC), 1,162 (fabric) and 13 (reference) in the
spine. The layout orders each chain by clock leaf after the tree is built,
so the lengths can change with the layout; the list always matches it.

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
#. reads ``TILE_STATUS`` after a failure and clears it with ``TILE_CLEAR``.

The chip's AHB fabric must pass the two-cycle ERROR response of a refused push
back to software.
