Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding came with a failing
case, and the plan in :doc:`plan` carries the fixes. A second review of the
fixed plan found six more faults (S1 to S6), fixed the same way. The cut
of the spine from 110 to 75.6 um for release 1.1 was reviewed once more,
from the requirements and the changed plan alone, before its layout was
taken further than placement (T1 to T4). No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One unicast queue holds D0 (buffer 0, semaphore 0, post), D1 (buffer 1)
       and D2 (buffer 0, semaphore 0, post). D2 starts while semaphore 0 is
       still FILLING from D0 and overwrites D0's rows, and the semaphore posts
       once for two fills.
     - high
     - A posted bit per semaphore. Once a posting descriptor has started,
       later descriptors on that semaphore wait for EMPTY.
     - ``semaphores`` run, messages model
   * - R2
     - Port 0 streams buffer 0 and port 1 buffer 2 in step while buffer 3 fills
       at one beat a cycle. With fill priority the fill's banks take a read's
       bank in about half of the cycles, so operand issue cannot reach 90%.
     - high
     - Each beat is split into four words queued at their banks and written
       when the bank is not read. A bank is withheld from reads only when its
       queue is nearly full.
     - ``workload`` run (``operand_issue_pct``), ``conflicts`` run
   * - R3
     - The NoC and fabric resets are released while the PLL still locks. No
       core flop has been reset, so the NoC side reads an unreset pointer and
       may issue a random AR, and core flops cannot see lock fall once their
       clock has stopped.
     - high
     - Lock drives the core reset synchronizer's asynchronous input, which
       holds reset two core edges after the clock starts. Each domain's reset
       state is synchronized into its neighbours, which treat the crossing as
       idle.
     - ``xcheck`` with the domains released in each order, ``reset_ref`` run
   * - R4
     - A core reset alone with five descriptors in the descriptor FIFO clears
       only the read pointer, so five descriptors run twice. The AR and R
       FIFOs replay stale entries the same way, and R beats of reads issued
       before a core reset can meet reused tags.
     - high
     - Each asynchronous FIFO resets as a whole on either side's reset and
       shows empty or full while the other side is in reset. The NoC side
       counts reads outstanding across a core reset, drops their beats and
       issues no new AR until the count is zero.
     - ``reset_core``, ``reset_noc``, ``reset_fab`` and ``reset_ref`` runs
   * - R5
     - At 3.5 W/mm² a top mesh fed from 50 um bumps drops about 2.9% against
       its 2% share.
     - high
     - VDD and VSS bumps each on 40 um or less, interleaved, fed at the pad
       areas on wide M8 and M9 straps. The bump map is committed and sign-off
       is fed only there.
     - sign-off ``ir`` at both levels
   * - R6
     - A NoC reset during a multicast fill of semaphore 0 retires the tags and
       posts nothing. The semaphore stays FILLING, the release is ignored and
       the next fill of buffer 0 waits for good.
     - medium
     - Lost reads are completed as errors (S4), and a failed semaphore ends
       EMPTY with a failed record (S2). This replaces the first fix, a
       broadcast abort.
     - ``reset_noc`` and ``errors`` runs
   * - R7
     - Source 0x1F80 with a stride of 0x60 bytes puts row 1 at 0x1FE0. Its
       64-byte burst crosses a 4 KB boundary and its beats no longer map onto
       whole blocks.
     - medium
     - The stride is counted in 64-byte blocks.
     - ``errors`` run
   * - R8
     - An operand output has 909 - 590 - 27 = 292 ps at the cluster pin, and
       the top's port buffer and wire take about 40 ps. A tile closed to
       292 ps passes alone and fails at the top on all its operand outputs.
     - medium
     - Tile operand budgets are 630 ps, about 250 ps inside the tile. Operand
       port registers are held within 30 ps of their mean clock arrival.
     - sign-off ``timing`` of the tile, flat timing across both levels
   * - R9
     - With the AXI side west and the AHB side east of the PLL, about 860
       wires pass the PLL in a 35 um corridor, 90% of its usable M4 and M6
       tracks.
     - medium
     - The AXI FIFOs, arbiter, join and return root sit just south of the PLL
       halo, so buses only run outwards. The spine is about 110 um deep, M2
       is allowed and the halo band carries wires.
     - global-route congestion map of the top, overflow at the first
       placement
   * - R10
     - With the arbiter at the north end of the middle channel, a request
       travels about 290 um from the south pins to the farthest bank. With
       the logic that is about 904 of 909 ps.
     - medium
     - The read arbiter sits at the south end of the middle channel, next to
       the request registers.
     - placed timing of the tile at the slow corner
   * - R11
     - Sign-off's ``utilisation_pct`` counts macros, so the planned tile reads
       (4,500 + 11,236) / 21,025 = 75%. Held to 48% on that figure the tile
       grows to about 181 um and the row to 1,532 um.
     - medium
     - Utilization is standard-cell area over core area less macro area,
       measured by the project's floorplan check.
     - ``make check-floorplan``
   * - S1
     - The MAC arrays had no cluster clock, so the operand interface had no
       common clock in silicon.
     - high
     - Each tile forwards the cluster clock on ``clk_mac`` (top ports
       ``clk_mac_t0`` to ``clk_mac_t7``) beside its operand pins, balanced
       with its operand registers. The operand ports are timed against it.
     - flat timing and the forwarded-clock balance check of the clock tree
       stage, testbench MAC models running on ``clk_mac_ti``
   * - S2
     - After an AXI read error a later descriptor could start on the failed
       semaphore once its count reached zero and post an incomplete buffer
       FULL.
     - high
     - A failed semaphore stays FILLING until its posting descriptor has
       issued its last read and the count is zero, then goes EMPTY with a
       failed record.
     - ``semaphores`` run, messages model
   * - S3
     - In the shared descriptor FIFO a unicast descriptor for a full queue
       blocked the multicast descriptor that the full queue was waiting for,
       and the cluster hung.
     - high
     - A push is accepted only after a place is reserved in its target queue,
       in all eight multicast queues for multicast, and is otherwise refused
       with result 2. The FIFO head always moves.
     - ``errors`` run (a refused push while a multicast goes through)
   * - S4
     - A request waiting in the spine survived a NoC reset and later returned
       data under a tag that the tile had reused.
     - high
     - No broadcast abort. The spine sends error completions for the reads
       that had entered the AR FIFO and not finished. Requests still waiting
       keep their tags and go on after the reset.
     - ``reset_noc`` run, messages model
   * - S5
     - A NoC reset could leave the tiles at different multicast descriptors,
       so the join waited for a read that some tiles would not present.
     - high
     - The change of S4. Started descriptors keep going, lost reads complete
       as errors, the semaphore ends EMPTY and failed instead of FULL, and the
       tiles stay in step.
     - ``reset_noc`` run, messages model
   * - S6
     - Both ports reading one bank in each cycle kept the last fill words in
       its queue from being written, so the buffer did not go FULL.
     - high
     - An age limit of 16 cycles per bank write queue withholds the bank from
       reads for one cycle.
     - ``conflicts`` run, pipeline model
   * - T1
     - The band under the PLL holds 30.6 um x 25.5 usable wires a um, 780
       wires less six cell rows, 739, against 738 measured at release 1.0:
       one spare. The root's gates are held in a region centred under the
       PLL, where a side's 800 wires would need 31.4 um, more than the band.
     - high
     - The plan now rests the depth on the route of the new outline (798
       wires in the corridor, no overflow, busiest bin under the PLL 86%)
       and says that the root's registers stand beside the PLL. The region
       under the PLL holds the 13 clock gates only.
     - ``make top-congestion``, ``runs/spine_depth.rst``
   * - T2
     - The PLL spans 185 to 230 um, under bump rows 190 and 210, not in the
       21 um band above the last row as the plan said. The six core bumps
       left out over it leave one rail 80 um and the other 120 um apart
       along those rows.
     - medium
     - The plan states where the PLL sits and that the gap lies over the
       PLL and its halo only, which hold no core cells. Sign-off then read
       2.35% of drop on VSS at the PLL, whose ground current ran to the
       core bumps beside it, so two VSS bumps now sit on the PLL's own
       straps below its VDDA pair.
     - ``make top-ir``, sign-off IR at the top
   * - T3
     - 1.7 um of cell rows is not six rows (1.62 um), the three layers give
       1,906 tracks in the band and not 1,958, and 738 wires take 39% of
       them.
     - low
     - Figures corrected, and the 1,958 tracks named as the placement
       stage's count.
     - plan
   * - T4
     - With the spine's registers 35 um nearer the tile row, north inputs
       arrive some 30 ps earlier at the slow corner, while the plan still
       quotes hold margins measured at 110 um (tile 4's fill bus 2.3 ps
       ahead of its budget).
     - low
     - The per-placement budgets are measured again on the new layout and
       the plan's figures restated from that run.
     - ``make top-placement-budgets``
