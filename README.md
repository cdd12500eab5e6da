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

RTL freeze is declared at commit 1222424, the last change under `rtl/`. From
then on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit, and CI runs the coverage check with the
other function checks.

The tile partition `smem_tile` is signed off: its whole sign-off run gave
SIGNOFF PASS (27 checks, commit 13a83ab;
[runs/tile_signoff.rst](runs/tile_signoff.rst)). The top level
`titania_smem` is **not signed off**: its whole run after the tile's gave
SIGNOFF OPEN (commit 7ee117d, 45 minutes;
[runs/top_signoff.rst](runs/top_signoff.rst)): 28 checks passed, DRC, LVS,
placement, gatesim, mutants and levels among them, and the static IR drop
at the tiles, 5.29% on VDD and 4.66% on VSS against 2%, is open as a tool
item. The runs from commit 13a83ab on are the first to draw each tile at
its own run's 114.5 mW (928 mW in all). What is open stands in
[signoff/pending](signoff/pending).

The IR drop item is a limit of the sign-off command's analysis: it draws
each tile's whole load at one node at the tile's centre, so the tile's
181 mA runs along its thin M6 pin bars to that node, while the tile's cells
draw it all along the bars and the tile's own run takes the bars as ideal.
Each tile meets the top grid through some 400 via arrays, and the drop
lies almost wholly in M6. The project's `make top-ir` stands in for it:
with every resistance as the kit gives it, it reads sign-off's figures at
the tiles' nodes (5.283% and 4.660%) and 1.563% (VDD) and 1.810% (VSS) at
the cells; with each tile's load at its pins (M6 ideal), 0.314% and 0.221%
at the tiles. It fails, as it must, with the tiles at ten times their
power. A flat analysis through the tiles' own grid has not
been run.

The top has scan chains in every clock domain and its clock tree balanced
against the tiles', and its layout passes the project's own checks across
both levels.

What the sign-off runs leave out, as their notes say: DRC is run on a fifth
of each die's 10 um windows, drawn by the command (702 of 3,510 at the top,
48 of 240 at the tile), and markers in rules that the kit's stock blocks
break too are not judged; ASAP7 has no LVS deck, so LVS traces metal and
vias to the cells' pins; power and IR drop rest on the SRAMs' and the PLL's
stated power.

The top's final database (`make top-final`) is the ECO's with rows laid
through the band of the tiles and their channels, which the floorplan leaves
without rows. No cell moves; sign-off's placement legality check counts
placement regions against an unbroken stack of rows and stopped with a
range error without them.

The pictures are the routed top with its eight tiles (`make top-picture`) and
the routed tile (`make tile-final`, scaled down), committed under
`doc/images/`.

![smem_tile layout](doc/images/smem_tile.png)

## Targets and results

Figures are from the run named in the last column; "own" marks the
project's scripts, "sign-off" the `signoff` command. Figures that involve the
SRAMs rest on their typical-only views and are estimates. Sign-off's figures
are from the whole runs at commits 13a83ab (tile) and 7ee117d (top), on the tile's layout of commit
8f21c19 and the top's of commit b6f122c (with the final stage of commit
9eb2df1); the own checks ran on those layouts (commit b6f122c).

| target (specification) | limit | measured | run |
|---|---|---|---|
| cluster clock, tile | 909 ps, SS, 5% OCV, 27/8 ps | setup +11.8 ps, hold +10.4 ps (FF), both modes | sign-off, tile |
| cluster clock, flat across both levels | 909 ps | setup +5.0 ps (SS), hold +10.6 ps (FF), both modes | own flat timing |
| NoC 1.2 GHz, fabric 400 MHz, reference 100 MHz | met, asynchronous | top setup +0.5 ps (SS), hold +10.4 ps (FF), both modes, with the tiles by their Liberty | sign-off, top |
| operand port budget | 590 ps at the top (630 ps in the tile) | met at both levels; tile port-register skew 17.1 ps against 30 | sign-off |
| operand request to data | 6 cycles | 6 cycles | bench, workload run |
| sustained operand issue | at least 90% | 100.0% | bench, workload run (sign-off bench check) |
| cluster clock skew across the hierarchy | 100 ps | 90.3 ps (SS), 66.6 ps (FF) | own skew script |
| partition utilization | 48% | 47.3% of the core less the SRAMs | sign-off, tile figures |
| near-square partition | | die 151.7 x 148.5 um | sign-off, tile |
| SLVT share | at most 32% of cells | tile 4.3%, top 16.5% | flow reports, ECO netlist |
| cluster power | about 0.6 W and the spine (plan estimate) | 928 mW at SS on the workload: each tile 114.5 mW by its own run, the SRAMs at 4 mW each as the limits give them | sign-off, top |
| static IR drop | 1% tile, 2% top and PLL supply | tile 0.55%; top 5.29% on VDD and 4.66% on VSS at the tiles (open, a limit of the analysis), 0.49% on VDDA, fed at the bumps with each tile at 114.5 mW | sign-off |
| static IR drop, tiles' loads at their pins | 2% top | VDD 0.314% at the tiles, 1.563% at the cells; VSS 0.221% and 1.810% | own `make top-ir` |
| PLL region | 10 um keep-out, no wires over it, lock synchronized | 10.03 um, 0 wires, input hold +75.7 ps, lock synchronized | own PLL-region script |
| scan | 20 chains, none ending on a synchronizer's first stage | 20 chains shift from X with no mismatch | own scan shift, routed netlists |
| tile cells | about 25,000 (limit 50,000) | 21,894 logic cells, 16 banks | sign-off, tile |
| top cells | about 16,000 (limit 32,000) | 15,507 logic cells at synthesis | synthesis |
| mutants | 85% of all, 70% of control | tile 100% / 100%; top 100% (30 of 30) / 100% (20 of 20) | sign-off |
| coverage | 90% of lines and branches | tile 100% / 100%; top 100% / 100% | sign-off |
| DRC, LVS | clean | clean at both levels (DRC on a fifth of each die's windows) | sign-off |

Two items of the top's sign-off are taken on their reasons and not verified
by it: the operand ports' crossings and the asynchronous assertion of the
resets, both listed as "other" in `signoff/titania_smem.toml`. Sign-off
traces the forwarded MAC clocks back to `clk_ref` through the PLL's arc, so
it counts each operand port and its tile register as two domains, though one
clock times both.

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
| `make xcheck` | no control output unknown after reset, for five orders of releasing the resets |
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
