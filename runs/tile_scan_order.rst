Tile: scan order by clock leaf, hold delay cells
================================================

Runs: ``make tile-final tile-views`` at commits 8f21c19 and f2d7ff0 (the
second only renames the synchronizer patterns and gives the same DEF, byte
for byte), then ``signoff run signoff/smem_tile.toml --record``.

The tile missed its utilization target, 51.1% against 48%, and the open item
blamed the hold buffers behind the north inputs. Counting them by where they
end said otherwise. Of 7,093 hold buffers, the chains that ended on a scan
input accounted for 2,196 endpoints, the SRAM write-data inputs behind their
inverters for 1,044, and the north inputs for only 1,232 buffers in all.
The chains had been stitched by location before the tree was built, so most
links joined registers of different leaves, up to 23 ps apart at the fast
corner, and the 10 ps hold margin then called for buffers on almost every
link.

Three changes went in. After the tree, each chain is stitched again leaf by
leaf over the slice it had, with both ends on a register within a few ps of
the mean arrival, since both are port registers. Hold repair may use the
kit's HB delay cells, which the platform's dont-use pattern had barred along
with its weak cells; the SRAM inputs want about 50 ps of hold each. The
stitched placement moved the descriptor registers onto a deep branch of
the tree (+37.7 ps from the mean at the slow corner against 30), so a
branch whose port registers come out late now moves one level up the tree,
and the check lists the registers over the limit.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - cell area (um2)
     - utilization
     - scan inputs behind hold buffers
     - setup (ps)
     - hold (ps)
   * - before (as signed off at 1222424)
     - 31,852
     - 5,441.7
     - 51.1%
     - 2,196
     - +2.9
     - +2.5
   * - chains stitched again by leaf
     - 30,414
     - 5,347.3
     - 50.2%
     - 183
     - +2.4
     - +3.0
   * - and HB delay cells for hold
     - 27,776
     - 5,086.6
     - 47.8%
     - 
     - +2.3
     - +0.2
   * - and the late branch moved up
     - 27,172
     - 5,035.7
     - 47.3%
     - 
     - +4.7
     - +6.2

Setup and hold are the flow's own after the ECO; utilization is cell area
over the core less the SRAMs (10,645.8 um2). Port registers end within
-7.2 and +17.1 ps of the mean arrival at every corner (eco_latency.rpt).

The first sign-off run of this layout failed DRC and LVS: the GDS was older
than the DEF, because the DEF's make rule had no recipe and make kept its old
date. With that fixed, the passing runs are recorded in :doc:`tile_signoff`.

One weakness was found on the way: the patterns that keep a chain from
ending on a synchronizer's first stage were matched against names that keep
the netlist's escapes, so they matched nothing at either level. The tile's
chains did not end on one by chance; the patterns are now matched without
the escapes.
