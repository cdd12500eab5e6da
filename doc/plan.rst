Titania-SMEM plan
=================

Titania-SMEM stages operands for the MAC arrays of the inference accelerator.
One cluster holds eight tiles in a row along its south edge and a spine along
its north edge, in ASAP7, with the cluster clock at 1.1 GHz (909 ps) from its
own PLL. Each tile keeps 32 KB of operand tiles in banked SRAM, fills it by DMA
from the NoC, and serves two 128-bit operand reads a cycle to the 16x16 MAC
array that sits against its south edge. The spine holds the AXI4 read master,
the return network, the AHB-Lite registers and the PLL. The chip carries 64
clusters.

What the ports and registers show is specified in :doc:`interface`. This page
describes how the cluster is built, and derives its main sizes and margins.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - cells, specification's estimate
     - placed cells, planned from the 75.6 um layout
     - macros
   * - tile
     - ``smem_tile``
     - 8 times, one netlist
     - 25,000
     - 28,000 (27,917 measured, 21,907 of them logic)
     - 16 ``fakeram_256x64``
   * - top
     - ``titania_smem``
     - once
     - 16,000
     - 35,000 (34,920 measured, 15,966 synthesized)
     - 8 ``smem_tile``, 1 ``cluster_pll``
   * - cluster
     -
     -
     - 216,000
     - 262,000 (261,344 measured)
     - 128 SRAMs, 1 PLL

The specification estimates the cluster at about 216,000 cells, 128 SRAM
macros and one PLL. With the bank count at its top of 16, the estimates
were missed: scan flops, clock trees, port buffers and hold repair at both
levels put the cluster 21.0% over, taps and fill aside, so the planned sizes
are now the measured ones of the 75.6 um layout after the RTL repairs of
commit ef8a68a rounded up to the next thousand.
Each level has a sign-off configuration in ``signoff/``, and both are
checked in two modes, functional (``func``) and scan shift (``shift``).

The bank count ``NUM_BANKS`` is the one sizing parameter of the tile. We plan
16 banks of 256x64, and accept 8 banks of 256x128 (``fakeram_256x128``), which
halves the macro count but keeps the macro area the same. The count is chosen
after the first synthesis, to bring the tile nearest 25,000 cells, and the
record of that run in ``runs/`` gives the count and the reason. The rest of this
page assumes 16 banks and gives the 8-bank form where it differs.

Data flow
---------

A buffer of operands travels this way:

#. Software stages a descriptor in the AHB registers and pushes it. The push
   reserves a place in its target tile queue, or in all eight multicast
   queues, and the descriptor crosses into the cluster clock domain through
   the descriptor FIFO.
#. The spine delivers it to the unicast queue of its tile, or to the multicast
   queues of all eight.
#. When the descriptor's semaphore allows, the tile's DMA engine expands it
   into 64-byte reads and presents them to the spine, unicast reads with a tag
   on ``rdreq_`` and multicast reads on ``mcreq_``.
#. The spine's request arbiter and multicast join pass the reads into the AR
   FIFO, and the AXI master issues them on the NoC clock.
#. Read data comes back through the R FIFO, and the return network hands each
   256-bit beat to its tile, or to all eight for a multicast read.
#. The tile splits each beat into four 64-bit words, queues each word at its
   bank, and writes it in a cycle that the bank is not read.
#. Once the posting descriptor has issued its last read and all the words owed
   to the semaphore are written, the semaphore goes FULL. The MAC sequencer reads
   the buffer through the two operand ports and then releases it.

A typical GEMM step looks like this in one tile. Weights for the next slice of
K are multicast into buffer 1 while the MAC array reads the current weights
from buffer 0 on port 0 and an activation block from buffer 2 on port 1, both
ports stepping through their buffers together. Each weight tile is used for
several activation blocks, so the weight traffic is shared by all eight tiles
and the unicast activation traffic stays small.

The rates follow from the widths. A tile takes at most one 32-byte fill beat
and serves two 16-byte reads a cycle, 35 GB/s each way at 1.1 GHz. The NoC
returns one 32-byte beat per NoC cycle (38.4 GB/s) for the whole cluster, and
the return network carries one beat per cluster cycle (35 GB/s), which is the
tighter limit. A multicast beat feeds all eight tiles at once. Each tile keeps up to 32 reads
outstanding. Thirty-two reads of two beats cover a round trip of 64 cycles
(about 58 ns) for a tile streaming at one beat a cycle.

The descriptor fields follow *NPU Data-Flow Design: HBM, DMA and Multi-Bank
Shared Memory Working Together* (an article in Chinese), section 4.1. We keep
its source stride and drop the destination stride, because rows land
contiguously in the buffer. Its section 3.2 asks for transfers aligned to the
burst, which we meet with 64-byte aligned sources and a stride counted in
64-byte blocks. Section 5.2 shows a column read landing on a single bank and
breaks the pattern with a padding word per row. Our per-row bank skew does the
same in the address map, without giving up storage. The
per-buffer semaphores follow the double-buffering scheme of its section 4.2.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - descriptor queues
     - a unicast queue and a multicast queue of four each, so a multicast
       descriptor never waits behind a unicast one
   * - DMA engine
     - expands each descriptor into 64-byte reads in row order, one a cycle at
       most, on ``rdreq_`` or ``mcreq_``
   * - tag table
     - per unicast tag (0 to 31) the destination block and semaphore of the
       read, and a list of multicast reads in issue order
   * - bank write queues
     - one per bank, four words deep
   * - read arbiter
     - bank hash, merging of equal addresses, conflict check with alternating
       priority, withholding of banks for writing
   * - crossbar
     - four 64-bit write lanes to any bank, two 64-bit read lanes per port
       from any bank
   * - banks
     - 16 ``smem_bank`` wrappers around ``fakeram_256x64``
   * - semaphores
     - eight, each EMPTY, FILLING or FULL, with posted and failed bits and a
       count of the words still owed
   * - operand ports
     - request and output registers at the south pins, and the forwarded
       clock ``clk_mac``

Operand pipeline
~~~~~~~~~~~~~~~~

An operand read takes six cycles from the MAC sequencer's launch edge to its
sampling edge, with no spare stage. We place each stage where its wires are
shortest.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - placed
   * - 1
     - request registers (valid, address)
     - south edge, under the operand pins
   * - 2
     - grant registers (bank address, enable, lane selects, retry)
     - arbiter at the south end of the middle bank channel, grant registers
       beside each bank
   * - 3
     - SRAM output
     - banks
   * - 4
     - read register after the lane select
     - bank channels
   * - 5
     - output registers (data or retry)
     - south edge, under the operand pins
   * - 6
     - MAC sequencer
     - MAC array

The second stage is the long one. It hashes both addresses, checks for a
conflict and a merge, looks up the withheld banks, and fans the grant out to
sixteen banks. That is about 470 ps of logic. With the arbiter at the north end
of the middle channel, as first planned, the request also had to travel about
290 um (about 260 ps), which left 5 ps of the cycle. At the south end, next to
the request registers, the farthest grant register is about 170 um away
(about 150 ps), so on the same estimates the stage needs about 795 ps of the
909 ps cycle. Both figures count about 175 ps for the registers' clock to
output, their setup and the clock uncertainty. The placed
timing of the tile at the slow corner settles it.

Reads have the banks first. A fill word waits in its bank's queue until the
bank is free, so a read of a word still queued returns the old data. The
semaphores, not the arbiter, keep the MAC array off a buffer that is being
filled.

Bank hash
~~~~~~~~~

A tile holds 256 rows of 128 bytes, in eight buffers of 32 rows. For a byte
address with word ``w = a[6:3]``, row ``r = a[14:7]`` and buffer
``b = a[14:12]``, the word is held in bank ``(w + r + 2b) mod 16`` at SRAM row
``r``. An operand read is 16 bytes, words 2k and 2k+1 of one row, so it uses
two neighbouring banks. A fill beat is 32 bytes, words 4q to 4q+3 of one row,
so its four words always go to four different banks.

The two added terms each remove a common conflict.

*Two ports in step on different buffers.* The MAC array usually streams two
buffers through the two ports at the same offset. Same offset means the same
``w`` and the same row within the buffer, so the rows differ by 32 times the
buffer difference, which is 0 mod 16. Without the ``2b`` term both reads would
land on the same two banks in each cycle. With it, the two bank pairs differ
by ``2(b0 - b1) mod 16``, an even number from 2 to 14, and the pairs
``{x, x+1}`` and ``{x+2d, x+2d+1}`` cannot overlap. A term of ``b`` alone would
not do, because a difference of one buffer would make the pairs share a bank.

*Column walks.* A port that reads the same word of successive rows moves one
bank on with each row, so its reads spread over all sixteen banks instead of
hammering one pair. Two ports walking the same column of one buffer some rows
apart conflict only when the distance is within one row of a multiple of 16
(1, 15, 16, 17 or 31 rows). Without the ``r`` term they would conflict at any
distance. Section 5.2 of the data-flow
reference solves the same problem with padding.

Examples, with operand addresses in 16-byte units as on the ports:

.. list-table::
   :header-rows: 1

   * - port 0
     - port 1
     - banks
     - outcome
   * - 0x000 (buffer 0, row 0, words 0, 1)
     - 0x100 (buffer 1, row 32, words 0, 1)
     - 0, 1 and 2, 3
     - both served
   * - 0x001 (buffer 0, row 0, words 2, 3)
     - 0x101 (buffer 1, row 32, words 2, 3)
     - 2, 3 and 4, 5
     - both served
   * - 0x000 (buffer 0, row 0)
     - 0x200 (buffer 2, row 64)
     - 0, 1 and 4, 5
     - both served
   * - 0x000 (row 0, words 0, 1)
     - 0x010 (row 2, words 0, 1)
     - 0, 1 and 2, 3
     - both served
   * - 0x000 (row 0, words 0, 1)
     - 0x008 (row 1, words 0, 1)
     - 0, 1 and 1, 2
     - conflict on bank 1, one retry
   * - 0x000 (row 0, words 0, 1)
     - 0x080 (row 16, words 0, 1)
     - 0, 1 and 0, 1
     - conflict, one retry
   * - 0x105 (buffer 1, row 32, words 10, 11)
     - 0x105
     - 12, 13
     - merged, both served

With 8 banks of 128 bits the hash is ``(w + r + b) mod 8`` on 16-byte words
(``w = a[6:4]``). An operand read then uses a single bank, so the ``b`` term is
enough to keep two ports in step on different buffers apart.

Bank write queues
~~~~~~~~~~~~~~~~~

Each bank has a queue of four words. A word is written in the first cycle its
bank is not read. The arbiter withholds a bank from reads when its queue holds
three or more words, or when its oldest word has waited 16 cycles, and a read
of a withheld bank gets the retry flag.

The queue cannot overflow, although the fill port has no back-pressure. A beat
puts at most one word into any queue, and a tile takes at most one beat a
cycle, so a queue grows by one word a cycle at most. The withhold decision is
registered with the grant at edge 2, a cycle before the bank access, so a queue
that has just reached three words can take one more word before its first
withheld write. It then holds four, is written in each following cycle while
it holds three or more, and gains at most one word a cycle, so it stays at four
or below. A full queue must take an arriving word in the cycle in which it
writes its oldest one. Withholding at four would need a fifth place.

The age limit makes sure that the last words of a fill are written. After the
last beat no more words arrive, so a queue left with one or two words does
not reach three again. If both ports kept reading that bank, those words would
wait for good and the semaphore would not go FULL. Once the oldest word has waited 16
cycles, the bank is withheld for one cycle and the word is written. In the
streaming patterns above two ports read a given bank in about a quarter of the
cycles, so a queued word normally finds a free cycle within a few cycles, and
the limit only acts when one bank is read in nearly every cycle. A queue is
empty about 20 cycles after the last beat.

Semaphores and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The semaphore rules and the descriptor fields are given in :doc:`interface`.
Two of the rules were added after the reviews (see :doc:`design_review`), and
their reasons are worth knowing.

A posted bit per semaphore stops a refill from starting before the earlier fill
has been consumed. Without it, a second descriptor for buffer 0 in the same
queue would start while the first was still FILLING and overwrite its rows.

A failed semaphore stays FILLING until its posting descriptor has issued its
last read and nothing is owed. It then goes EMPTY with a failed record. If it
went EMPTY as soon as its count first reached zero, a later descriptor could
start on it and post a buffer that is missing the failed block as FULL.

The semaphore count is kept in words, so a beat is complete only when all four
of its words are in the banks.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - AHB-Lite slave and registers
     - fab
     - descriptor staging and push with slot reservation, status, interrupt,
       PLL control
   * - descriptor FIFO
     - fab to core
     - Gray-pointer FIFO, then delivery to the tile queues
   * - request arbiter and multicast join
     - core
     - round robin over the eight unicast request ports, with the join as a
       ninth requester
   * - outstanding-read record
     - core
     - the reads in the AR FIFO or on AXI, per tile and tag, and the
       multicast reads in order
   * - AR FIFO
     - core to noc
     - Gray-pointer FIFO into the AXI AR channel
   * - R FIFO
     - noc to core
     - Gray-pointer FIFO from the AXI R channel, RREADY from its level
   * - return network
     - core
     - root just south of the PLL halo, two pipeline stages each way, per-tile
       ``fill_valid`` from the ID
   * - PLL control
     - ref
     - divider and enable from the AHB registers, lock captured at the
       reference edge
   * - test clock mux, reset synchronizers
     - each
     - behind wrappers

AXI IDs and multicast
~~~~~~~~~~~~~~~~~~~~~

A read is one 64-byte burst (ARLEN 1, ARSIZE 5, INCR). The ID is
``{multicast, tile, tag}``, so a unicast read carries its tile and tag and the
return network routes its beats with no lookup. Unicast reads may come back in
any order. All multicast reads use ID 0x100, so AXI returns them in issue
order and each tile matches a multicast beat to its oldest multicast read.

A multicast descriptor is delivered to all eight multicast queues. Each tile
starts it when its semaphore allows and presents the same sequence of
reads. The join issues one AR when all eight present a read and accepts all
eight together, so the tiles stay in step and the beats return to all eight at
once. A tile whose 32 reads are all unicast delays the join, but only until one
of them returns.

Descriptor push reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor FIFO is shared by all tiles and both queue kinds, so its head
must always be deliverable. Suppose tile 5's unicast queue is full and its head
waits for a buffer that the MAC array releases only after using the weights of
the next multicast descriptor. A fifth unicast push for tile 5 would sit at the
FIFO head and keep that multicast out of the tiles for good.

We therefore reserve the place at the push. The fab side keeps a count of
reserved places for each of the sixteen tile queues. A push is accepted only if
its queue, or each of the eight multicast queues, has a free place, and the
count is lowered when the tile reports that the descriptor has started
(``desc_taken_uni``, ``desc_taken_mc``, carried across as a synchronized
count). Otherwise the push is refused with result 2 and software tries again
later. Each descriptor in the FIFO then has a place waiting for it, and the
FIFO head always moves.

Errors and resets in the data path
----------------------------------

An AXI error on a beat writes nothing and marks the beat's semaphore failed.
The descriptor goes on issuing its reads, and the semaphore ends EMPTY with a
failed record once the posting descriptor is done.

A NoC reset loses the reads that were in the AR FIFO or on AXI. The spine's
outstanding-read record knows which those are. When the core side sees
the reset, it sends one error completion for each of them down the return
network (``fill_err`` with ``fill_last``, with the tag, or with ``fill_mcast``
to all eight tiles), at most one a cycle and at most 256 in all. Each
completion retires its read and takes the words it still owed off its
semaphore's count. Requests still waiting in the arbiter or the join keep their
tags, see the AR FIFO as full during the reset, and are issued after it.

We first planned to broadcast an abort that retired all tags and returned the
FILLING semaphores to EMPTY. That failed in two ways. A request waiting in
the spine survived the abort and later returned data under a tag that the tile
had already reused. And tiles could be left at different multicast
descriptors, so the join waited for a read that some tiles would not present.
With completions, descriptors keep going, all tiles see the same completions
in the same order, and the tiles stay in step.

A core reset alone is handled on the NoC side, which sees it through a
two-stage synchronizer and so may still take an AR from the AR FIFO until the
synchronized reset arrives. Such an AR belongs to a read from before the
reset. The NoC side finishes every AR presented, counts the reads still
outstanding (a count that no core reset clears), accepts and drops their R
beats, and issues no new AR until the count is zero and no AR is presented,
so a returning beat cannot meet a reused tag.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk_core``
     - PLL output ``u_pll/clk_out`` through the test clock mux
     - 909 ps
     - ``clk_ref`` through the mux, 10 ns
   * - ``clk_noc``
     - port
     - 833 ps
     - 10 ns
   * - ``clk_fab``
     - port
     - 2.5 ns
     - 10 ns
   * - ``clk_ref``
     - port
     - 10 ns
     - 10 ns
   * - ``clk_mac_t0`` to ``clk_mac_t7``
     - ``clk_core`` forwarded by each tile
     - 909 ps
     - 10 ns

The four input clocks are asynchronous to each other. The PLL multiplies
``clk_ref`` by 11 and holds its output low until lock, so the core domain has no
clock while the PLL locks. The test clock mux, behind the ``clock_mux``
wrapper, selects ``clk_ref`` while ``scan_mode`` is high. From the mux the
cluster clock runs into a balanced tree with one leaf at each tile's
``clk_core`` pin, in the middle of its north edge. The eight tiles are one
layout, so their insertion delays match, and the top tree balances its leaves
against that insertion: each tile's pin is clocked the tile's Liberty
insertion (the midpoint of its earliest and latest clock paths) ahead of the
middle of the spine's span of register arrivals, by delay buffers in front
of the pin, kept only where they bring it nearer; the ECO takes that target
again on extracted wires and takes out the buffers of tiles that came out
late. Cluster clock skew is held to 100 ps across both levels.

Each tile forwards the cluster clock to its MAC array on ``clk_mac``, which
leaves the south edge beside the operand pins. The tile's operand registers are
held within 30 ps of their mean clock arrival, and the forwarded clock is
balanced so that its edge at the cluster pin ``clk_mac_ti``, after the top's
port buffer, comes at that mean arrival. The operand ports are timed against
``clk_mac_ti``, and the MAC array launches requests and samples responses on
it. Without the forwarded clock the operand interface had no common clock in
silicon.

Resets
------

Each domain has an asynchronous active-low reset port. A reset
synchronizer wrapper asserts it at once and releases it after two edges of the
domain's clock. Every other flop has a synchronous reset or none, because the
ASAP7 scan flops have no asynchronous reset. Each tile synchronizes
``rst_core_n`` again.

The lock bit, captured by a reference-domain register, drives the asynchronous
input of the core reset synchronizer. Loss of lock thus resets the core domain
even though its clock has stopped. When the PLL locks again, the lock bit
opens the clock gate and a second reference-domain register releases the core
reset one reference cycle later, so about ten core edges pass in reset and
every synchronous reset has taken effect before release. The PLL's enable pin
is driven by a register on ``clk_ref`` as well, so it changes only on a
reference edge, even when ``rst_ref_n`` is asserted between edges, and is
timed against the PLL's setup and hold like the divider. The PLL is then
disabled at most one reference cycle after the reference reset is asserted.

Each pair of domains that share a crossing (fabric and core, core and NoC)
runs a reset handshake, in which each side has a link flag and an
acknowledge. A side stops using the crossing (its link falls) in its own
reset, when it sees the other side's reset state, or when the other side's
acknowledge falls. The reset state shown to the other domains is the
synchronized reset of the fabric and NoC domains, and for the core domain a
copy held for eight core edges, so that the fabric clock sees even a short
core reset. While its link is down, a side treats its FIFO as empty (reader)
or full (writer) and keeps its FIFO pointers. It clears them only when it
sees, through a synchronizer, that the other side's acknowledge is low,
because a side raises its acknowledge only while it uses the crossing or is
about to. The core's Gray counts of delivered and started descriptors and of
FULL posts, which the fabric side reads, restart from zero after a core reset
at the same point. A Gray pointer or count that jumps to zero changes several
bits at once and could be captured as a false level, so it must not change
while the other side still reads it.

After clearing, a side raises its acknowledge a few cycles later, which keeps
it low long enough for the slower side to sample it, and its link rises when
it also sees the other side's acknowledge high. The link therefore reopens only
when both sides have cleared and each sees the other's acknowledge, and a reset
of either side empties the crossing's FIFO as a whole. A FIFO's write side
takes no write on the first edge of its own reset, before its link has fallen,
so a push that a fabric reset cuts is never written.

What a reset of each domain alone does at the ports is listed in the Resets
table of :doc:`interface`.

Timing budgets
--------------

Budgets are given against the mean clock arrival at the registers of the
level that owns the port. Uncertainty is 27 ps for setup and 8 ps for hold on
all clocks in both modes, and what is left for the cluster is the period less
the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - period
     - outside
     - inside
   * - operand, at the cluster pin
     - ``clk_mac_ti``
     - 909 ps
     - 590 ps (65%)
     - 292 ps
   * - operand, at the tile pin, in and out
     - ``clk_core``
     - 909 ps
     - 670 ps, 720 ps
     - 212 ps, 162 ps
   * - tile north ports
     - ``clk_core``
     - 909 ps
     - 600 ps
     - 282 ps
   * - tile descriptor row and offset fields
     - ``clk_core``
     - 909 ps
     - 500 ps
     - 382 ps
   * - tile status outputs, request address and tag
     - ``clk_core``
     - 909 ps
     - 560, 610 and 570 ps
     - 322, 272 and 312 ps
   * - AXI4
     - ``clk_noc``
     - 833 ps
     - 375 ps
     - 431 ps
   * - AHB-Lite
     - ``clk_fab``
     - 2.5 ns
     - 1.1 ns
     - 1.37 ns
   * - all ports in shift mode, top
     - shift clocks
     - 10 ns
     - 4 ns
     - 5.97 ns
   * - all ports in shift mode, tile
     - shift clocks
     - 10 ns
     - 6 ns
     - 3.97 ns

The MAC arrays spend most of the cycle fanning operands out, so they get 65% of
it. One set of tile budgets serves all eight placements. The minimum delay
is zero on every input, the north outputs hold 15 ps past the mean arrival
and the operand outputs 20 ps, in both modes.

We first gave the tile 630 ps on its operand ports, the 590 ps plus about
40 ps for the strip buffer and its wire, and half the period on its north
ports. The check of every tile pin at every placement (``make
top-placement-budgets``) found the top up to 150 ps past those budgets.
On the operand ports the forwarded clock passes a buffer at the top as well,
and under derating the tile's ``clk_mac`` and its operand registers drift
apart by some 20 ps, which neither level can take back from the other. The
tile now takes 670 ps on its operand inputs and 720 ps on its outputs. The first plan also had a spine register
next to every tile. The return network's side stages and the request
arbiter serve four tiles each from the middle of the row, so the far tiles
see up to 610 ps at their north pins, while at the tiles next to the middle
the spine's registers fire before the tile's. The north budgets are
therefore 600 ps, except where the tile's own paths are longer (the
descriptor's row and offset fields, the status outputs and the request
address and tag). The fill bus spans the widest window, from before the
mean arrival at the tiles next to the middle to over 600 ps at the far
ones, because one side stage of the return network drives four tiles.

The top's ECO works to these budgets. Setup repair
there times each tile pin by its budget rather than by the tile's view,
which would let the top's side take whatever slack the tile's own paths
leave: an output's clock-to-output arc and an input's setup check are set
from the budget and the latency to the tile's reference register at the
slow corner. Against its budgets the top first missed the request outputs
by up to 28 ps behind a string of small buffers, where the view read 49 ps
of slack. For hold the top pads its side of the north inputs with a 40 ps
margin against the view, which reads some 35 ps more lenient than the
budget at the tiles next to the middle, and with 55 ps where the pin has
150 ps of setup or more at its budget. A larger margin everywhere pads the
far tiles as well, whose fill bus then misses its setup budget. Those
margins stand for the budgets only roughly (with the tiles' clocks
rebalanced, tile 4's fill bus came out 2.3 ps ahead of its hold budget), so
a last hold pass sets each tile input's hold check at the fast corner from
its budget and the early latency to the reference register, with the top's
hold uncertainty and 8 ps as margin. The ECO's last slew repair, after the
scan delay chains, buffers long wires by the view, so setup is repaired
once more at the budgets after it: on the layouts of commit bcee83c, without
that, tile 3's request tag came out 42.6 ps past its budget. At the 75.6 um spine of release 1.1 the spine's registers stand 35 um
nearer the tile row, and the same margins hold every placement within its
budgets with less to spare: setup by 13.1 ps (tile 7's fill bus) and hold
by 5.1 ps at FF in the functional mode (tile 3's semaphore flags), and
1.4 ps in shift mode (tile 0's scan outputs), in ``make
top-placement-budgets`` on the layouts of commit 7e09f48.

The operand outputs first held 0 ps past the mean arrival. Every placement
came out 14 to 16 ps short: the top's hold requirement at those pins
follows the forwarded clock, which leaves through ``clk_mac``, and the tile
lets ``clk_mac`` run up to 30 ps after the mean arrival; the tile's view
also times ``clk_mac`` and the outputs through its clock trunk under
opposite derates, without the pessimism removal of a flat run. The outputs
now hold 20 ps past the mean arrival. The tile repairs that hold only on
extracted wires in its ECO: on the tree's and the global route's estimates
the same budget took some 780 more hold buffers and put the tile over its
utilization band.

In shift mode the top's scan inputs and outputs pass delay chains on their
way to the tiles, so the tile takes 6 ns of the 10 ns shift period outside.

Hold repair spends more than it buys on the port paths. A hold buffer adds
12 to 30 ps at the fast corner and two to three times as much at the slow
one, so both levels keep the port buffers at their size and give the port
paths plain buffers only, with a margin of 2 ps in the tile. The tile's
operand-input registers are clocked no later than the mean, so that they
need no hold buffers at all.

Each clock crossing is one of the listed schemes (two-flop synchronizer, Gray
pointer FIFO or qualified data) and is bounded by a maximum delay equal to the
smaller of the two periods, ignoring clock latency, with hold not checked.
That gives 833 ps between the core and NoC domains, 909 ps between the core and
the fabric or reference domains, and 2.5 ns between the fabric and reference
domains. We use no clock groups, so an unlisted crossing shows up as a timing
path.

The PLL's divider and enable inputs have 150 ps of setup and 80 ps of hold to
the rising reference edge, and its lock output is valid 1.2 ns after it, which
leaves 8.8 ns for the reference-domain register that captures lock.

Floorplan
---------

Tile
~~~~

The tile is near-square and sized for 48% utilization. We define utilization
as final standard-cell area, taps and fill excluded, over core area less macro
area, and the project's floorplan check measures it. The sign-off figure
``utilisation_pct`` counts the macros as well, which is not what we want to
hold.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, final, measured at RTL freeze
     - 5,036 um²
   * - SRAM, 16 x 16.72 x 42 um
     - 11,236 um²
   * - core for 48%, 5,036 / 0.48 + 11,236
     - about 21,730 um²
   * - core as built
     - 149.53 x 145.26 um (21,720 um²)
   * - outline, with the core margins
     - 151.69 x 147.42 um (22,362 um², goal at most 22,400)
   * - utilization as sign-off counts it, macros included
     - 75.5% in the tile's sign-off run

Our first estimate of 4,500 um² of cells gave about 145 x 145 um. The
outline was sized again from the measured area at RTL freeze, and that
outline is the goal in the limits.

The macros stand in three pairs of columns of three slots each, 18 slots for 16
banks. In each pair the two columns face their pins into a vertical bank
channel, so the left column of a pair is mirrored. The bank write queues, read
registers and grant registers sit in the channels next to the pins. Six columns
take about 100 um of the width and the three channels the rest, and three
macros take 126 um of the height, which leaves strips for the port registers
at the north and south edges. The two empty slots are the southern ones of the
middle pair, where the read arbiter and the request registers sit next to the
operand pins. The fill bus enters at the north and runs down the channels, and
the DMA engine, the descriptor queues and the tag table sit at the north end of
the middle channel. Read data runs south to the output registers along the
south edge. With 8 banks the macro area is the
same, so the outline stays near 150 um, but the 84 um macros need another
arrangement, which we make only if that count is chosen.

Top
~~~

The eight tiles stand in one row along the south edge, tile 0 at the west, with
channels of 11.18 um between them (at most 12). Below them a strip of about 6 um holds one buffer
per operand port, each right under its tile pin, and the forwarded clocks take
the same kind of buffer. The spine, 75.6 um deep, runs along the north
edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width, 8 x 151.69 + 7 x 11.18 um and the core margins
     - 1,294.11 um
   * - height, 5.94 + 147.42 + 75.6 um and the core margins
     - 231.12 um
   * - area
     - 299,095 um² (goal at most 300,000; the limit of 345,600 allows
       12 um channels and the first plan's 110 um spine)
   * - PLL
     - 45 x 45 um, against the north edge in the middle, with a 10 um
       placement halo and a routing blockage over it

The AXI ports sit on the north edge just west of the PLL and the AHB ports just
east of it. The clock gates of the AXI FIFOs' entries and of the return root
are held in a region 220 um wide just south of the PLL halo, between tiles
3 and 4, and the gates of each side's two return stages in regions 80 um
wide over their tiles. The registers behind those gates, and the rest of
the spine, are placed by the timing-driven placer, which puts the FIFOs and
the root beside the PLL, near the AXI and AHB pins, and the return stages
along the tile row. The buses run east-west on M2, M4 and M6, in the halo
band as well, which keeps out cells but not wires.

Release 1.0 meant to hold the registers in those regions too, but the scan
flops are made anew after the regions are filled, so only the gates stayed
in them. At the 75.6 um spine, holding the registers lengthened the wires
by a quarter and cost 98 ps of setup slack in the cluster clock, and
holding nothing cost 90 ps and 4,700 more cells, so only the gates are held
(``runs/spine_depth.rst``).

Spine depth
~~~~~~~~~~~

The chip carries 64 clusters, so each um of spine depth costs
64 x 1,294 um², about 0.08 mm². The spine holds about 5,200 um² of cells
(release 1.0's layout), 3.6% of its area at 110 um, so its depth is set by
what must pass the PLL and by the cells that gather the buses, not by the
cell area. The first plan's 110 um came from an estimate of the wires under
the PLL with the FIFOs at the AXI side. Each item below is worked from the
kit's tracks and from measured figures of release 1.0's layout.

Tracks. The horizontal layers and what of each we count on:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - taken by the grid
     - usable share
     - wires a um
   * - M2
     - 7 a 0.27 um row, 25.9 a um
     - one rail every second row boundary
     - 20%: the cells' own connections use most of M2
     - 4.8
   * - M4
     - 0.048 um pitch, 20.8 a um
     - nothing
     - 60%
     - 12.5
   * - M6
     - 0.064 um pitch, 15.6 a um
     - a 0.288 um strap of each rail every 5.4 um, about 2 tracks a um
     - 60% of the rest
     - 8.2
   * - all three
     -
     -
     -
     - 25.5

Wires past the PLL. The PLL blocks M1 to M7 over its 45 um, so what passes
its x-range runs in the band below it: the 10 um halo and the spine under
it. The first plan counted about 505 such wires (the AXI channels on their
way from the pins to the FIFOs, about 340; the descriptor bus on its way
west, about 115; the status of the western tiles, about 50). The placement
stage counts the global routes that cross the PLL's centre line in that band
(``PLL corridor`` in its log): 738 at release 1.0's placement, more than
the estimate, since the FIFOs and the root stand beside the PLL rather than
under it. At 25.5 wires a um, 738 wires need a band of 28.9 um, that is
18.9 um below the halo. The clock trunk from the PLL's output is not in
that count, since it is routed after placement.

Wires beside the root. East and west of the root each side carries the
shared fill bus and the request, descriptor and status wires of four
tiles, about 800 wires, which need 31.4 um of the spine's depth at the same
usable share.

Cells. The registers that the regions' clock gates serve (2,750 of them,
1,002 um² at release 1.0's placement) and the other cells of the spine,
about 4,300 um² at placement and 5,200 um² at the end, are placed by the
timing-driven placer; at release 1.0 they stood beside the PLL, in a band
60 um deep and 480 um wide (x from 443 to 923 um), and along the tile row.
Beside the PLL the spine is as deep as the whole spine, so the cells ask
for no more depth than the wires do, as long as the band under the PLL
keeps some rows for the cells of the root and the FIFOs that the placer
puts there: we give them six rows, 1.62 um.

Spine depth. The PLL, its halo and the band under it stand one above the
other: 45 + 10 + 18.9 um of wires + 1.62 um of cells = 75.52 um, which
rounds up to whole rows, 75.6 um (280 rows of 0.27 um). The band under the
PLL is then 30.6 um with 1,906 horizontal tracks on M2, M4 and M6, of
which the 738 wires take 39% against a usable share of 41%. That leaves
almost no margin on paper, so the depth rests on the measured route of
the new outline: at its placement the corridor holds 798 wires, 41% of the
1,958 tracks that the placement stage counts (it takes M2 at 36 nm), the
global route has no overflow, and its busiest bin under the PLL is 86%
full (``runs/spine_depth.rst``). The root's registers stand beside the PLL,
not under it, so the 800 wires a side beside the root run in the full
depth, 42% of it at the usable share.

North pins. 342 AXI ports in the 260 um west of the clock pins, 87 AHB
ports in the 120 um east of the PLL halo and 49 others, on M5 at two tracks
(0.096 um) each: 33, 8.4 and 4.7 um of the 1,294 um edge. The pins set no
depth.

Bumps. The bumps stand on a 20 um grid from 10 um in, VDD and VSS
alternating, so each rail has a bump every 40 um along a row or column. A
die 231.12 um high holds 11 bump rows (10 to 210 um), against 13 at
265.68 um, and no row fits in the 21 um from the last row to the north
edge. The PLL, from 185 to 230 um, lies under rows 190 and 210. The six
core bumps whose pads would reach it (columns 630, 650 and 670 um of those
two rows) are left out, and four bumps of its own sit over it on its M9
straps: two VDDA bumps on its upper half and two VSS bumps on its lower
half. Without the VSS pair the PLL's ground current ran to the core bumps
beside it, and sign-off read 2.35% of drop on VSS at the PLL. Along those
two rows the nearest core VDD or VSS bumps beside the PLL are 80 um apart
for one rail and 120 um for the other, over the PLL and its halo only,
which hold no core cells.

These are estimates. The global route's congestion map under the PLL and
beside the root, and the worst path of each class, check them at
placement and global route, before detailed routing
(``runs/spine_depth.rst``).

Layers
~~~~~~

The tile routes signals on M2 to M6 and has its supply pins on M6. The top
routes signals up to M7 and uses M8 and M9 for the supply mesh, which is fed
from the bump array.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SRAM, 16 x 4 mW at full access
     - 64 mW a tile
   * - tile logic (estimate)
     - about 10 mW
   * - tile power density, 74 mW over 0.021 mm²
     - about 3.5 W/mm²
   * - PLL, on ``VDDA``
     - 3 mW
   * - cluster, eight tiles and the PLL (estimate)
     - about 0.6 W plus the spine's logic

The sign-off command counts each SRAM at the power its Liberty view states
(2.89 mW, nearly all of it internal power at full access) plus the 4 mW that
the limits add for it, so the tile's measured 114.6 mW holds 110.2 mW of
SRAM where the specification's 4 mW each would give 64 mW. Power and IR drop
err high by some 46 mW a tile for that reason.

Static IR drop is shared out between the levels because their drops add. A
tile may drop 1% and the top 2%, 3% in all. The top's 2% also holds for
``VDDA``. The measured power from the workload's activity and the drops are in
the results table of the README.

At 3.5 W/mm² the top meets 2% only with dense bumps. The sign-off tool's
notes on closing (section "asap7, at 20,000 cells and more") give 1.3% for a
mesh at 1.6 W/mm² with each rail's bumps 50 um apart, fed at the 16 um pad
areas. Drop between bumps grows with power density and with the square of the
pitch, so 50 um bumps would give about 2.8% here, and 40 um gives about 1.8%.
The measured 114.5 mW a tile (5.1 W/mm², high for the SRAM reason above)
would give 2.7% at 40 um on the same estimate. The top's own analysis with
the tiles' loads at their pins reads 1.561% (VDD) and 1.866% (VSS) at its
cells on the 75.6 um die, 1.559% and 1.872% on the 110 um one of release 1.0,
so the estimate is pessimistic for this mesh.
VDD and VSS bumps therefore stand each on a pitch of 40 um or less, interleaved, fed at the pad area on wide M8 and M9 straps. The
bump map is a committed part of the floorplan, and sign-off is fed only at
those points. ``VDDA`` is a separate net at core voltage from two dedicated
bumps over the PLL.

Neither level's analysis sees the drop along the tile's M6 pin bars. The
tile's own run feeds its grid at those bars and takes them as ideal, and the
top's stand-in (``make top-ir``) takes them as ideal too when it reads the
drop at the tile pins. We bound it from the two grids. Each rail has 27
bars of 0.288 um on M6, one every 5.4 um up the tile, and the top's M7
straps cross each bar every 10.8 um with one via array, 351 to 378 arrays a
rail and tile. The tile's M5 straps, which carry the current down to the
cells, cross the bar every 5.4 um, so no strap lies more than 5.4 um along
the bar from an array. M6 has 0.38 ohm a square in the kit's RC figures
(11.86 ohm/um at its 0.032 um minimum width), so 5.4 um of bar is 7.1 ohm.
With the tile's 181.9 mA (114.6 mW at 0.63 V) over the 351 arrays of the
least-fed rail, 0.52 mA an array, all of it carried the whole 5.4 um, the
drop is at most 3.7 mV, or 0.59% of 630 mV. Half of it flows to each side
in fact, and it leaves the bar at every strap on the way, so the drop is a
quarter of the bound or less.

Test
----

The design has full scan with clock gating. Each tile has two chains and the
top one chain for each clock domain, 20 chains in all, each in a single clock
domain. The ``clock_gate`` wrapper takes ``scan_en`` as its test enable, so
the gates are open during shift. ``scan_mode`` selects ``clk_ref`` for the
cluster tree and bypasses the reset synchronizers, so each domain's flops see
their reset port directly. The reset synchronizer flops are the only flops left
out of scan. Chains are stitched by location after the first global
placement and again by clock leaf once the tree is built, and no chain ends
on a synchronizer's first stage. ``scan_en``
reaches the flops through a buffer tree, because it is timed like data at
100 MHz.

PLL views
---------

The PLL (``cluster_pll``) is a hard macro from the mixed-signal team. We write
its LEF, a Liberty file per corner and a behavioural model from the figures
they gave, which are the same at every corner.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - timing
   * - ``ref_clk``
     - in
     - 100 MHz reference, from ``clk_ref``
   * - ``enable``, ``fb_div[6:0]``
     - in
     - setup 150 ps, hold 80 ps to the rising ``ref_clk`` edge
   * - ``clk_out``
     - out
     - ``ref_clk`` times ``fb_div`` (11 gives 1.1 GHz), held low until lock
   * - ``lock``
     - out
     - valid 1.2 ns after the rising ``ref_clk`` edge
   * - ``VDDA``, ``VSS``
     - supply
     - 3 mW from ``VDDA``

The LEF is 45 x 45 um, with an obstruction on M1 to M7 over the whole outline,
the signal pins on M5 at its south edge and the supply pins on M8. The model
locks a fixed number of reference cycles after ``enable`` rises with a valid
divider, drops lock when either changes, and produces 1.1 GHz from the
100 MHz reference while locked.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
One self-checking top-level testbench, written from the specification by a
different author than the RTL, drives all eight tiles. It has a MAC sequencer
model on each tile's operand ports, running on ``clk_mac_ti``, an AXI slave
memory that returns reads out of order and can answer with errors, and an AHB
master. The reference model predicts the operand responses, semaphores and
register values, and the testbench compares against it.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - a steady GEMM schedule with activations resident, each weight tile used
       for at least three activation blocks, weights multicast and
       activations unicast, NoC demand within one beat a cycle
   * - ``conflicts``
     - each row of the conflict table, fills at one beat a cycle, and both
       ports reading one bank while a fill's last words wait
   * - ``semaphores``
     - back-to-back refills, posting and non-posting descriptors, releases of
       semaphores that are not FULL, failed reads with later descriptors on
       the same semaphore
   * - ``multicast``
     - multicast fills with the tiles' semaphores freed at different times,
       mixed with unicast traffic
   * - ``errors``
     - invalid descriptors, AXI error responses, refused pushes while a
       multicast goes through
   * - ``ahb_map``
     - reset value and access type of each register, unmapped addresses
   * - ``reset_core``, ``reset_noc``, ``reset_fab``, ``reset_ref``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends; in ``reset_fab`` the reset cuts a push's data phase
   * - ``multicast_order``
     - groups of three-block multicast fills with the memory answering in
       one to three NoC cycles, so that a beat arrives in the cycle after a
       multicast read is taken with two open
   * - ``scan_clock``
     - ``scan_mode`` raised once the cluster is idle: the cluster clock, seen
       at ``clk_mac_t0``, follows ``clk_ref`` in phase, and the PLL takes
       over again afterwards
   * - ``xcheck``
     - a four-state run from power-up with the domains released in each
       order, in which no control output is unknown after reset

Each testbench run is started with ``make bench-NAME`` and the four-state run
with ``make xcheck``. The workload run prints ``FIGURE operand_issue_pct``, the
share of cycles in which both operand reads were issued without retry. Its
target is 90 or more, and the measured value is in the results table of the
README.

Sign-off also runs the testbench on the netlists. Our own checks simulate a
shift through each of the 20 scan chains of the routed netlists from X
(``make scan-shift``), run the routed netlists from X through their resets
(``make xcheck-netlist``), and time the flat design across both levels with
extracted parasitics.

The semaphore, multicast join, reservation and NoC-reset completion protocol
is model-checked in Murphi before its RTL, in a model of the messages in which
a message that a state does not expect is an error. The tile pipeline that
reads the tag table and semaphores and writes them later is checked in a
second, cycle-by-cycle model with its tables, the write queues and only the
stalls and bypasses stated here. Both check ownership, data, order and
deadlock at the smallest size at which requests collide, and run with
``make model``. Each counterexample becomes a testbench case. The models'
sizes, results and what they leave out are in ``doc/models.rst``.
