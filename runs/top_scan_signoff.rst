Top: scan chains, the first whole sign-off, and the fixes it called for
======================================================================

Runs: ``make top-eco top-eco-gds`` from commit f2d7ff0 to b6f122c, the
project's checks (``make top-flat-timing top-skew top-pll-region
FLAT_STAGE=eco``, ``make scan-shift xcheck-netlist``), and
``signoff run signoff/titania_smem.toml -j 3 --record``, first on the
layout of commit dfa99a3 and then on the final one.

Scan
----

The spine's 7,012 plain flops became scan flops after the floorplan, and
four chains, one a clock domain, were stitched after global placement and
again by clock leaf after the tree. The 18 flops with an asynchronous clear
(the reset synchronizers) stay off the chains. ``make scan-shift-top``
shifts a stream through all 20 chains of the routed netlist from X and
passes with no mismatch.

.. list-table::
   :header-rows: 1

   * - chain (scan bit)
     - shift clock
     - registers
   * - tiles (0 to 15)
     - ``clk_ref``
     - 4,334 and 4,333 each
   * - core (16)
     - ``clk_ref``
     - 3,600
   * - NoC (17)
     - ``clk_noc``
     - 2,237
   * - fabric (18)
     - ``clk_fab``
     - 1,162
   * - reference (19)
     - ``clk_ref``
     - 13

Flat timing and the misses it found
-----------------------------------

The first layout with the spine's chains missed three checks.

- Flat timing, func, slow: -21.0 ps on ``rst_core_n`` into tile 0's reset
  synchronizer, 637 ps in the top and 293 ps in the tile against 909. The
  layout now runs on ``constraints/titania_smem/layout.sdc``, which bounds
  the top's share at 560 ps to the tile pins; the path then read +186 ps at
  sign-off.
- Flat timing, shift: removal at the lock synchronizer's clear, -69.4 ps
  (slow) and -40.0 ps (fast). In shift mode the lock register and the
  synchronizer share ``clk_ref``, and the synchronizer hangs on the cluster
  root, 62 ps later. The ECO puts eight buffers in front of the two clear
  pins.
- Flat timing, shift: hold at ``scan_out[19]``, -253.4 ps. The reference
  domain sits on ``clk_ref``'s own short tree, while the shift mode's mean
  arrival of ``clk_ref`` follows the cluster tree; bit 19 now counts from the
  PLL's reference pin.

The first whole sign-off run
----------------------------

It was stopped after 67 minutes, with DRC, power, IR drop, mutants and the
placement checks still running, once it had failed six checks; each was
mended before the final run:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 31 s
   FAIL  crossings    1 of 2 items passed, 73 s
   FAIL  slack        38 of 39 items passed, 774 s
         fail setup/func/SS: -0.004154 ns (at least 0), u_return.g_side[1].second[21]$_DFF_P_/QN to u_tile7/fill_data[13]
   FAIL  gatesim      10 of 20 items passed, 1956 s
         fail final/test=workload: ... NBA region did not converge after '--converge-limit' of 100 tries
   FAIL  clocks       18 of 19 items passed, 4017 s
         fail port_skew/shift/SS/clk_ref: 0.67276 ns (at most 0.5), u_pll_control.setting_q[0]$_DFFE_PP_/CLK at 0.1798, mean 0.8526
   FAIL  sdc          22 of 24 items passed, 4020 s
         fail input_delay/shift: scan_in[19]: [-0.7238, 3.276] ns against the mean clock arrival at SS

- structure: 19 constant AXI outputs and 7 unread AHB and AXI inputs that the
  interface fixes, now listed with reasons.
- crossings: 6,110 unlisted crossings, now listed from the check's draft
  (``--only crossings`` then passed 27 of 27). The operand ports are listed
  as "other": sign-off traces their forwarded clocks back to ``clk_ref``
  through the PLL's arc, though they are the cluster clock.
- slack: the ECO's own timer had passed that path; the ECO now repairs setup
  with a 15 ps margin, and ``--only slack`` on the new layout passed 39 of 39
  (setup +1.3 ps SS, hold +10.1 ps FF).
- gatesim: every run of the final netlist stopped at time 0 in the two-state
  simulator, while the same netlist passed the workload run in the
  four-state simulator. Builds of the run with the bench before and after
  its last change located the cause in the bench: with ``scan_mode`` taken
  straight from the bench's interface, the simulator scheduled the whole
  clock network on that interface. The design now takes a copy, and the
  final netlist's workload and scan_clock runs pass there.
- clocks and sdc: counting scan bit 19 from the PLL's pin broke sign-off's
  rule that budgets count from the mean arrival, and the reference
  domain's registers still sat 0.67 ns ahead of that mean in shift mode.
  The tree stage now puts 22 buffers in front of the reference registers'
  clock pins (185 to 961 ps, target 945 ps), so that in shift mode they
  arrive with the cluster tree; in the functional mode the PLL's reference
  pin moves with them, and the domain's own paths keep their balance.

Two more fixes came with that layout. The cluster skew across both levels
rose to 108.3 ps (SS), with tile 0's pin 21.3 ps after the other tiles' on
extracted wires, so the ECO now takes one delay buffer out of a tile pin
that comes out more than half a step late (90.4 ps afterwards). And
``--only electrical`` found 8 pins over the slew limit on the inverted
``scan_mode`` at the reset synchronizers' bypass, a net that both modes hold
constant; the ECO now repairs it with the scan nets.

.. list-table::
   :header-rows: 1

   * - stage (final layout)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - spine cell area (um2)
   * - placement
     - -147.7
     - -255,714
     - +31.2
     - 0
     - 
     - 4,292
   * - clock tree
     - -4.6
     - -14
     - +10.1
     - 
     - 
     - 4,727
   * - detailed route
     - -4.0
     - -4
     - +9.3
     - 0
     - 0
     - 4,960
   * - ECO
     - +0.3
     - 0
     - +10.6
     - 
     - 0
     - 4,975

Placement reads -148 ps because the tiles' Liberty puts their outputs about
175 ps after an ideal clock edge at their pins, which only the tree makes
up for. The flow's figures come from its own timer with both corners loaded; its
worst setup paths after the ECO are the operand inputs, whose forwarded
clocks mix the corners, and sign-off judges them one corner at a time.

The final whole sign-off run
----------------------------

``signoff run signoff/titania_smem.toml -j 4 --record`` on the layout of
commit b6f122c was stopped after 77 minutes, when DRC had checked 128 of its
702 windows at about two minutes a window; at that pace it needed some six
hours more, and mutants had not reported. Nothing was recorded. Its lines up
to then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 97 s
   PASS  crossings    27 of 27 items passed, 105 s
   ERROR placement    3 of 4 items passed, 430 s
   PASS  rtl          6 of 6 items passed, 493 s
   PASS  bench        17 of 17 items passed, 663 s
   PASS  coverage     3 of 3 items passed, 663 s
   PASS  equiv        6 of 6 items passed, 667 s
   PASS  grid         9 of 9 items passed, 696 s
   PASS  parasitics   3 of 3 items passed, 801 s
   PASS  electrical   13 of 13 items passed, 803 s
   PASS  slack        39 of 39 items passed, 805 s
   PASS  corners      11 of 11 items passed, 807 s
   PASS  power        5 of 5 items passed, 837 s
   PASS  lvs          7 of 7 items passed, 1130 s
   PASS  macros       11 of 11 items passed, 1592 s
   FAIL  gatesim      12 of 24 items passed, 2274 s
   PASS  ir           3 of 3 items passed, 2282 s
   PASS  clocks       19 of 19 items passed, 3108 s
   PASS  constrained  19 of 19 items passed, 3108 s
   PASS  exceptions   3 of 3 items passed, 3108 s
   PASS  sdc          24 of 24 items passed, 3113 s
   PASS  routing      6 of 6 items passed, 3433 s

The figures read from its reports: setup +0.5 ps (func, SS) and hold
+10.4 ps (FF), shift setup +352 ps; static IR drop fed at the bumps 0.32% on
VDD, 1.97% on VSS and 0.49% on VDDA against 2% (with the tiles drawn at
their Liberty power only, since no tile run stood beside this one; with each
tile at its own run's power the drop fails, :doc:`top_signoff`). The mutants and coverage of
the top pass in CI's function run at the same RTL and bench (100% and 100%
of mutants, 100% of lines and branches).

- gatesim: from the random start seed1 every run of the final netlist stops
  at 237 ns, the first cluster clock edge, on tile 3's ``no_push_when_full``
  assertion. A trace of that run shows why: the lock registers start at 0,
  so the tiles' raw core reset is low from time 0, the bench's reset pulse
  at 0.1 ns never reaches the tiles, and tile 3's RTL reset synchronizer
  keeps its random released state (``stage_n`` = 10) until that edge, on
  which the assertion samples it. In silicon the synchronizer's clear acts
  on its level. The synthesized netlist passes from all four starts and the
  final netlist from seeds 2, 3 and all ones. The bench now holds
  ``scan_mode`` high until its reset pulse, which bypasses the lock gate,
  and ``signoff run --only gatesim`` at commit 546034f passes all 24 runs
  (its one failing item was the pending row, which is removed).
- placement: OpenROAD's ``check_placement`` stops with
  ``vector::_M_range_check`` on the top's six placement regions; with them
  taken off the same command finds the DEF legal (``make top-legal``).
- drc: not finished, as above.

CI's ``.ci/run`` in a clean clone, with only PATH set and no HOME, passed in
10 minutes 5 seconds.
