# Titania-SMEM

Titania-SMEM is the operand staging cluster of a data-center inference
accelerator, in ASAP7 at 1.1 GHz. Eight hardened tile partitions (`smem_tile`)
each hold 32 KB of operands in sixteen SRAM banks, fill them by DMA from the
NoC, and serve two 128-bit operand reads per cycle to the 16x16 MAC array
beside their south edge. The top level (`titania_smem`) adds the spine along
the north edge: an AXI4 read master, a return network that can multicast to
all tiles, AHB-Lite registers and the cluster PLL.

![titania_smem layout](doc/images/titania_smem.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking in `doc/plan.rst`, every port, register and protocol rule in
`doc/interface.rst`, the design review in `doc/design_review.rst`, the
protocol models in `doc/models.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**The current layout is commit 06ee775**: release 1.1's design with six RTL
defects mended (reset crossings, the AR after a core reset, pushes cut by a
reset, the aged fill word, TILE_STATUS and the PLL enable), both levels laid
out again and signed off ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)).
`make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` ran in a fresh clone of
it with an empty `build/` and the locked limits beside it, 05:16 to 07:05 UTC
on 2026-12-24 (109 minutes, peak 19.5 GB), and exited 0. Its figures are the
ones in `runs/signoff.csv`. Release 1.1 is commit fdca48e
([runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 commit 6a65d04
([runs/release.rst](runs/release.rst)); both still build from their commits.

- The tile partition `smem_tile` is signed off: SIGNOFF PASS in that run,
  28 checks passed, the lock check among them.
- The top level `titania_smem` is **not signed off**: SIGNOFF OPEN, 28
  checks passed, the static IR drop at the tiles open as a limit of the
  command's analysis and nothing else (below). Under `--release` an open
  item fails, so the top's release bar would fail on that item alone; the
  bar was not run on this layout.
- Every own check passes in that run, each negative failing as it must.

RTL freeze was declared at commit 1222424. The one RTL change since is commit
ef8a68a, which mends six defects, five found by simulation at the ports and
one beside the PLL's view, each with a test that fails on the frozen RTL
([runs/rtl_repairs.rst](runs/rtl_repairs.rst)). An RTL change needs a reason
from a report, a review finding or a failing test, named in its commit, and
CI runs mutants and coverage with the other function checks at both levels.

Both levels meet their outline goals: the tile is 151.69 x 147.42 um
(22,362 um² against 22,400) at 48.8% utilization of its core less the SRAMs,
and the top 1,294.11 x 231.12 um (299,095 um² against the goal of 300,000
in `signoff/titania_smem.toml`, inside the limits' 345,600).

What stays open, as [signoff/pending](signoff/pending) lists it:

- The static IR drop at the tiles, a limit of the sign-off command's
  analysis: it draws each tile's whole load at one node at the tile's
  centre, so the tile's 182 mA runs along its thin M6 pin bars to that node,
  while the tile's cells draw it all along the bars and the tile's own run
  takes the bars as ideal. Tried again in this run (sign-off 1.6d), it reads
  as before: 5.29% on `VDD` at `u_tile6` and 4.83% on `VSS` at `u_tile0`.
  `make top-ir` stands in: 1.561% and 1.866% at the top's cells, and with the
  tile's own drop and the plan's bound along the pin bars 1.51% and 1.48% at
  the tiles, against 2% and 3% a rail.

Margins that are thin: the tile's setup at SS is +1.6 ps (a semaphore
release input into its register), and the top's hold at FF +9.0 ps.

A mutant that survives: of the top's 30 mutants drawn over all modules, one
(`u_fab_link.ack_seen_low` with its own reset stuck off) survives, 29 caught
against a bar of 26. Held in reset, the flag sets one fabric edge earlier,
and the fabric link still waits for the core's acknowledge, which comes
later, so no port-level test was found that shows it.

A weakness that no check judges: the cluster clock gate's own clock pin
reads 72.5 ps of slew at TT by the layout tool's timer, where the test clock
mux drives it across some 70 um round the PLL's halo. Sign-off's slew item
counts the 7,162 register clock pins, each at most 27.5 ps, and not the
gate's.

What the sign-off runs leave out, as their notes say:

- DRC is run on a fifth of each die's 10 um windows, drawn by the command
  (624 of 3,120 at the top, 48 of 240 at the tile), and markers in rules
  that the kit's stock blocks break too are not judged. A second draw with
  `--seed 2` was made on release 1.1's layouts and found nothing beyond
  those rules either; it was not repeated on the current layouts. The SRAM
  and the PLL are black boxes there and in LVS, taken as their LEF pins.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins,
  and the top's LVS traces the tiles to their pins without looking inside.
- Power and IR drop rest on the SRAMs' and the PLL's stated power, and err
  high: sign-off counts each SRAM at its Liberty power (2.89 mW) plus the
  4 mW of the limits, 110.0 mW of the tile's 114.5 mW, where the
  specification's 4 mW each would give 64 mW, and the PLL at its Liberty's
  3 mW plus the limits' 3 mW. Activity comes from a run without cell
  delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner, so hold at FF is
  read on the same parasitics as setup. Paths through the SRAM or the PLL
  rest on their typical-only views and are estimates.
- Equivalence is proved with `scan_en` low only, and the scan outputs are
  not compared. At the tile, 65 of 27,578 compare points of the RTL check
  (the semaphore counts among them) rest on 20,000 random cycles, not on a
  proof.
- Crossings are checked for structure, and not in shift mode. Gray coding,
  pulse widths and data stability are left to the testbench.
- Mutants that change only a RAM's idle pins, unused reads, word order or
  scan mode are set aside by rule without proof and others drawn in their
  place (8 at the tile, 11 at the top).

The top's final database (`make top-final`) is the ECO's with rows laid
through the band of the tiles and their channels, which the floorplan leaves
without rows. No cell moves; sign-off's placement legality check counts
placement regions against an unbroken stack of rows.

The pictures are the routed top with its eight tiles (`make top-picture`) and
the routed tile (`make tile-final`, scaled down), committed under
`doc/images/`.

![smem_tile layout](doc/images/smem_tile.png)

## Targets and results

Figures are from the `make signoff` run of commit 06ee775
([runs/rtl_repairs.rst](runs/rtl_repairs.rst)): "own" marks the project's
scripts in it, "sign-off" the `signoff` command's runs in it. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cluster clock, tile | 909 ps, SS, 5% OCV, 27/8 ps | setup +1.6 ps, hold +8.8 ps (FF), both modes | sign-off, tile |
| cluster clock, flat across both levels | 909 ps | setup +39.0 ps (SS), hold +9.1 ps (FF), both modes | own flat timing |
| all clocks at the top, with the tiles by their Liberty | met | setup +35.3 ps (SS), hold +9.0 ps (FF), both modes | sign-off, top |
| NoC 1.2 GHz, fabric 400 MHz, reference 100 MHz | met, asynchronous | worst setup by class after the ECO: clk_noc +163.4 ps (AXI ports +89.8 ps), clk_fab +1,143.9 ps (AHB ports +428.6 ps), clk_ref +8,513.8 ps; PLL inputs against their view: setup +9,244.0 ps, hold +61.6 ps | own `make top-path-classes`, the layout tool's timer; own PLL-region script |
| operand port budget | 590 ps at the top | met at the top's ports; the tile takes 670 ps in and 720 ps out, and keeps its port registers within 25.4 ps of their mean clock arrival against 45 ps in the functional mode (the same in shift, against 500 ps) | sign-off |
| one set of tile budgets for all eight placements | every tile pin within its budget | met at every placement: setup +16.5 ps (fill bus, tile 7), hold +6.5 ps (read data, tile 3) in both modes | own `make top-placement-budgets` |
| operand request to data | 6 cycles | 6 cycles | bench, workload run |
| sustained operand issue | at least 90% | 100.0% | bench, workload run (sign-off bench check) |
| cluster clock skew across the hierarchy | 100 ps | 75.3 ps (SS), 61.4 ps (FF), without derates, the two lock-synchronizer flops ahead of the cluster clock gate aside | own skew script |
| clock slew at register clock pins | 60 ps (sign-off's rule) | top 27.5 ps at TT, 0 of 7,162 pins over; tile 31.9 ps, 0 of 8,669 | sign-off |
| partition utilization | 48% | 48.8% of the core less the SRAMs | own `make tile-check-final` |
| tile outline | at most 22,400 um² | 22,362 um², 151.69 x 147.42 um | sign-off goal, tile |
| top outline | at most 345,600 um² (goal 300,000) | 299,095 um², 1,294.11 x 231.12 um | sign-off goal, top; own `make top-check-final` |
| SLVT share | at most 32% of cells | tile 5.7%, top 15.4% | own floorplan checks |
| cluster power | about 0.6 W and the spine (plan estimate) | 928.2 mW at SS on the workload: each tile 114.5 mW by its own run, 110.0 mW of it the SRAMs at their Liberty power plus 4 mW each (an estimate that errs high) | sign-off, top |
| static IR drop, tile | 1% | VDD 0.61%, VSS 0.67% | sign-off, tile |
| static IR drop, top cells | 2% | VDD 1.561%, VSS 1.866% | own `make top-ir` |
| static IR drop, total at the tiles | 3% a rail | VDD 1.51% (tile 0.61%, top at the tile pins 0.314%, along the tile's M6 pin bars at most 0.59%); VSS 1.48% (0.67%, 0.228%, 0.59%). Sign-off reads 5.29% and 4.83% at the tiles' centre nodes (open, a limit of its analysis) | tile sign-off + own `make top-ir` + the plan's bound |
| static IR drop, PLL supply | 2% | 0.64% | sign-off, top |
| PLL region | 10 um keep-out, no wires over it, lock synchronized | 10.03 um, 0 wires, the enable among the 9 inputs checked against the view's 150/80 ps, lock synchronized | own PLL-region script |
| scan | 20 chains, none ending on a synchronizer's first stage | 20 chains shift from X with no mismatch | own scan shift, routed netlists |
| tile cells | about 25,000 (limits: 50,000 planned, sign-off's bound 75,000) | 22,347 logic cells; 28,303 placed | sign-off, tile; own floorplan check |
| top cells | about 16,000 (limits: 32,000 planned, sign-off's bound 48,000) | 15,966 synthesized; 34,920 placed (release 1.1: 33,064) | sign-off, top; own floorplan check |
| cluster cells | about 216,000 | 194,717 logic cells (sign-off's `all_levels_cells`); 261,344 placed, 21.0% over the estimate, taps and fill aside | sign-off, top; own `make top-check-final` |
| mutants | 85% of all, 70% of control | tile 100% (30 of 30) / 100%; top 96.7% (29 of 30, one survivor above) / 100% (20 of 20); sign-off set aside 8 (tile) and 11 (top) by rule without proof and drew others | sign-off |
| coverage | 90% of lines and branches | tile 100% / 100%; top 100% / 100% | sign-off |
| DRC, LVS | clean | clean at both levels (DRC on a fifth of each die's windows, 0 markers beyond the rules that stock blocks break; the SRAM and the PLL are black boxes taken as their LEF pins, and the top's LVS traces the tiles to their pins only) | sign-off |

Fourteen crossings of the top's sign-off, listed as "other" in
`signoff/titania_smem.toml`, are taken on their reasons and not verified by
it. Nine are the operand pin groups: sign-off traces the forwarded MAC
clocks back to `clk_ref` through the PLL's arc, so it counts each operand
port and its tile register as two domains, though one clock times both. The
other five are the asynchronous assertion of the reference, fabric, NoC and
core resets, each listed with the registers and clock gates it reaches, and
the lock signal, whose loss clears the lock synchronizer at once, closes the
cluster clock gate and asserts the core reset without a clock. Every
crossing entry names its targets. The tile's only entry, its reset into its
reset synchronizer, is verified.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off,
which judges every level), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and
the ASAP7 kit with its OpenROAD platform files under `$FLOW_HOME`. Everything
under `build/` is made from committed files.

| command | what it does |
|---|---|
| `make test` | the CI run: function checks (design, bench, mutants, coverage) at both levels, the tile through placement with its stop checks, floorplan check and equivalence, and early sign-off at both levels |
| `make bench`, `make bench-NAME` | the testbench runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset, for five orders of releasing the resets; `xcheck-negative` shows it failing on an AXI master whose `axi_arvalid` resets to X |
| `make model` | the Murphi protocol models (outside CI; installs rumur) |
| `make tile-final`, `make tile-views` | the tile to GDS, and its abstract and Liberty views |
| `make top-route`, `make top-final` | the top to a routed layout on the tile's views, and to its ECO'd final database and GDS |
| `make top-flat-timing`, `make top-skew`, `make top-pll-region` | the project's own flat checks across both levels |
| `make tile-check-final`, `make top-check-final` | the floorplan checks of each final layout: outline against its goal, utilization, SLVT share, pin sides, keep-outs, macro orientation, chains, routing layers and cell counts |
| `make top-placement-budgets` | the tile's one set of port budgets at each of its eight placements in the top |
| `make top-path-classes` | the top's worst path of each class (clock domain and interface) at every layout stage |
| `make own-checks` | all the project's own checks of the final layouts, with their `-negative` targets |
| `make scan-shift`, `make xcheck-netlist` | a shift through every scan chain of the routed netlists, and their run from X through reset; the `-negative` targets show each failing on a bad input |
| `make top-ir` | the top's static IR drop with each tile's load at its pins, after both sign-off runs; `top-ir-negative` shows it failing |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and port budgets by mode, scan chain lists, bump map, sign-off reports where they exist) under `build/views/`, listed in its `MANIFEST` |
| `make signoff` | every level to GDS with its views, the project's own checks, and the whole sign-off of each level |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` cell wrappers, `tile/` the partition, `top/` the spine |
| `sim/`, `views/pll/` | simulation models of the SRAM and kit cells; the PLL's LEF, Liberty and model |
| `tb/`, `model/` | the self-checking testbench, its reference model, and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `mk/`, `scripts/` | the Tcl flow by level and stage, its make files, and the project's own checks |
| `tools/` | everything that names a particular tool |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
