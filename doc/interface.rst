Titania-SMEM interface
======================

Titania-SMEM is seen from outside through five groups of ports: eight operand
interfaces on the south edge, one per tile, each with its own forwarded cluster
clock; an AXI4 read master and an AHB-Lite register slave on the north edge;
four clocks and four resets; and the scan ports. This page gives everything that
is visible at those ports and registers, in enough detail to verify the design
from it. The internal structure is described in :doc:`plan`.

Units: addresses are byte addresses unless a field says blocks (64 bytes) or
words (8 bytes for the banks, 16 bytes for an operand read). Cycle counts are
cluster clock cycles unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_ref``
     - in
     - 100 MHz reference for the PLL and the PLL control registers
   * - ``clk_noc``
     - in
     - 1.2 GHz NoC clock, clocks the AXI4 master
   * - ``clk_fab``
     - in
     - 400 MHz fabric clock, clocks the AHB-Lite slave
   * - ``rst_core_n``, ``rst_noc_n``, ``rst_fab_n``, ``rst_ref_n``
     - in
     - asynchronous active-low resets, one per domain
   * - ``clk_mac_t0`` ... ``clk_mac_t7``
     - out
     - cluster clock forwarded to the MAC array of tile i, from the tile's
       south edge

Functional operation is specified only with each clock at its listed
frequency. No tolerance is verified. The testbench runs each clock at one
fixed period (833 ps for ``clk_noc``, 2.5 ns for ``clk_fab`` and 10 ns for
``clk_ref``, which gives 909 ps for the cluster clock), and timing sign-off
uses the same periods. A slower clock is not allowed either, because the reset
handshakes between the domains are sized for these ratios (the core domain's
reset state, for example, is held for eight core cycles so that the 400 MHz
fabric clock sees it).

The cluster clock ``clk_core`` is made inside the block by the PLL at 1.1 GHz
(909 ps) from ``clk_ref``. It is held low until the PLL reports lock. The four
domains are asynchronous to each other. In scan mode (``scan_mode`` = 1) the
cluster clock is ``clk_ref`` and every reset synchronizer is bypassed, so each
domain's flops see their reset port directly.

Every operand port of tile i is timed against ``clk_mac_ti``. The forwarded
clock leaves the tile beside its operand pins and is balanced with the tile's
operand registers, so its edge at the pin is the mean clock arrival at those
registers. The MAC array launches requests and samples responses on it.

Resets
~~~~~~

Each reset is asserted asynchronously and released after two edges of its own
clock. Each reset must be held low for at least two cycles of its own clock.
The core reset is released one reference cycle after the cluster clock
starts, so the core domain is clocked while its reset is asserted.
``op_ready`` is low, and no response is driven, from the first edge of
``clk_mac_ti`` after ``rst_core_n`` falls. It rises on the third rising edge
of ``clk_mac_ti`` after ``rst_core_n`` rises while the cluster clock runs, and
on the eleventh to thirteenth edge after the cluster clock starts when the
reset was held by the PLL (the count follows the phase of the PLL output to
the reference edge that takes lock). When lock
falls the cluster clock stops at once, together with the
forwarded MAC clocks, so the operand ports hold their last values until the
clock runs again and the core reset acts on its first edges. The core reset is also asserted whenever the PLL is not locked. A domain whose reset is
asserted accepts no transfer at any port it owns.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - core
     - Tiles and the spine's core logic reset. Every semaphore goes EMPTY,
       ``op_sem_full`` clears and ``op_ready`` falls. The SRAM contents are
       kept, and fill words not yet written are lost. Descriptor queues and the
       descriptor FIFO are emptied. An AR presented on AXI when the reset comes
       stays valid until it is accepted. The NoC side sees the reset through a
       two-stage synchronizer, so it may still take an AR from the AR FIFO and
       present it on the first two rising edges of ``clk_noc`` after
       ``rst_core_n`` falls (on the third, if the synchronizer resolves late).
       Such an AR belongs to a read from before the reset. The R beats of
       every read outstanding when the reset comes, and of every AR presented
       after it, are accepted and dropped. Dropping ends only when no read is
       outstanding and no AR is presented, and no new AR is issued until then.
       Writes to ``DESC_PUSH`` get an ERROR response with result 3 while the
       core domain is in reset.
   * - noc
     - The AXI master resets (ARVALID and RREADY low). Reads outstanding on
       AXI, and reads waiting in the AR FIFO, are lost. The spine completes
       each of them towards its tile with an error completion (see Fill
       errors). Read requests not yet in the AR FIFO wait and are issued after
       the reset. The semaphores of the lost reads end EMPTY with a failed
       record instead of FULL. Descriptors keep their place and go on issuing.
   * - fab
     - The AHB registers reset, including the staged descriptor. Descriptors
       pushed but not yet delivered to a tile queue are dropped. Descriptors in
       tile queues go on. A push answered OKAY at least two fabric cycles
       before ``rst_fab_n`` falls reaches its tile queue; a later one may be
       dropped. After the reset the ``TILE_STATUS`` queue levels count the
       descriptors that reached the tile queues and have not started, and a
       push is held in wait states for a few cycles until the core side has
       seen the fab reset end.
   * - ref
     - The PLL control registers reset. The PLL's enable changes only on a
       rising edge of ``clk_ref``, so the PLL is disabled from the first
       reference edge after ``rst_ref_n`` falls, within one reference cycle,
       until the third reference edge after ``rst_ref_n`` rises. Lock falls and
       the core domain is reset too. After the reset the PLL relocks with the
       reset divider and the core domain starts again.

At power-up the resets may be released in any order. Each crossing between
two domains closes when either domain is reset, and reopens only after both
domains have left reset and each has seen the other acknowledge it. While a
crossing is closed, its FIFO is empty to the reader and full to the writer,
and neither side clears a pointer or count while the other side still reads
it, so a domain never uses a pointer or count of another domain from before or
during that domain's reset. A domain shows the other side as not ready while
the other side is in reset, except that RREADY stays high while the core
domain is in reset, so that the beats of reads issued before that reset are
taken and dropped (see AXI4 read master).

The first cycle after each reset ends is a working cycle. An operand request,
an AHB access, or an AR/R handshake in that cycle is handled normally, except
that after a NoC reset ARVALID and RREADY stay low for up to 10 NoC cycles,
and ARVALID for longer while the spine sweeps its lost reads (see AXI4 read
master).

Operand interface (south edge, tile i)
--------------------------------------

At the top each tile port below is named ``op_ti_`` plus the name after
``op_``, for example ``op_t3_rd1_req_addr``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``op_rdP_req_valid``
     - in
     - 1
     - read request on port P (P = 0, 1)
   * - ``op_rdP_req_addr``
     - in
     - 11
     - address of a 16-byte word: byte address = addr x 16
   * - ``op_rdP_rsp_valid``
     - out
     - 1
     - response to the request launched six cycles earlier
   * - ``op_rdP_rsp_retry``
     - out
     - 1
     - with rsp_valid: the read was not served and must be requested again
   * - ``op_rdP_rsp_data``
     - out
     - 128
     - read data, byte 0 in bits 7:0; zero when rsp_valid is low or
       rsp_retry is high
   * - ``op_sem_full``
     - out
     - 8
     - semaphore s is FULL
   * - ``op_sem_release_valid``
     - in
     - 1
     - hand back one buffer
   * - ``op_sem_release_id``
     - in
     - 3
     - semaphore to release
   * - ``op_ready``
     - out
     - 1
     - the tile is out of reset and takes requests and releases

Read timing
~~~~~~~~~~~

Cycle 0 is the edge of ``clk_mac_ti`` on which the MAC sequencer launches a
request. The data is sampled by the MAC sequencer on edge 6.

.. list-table::
   :header-rows: 1

   * - edge
     - inside the tile
   * - 1
     - request register at the south pins samples valid and address
   * - 2
     - arbitration, merge and grant registered
   * - 3
     - SRAM read
   * - 4
     - lane select into the read register
   * - 5
     - output register at the south pins (data, or retry)
   * - 6
     - the MAC sequencer samples the response

Seen at the pins: a request launched on edge 0 is sampled by the tile on edge
1, and its response is driven from edge 5 until edge 6, where the MAC
sequencer samples it. The latency is exactly six cycles, with or without
retry. Every request sampled while
``op_ready`` is high gets exactly one response, with data or with retry. A new
request can be made on every cycle on both ports. Requests sampled while
``op_ready`` is low get no response, and requests still in the pipeline when
the core domain is reset get none either. Releases sampled while ``op_ready`` is
low are ignored.

Banks and addresses
~~~~~~~~~~~~~~~~~~~

The 32 KB of a tile is 256 rows of 128 bytes, in eight buffers of 4 KB (32
rows). For a byte address ``a``: word ``w = a[6:3]``, row ``r = a[14:7]``,
buffer ``b = a[14:12]``. With 16 banks, word w of row r is held in bank
``(w + r + 2b) mod 16`` at SRAM row r. A 16-byte operand read covers words
2k and 2k+1 of one row, so it uses two neighbouring banks.

Example: read address 0x105 is byte 0x1050, so r = 0x20, w = 10 and 11,
b = 1, and the banks are (10 + 32 + 2) mod 16 = 12 and 13.

Two reads in one cycle meet in one of three ways:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same address on both ports
     - merged: one access, both ports get the data
   * - different addresses, no bank in common
     - both served
   * - different addresses, at least one bank in common (a bank conflict)
     - the port holding priority is served and the other gets retry; priority
       then passes to the port that lost. After reset port 0 holds priority.

Priority changes only on a conflict between two requests that were both
eligible.

A read is also answered with retry when one of its banks is withheld for
writing in that cycle. A bank is withheld only while fill words are waiting
for it. It is withheld while its write queue holds three or more words, and
for one cycle when its oldest waiting word has waited 16 cycles, a cycle in
which that word is written. A withheld read does not count as a
conflict. With no fill traffic for 24 cycles no bank is withheld, and the
retry outcome of every read follows from the table above alone.

Reading a word of a buffer whose fill is still in progress returns either the
old or the new data; the order is free. The semaphore protocol, not the
arbiter, keeps the MAC array off a buffer that is being filled: a buffer's
data is defined from the cycle its ``op_sem_full`` bit is seen high until it
is released.

Semaphores
~~~~~~~~~~

Each tile has eight semaphores, one per buffer by convention (a descriptor
names its semaphore and its buffer separately). A semaphore is EMPTY, FILLING
or FULL, and also holds a posted bit, a failed bit, the queue (unicast or
multicast) that set it FILLING, and a count of the 64-bit words still owed to
it.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - a descriptor reaches the head of its queue
     - it starts if its semaphore is EMPTY, or FILLING by an earlier
       descriptor of the same queue with the posted bit clear; otherwise it
       waits. On start the semaphore is FILLING, and a descriptor with the post
       flag sets the posted bit.
   * - a read is issued
     - the count rises by 8 (two beats of four words)
   * - a fill word is written to its bank
     - the count falls by 1
   * - a fill beat with an error (see Fill errors)
     - nothing is written, the failed bit is set, and the words that beat
       (and, with fill_last, the rest of its read) owed are taken off the count
   * - the posting descriptor has issued its last read and the count is zero
     - FULL if the failed bit is clear, else EMPTY with a failed record; the
       posted and failed bits clear
   * - ``op_sem_release_valid`` for a FULL semaphore
     - EMPTY
   * - ``op_sem_release_valid`` for a semaphore that is not FULL
     - ignored; the tile's release error record is set

A failed semaphore stays FILLING until its posting descriptor has issued
every read and the count is zero, so a buffer with a missing or bad beat never
becomes FULL, whatever order the descriptors and errors come in. A semaphore
filled only by descriptors without the post flag stays FILLING.

``op_sem_full[s]`` rises on the second edge after the last word of the buffer
is written, and falls on the second edge after a release is sampled. A release
and a post of the same semaphore cannot meet, because a semaphore that is
posting is FILLING and a release of it is ignored.

Descriptors
-----------

A descriptor moves a two-dimensional block from NoC memory into one buffer of
one tile (unicast) or of all eight tiles (multicast).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning and limits
   * - source
     - 48
     - byte address of the first block; bits 5:0 must be zero
   * - row length
     - 7
     - 64-byte blocks per row, 1 to 64
   * - row count
     - 7
     - rows, 1 to 64
   * - stride
     - 24
     - distance between row starts in 64-byte blocks, any value
   * - buffer
     - 3
     - destination buffer
   * - offset
     - 6
     - first destination block in the buffer
   * - semaphore
     - 3
     - semaphore to fill and post
   * - post
     - 1
     - this descriptor completes the buffer
   * - multicast
     - 1
     - deliver to all eight tiles
   * - tile
     - 3
     - target tile, unicast only

Row j, block k is read from ``source + 64 (j x stride + k)`` and lands at
block ``offset + j x row length + k`` of the buffer, so rows land contiguously.
A descriptor is invalid, and is refused at the push with no read, when the
source is not 64-byte aligned, the row length or row count is zero, or
``offset + row length x row count`` exceeds 64.

Software must push every descriptor of one buffer fill through one queue, in
order, with the post flag on the last, and must queue no descriptor of
another semaphore on that queue until the fill's posting descriptor is
queued. Otherwise the heads of the two queues can each wait for a semaphore
that the other queue holds FILLING, and neither fill completes.

Each tile has a unicast queue and a multicast queue of four descriptors each.
Descriptors of one queue start in order; the two queues are independent, so a
multicast descriptor never waits behind a unicast one. When the heads of both
queues of a tile could start on the same EMPTY semaphore in one cycle, the
unicast descriptor starts and the multicast one waits for EMPTY. A started descriptor
issues one 64-byte read per cycle at most, in row order, and each tile keeps at
most 32 reads outstanding over both queues.

Multicast
~~~~~~~~~

A multicast push is delivered to the multicast queue of all eight tiles in
the same cycle, so a fab reset drops it from all eight queues or from none. Each
tile starts it when its own semaphore allows, and then presents its reads to
the spine. The spine issues one AR when all eight tiles present a read, and
accepts all eight at once, so every tile issues the same sequence of reads in
step. The data returns to all eight tiles together.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - address handshake
   * - ``axi_araddr``
     - out
     - 48
     - 64-byte aligned
   * - ``axi_arid``
     - out
     - 9
     - {multicast, tile, tag}; multicast reads use ID 0x100
   * - ``axi_arlen``
     - out
     - 8
     - always 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - data handshake
   * - ``axi_rid``
     - in
     - 9
     - as ``axi_arid``
   * - ``axi_rdata``
     - in
     - 256
     - byte 0 of the beat in bits 7:0
   * - ``axi_rresp``
     - in
     - 2
     - OKAY (0) or an error (2, 3); EXOKAY is not used
   * - ``axi_rlast``
     - in
     - 1
     - second beat of a read

A unicast read from tile t with tag g has ID ``{1'b0, t, g}``. Reads with
different IDs may return in any order and their beats may interleave. Reads
with one ID, including every multicast read, return in order, as AXI4
requires. Bursts never cross a 4 KB boundary because they are aligned to 64
bytes. RREADY is high while the return FIFO has room for four beats. The
spine takes at most one read from a tile's port every six cycles and issues
at most one AR every two cycles.

After a NoC reset ARVALID and RREADY stay low until the core side has seen
the reset end, which takes at most 10 NoC cycles after the NoC reset
synchronizer releases (12 after ``rst_noc_n`` rises). RREADY is then high,
because the return FIFO is empty. No new AR is issued until the spine has
swept its 256 marks of open reads, one a cluster cycle, which ends at most 300
cluster cycles after the NoC reset ends (142 NoC cycles were measured with
nothing lost). A NoC reset during the sweep adds no lost read and the sweep
runs on, so the bound counts from the end of the last NoC reset. A core reset
ends the sweep.

While the core domain is in reset, every R beat is dropped, and RREADY is
high from the fourth NoC edge after ``rst_core_n`` falls at the latest.
ARVALID is then high only for the reads from before the reset that the core
row of the Resets table describes.

Fill errors
~~~~~~~~~~~

A beat with RRESP of 2 or 3 writes nothing and marks its semaphore failed. A
beat without error is written even when its fill fails, and the words it
wrote keep their data until they are written again.
After a NoC reset the spine sends each tile one error completion for every
read of that tile that had entered the AR FIFO and had not returned its last
beat; multicast reads get one completion to all eight tiles each. An error
completion retires the read and takes every word it still owed off the
semaphore's count. The descriptor that issued it goes on with its next read.
Every error completion is sent before the spine issues any new read, so a
reused tag never meets an older read's data. The NoC is reset with the
cluster's NoC domain, so the AXI slave returns no beat of a read it accepted
before the reset.

AHB-Lite register slave
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_irq``
     - out
     - 1

Every access is a whole 32-bit word; HSIZE is ignored. Accesses complete with
no wait state and an OKAY response, except pushes, which are described below.
An ERROR response takes the usual two cycles. Unmapped addresses read zero and
ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54534D31
     - block identifier
   * - 0x010
     - ``DESC_SRC_LO``
     - RW
     - 0
     - source[31:0]
   * - 0x014
     - ``DESC_SRC_HI``
     - RW
     - 0
     - [15:0] source[47:32]
   * - 0x018
     - ``DESC_SHAPE``
     - RW
     - 0
     - [6:0] row length, [22:16] row count
   * - 0x01C
     - ``DESC_STRIDE``
     - RW
     - 0
     - [23:0] stride
   * - 0x020
     - ``DESC_DEST``
     - RW
     - 0
     - [2:0] buffer, [13:8] offset, [18:16] semaphore, [20] post,
       [24] multicast, [30:28] tile
   * - 0x024
     - ``DESC_PUSH``
     - WO
     - 
     - any write pushes the staged descriptor
   * - 0x028
     - ``PUSH_STATUS``
     - RO
     - 0
     - [1:0] result of the last push, [15:8] accepted pushes (modulo 256)
   * - 0x030
     - ``STATUS``
     - see fields
     - 0
     - [0] invalid push (W1C), [1] refused push (W1C), [2] a semaphore
       failed in some tile (RO), [3] a release error in some tile (RO),
       [8] a semaphore became FULL (W1C)
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``STATUS`` bit, same positions
   * - 0x040 + 4t
     - ``TILE_STATUS[t]``
     - see fields
     - 0
     - [7:0] failed semaphores (W1C), [8] release error (W1C), [18:16]
       unicast queue level (RO), [22:20] multicast queue level (RO), [31:24]
       FULL count, modulo 256 (RO)
   * - 0x070
     - ``PLL_CTRL``
     - RW
     - 0x00000B01
     - [0] enable, [14:8] feedback divider
   * - 0x074
     - ``PLL_STATUS``
     - RO
     - 0
     - [0] lock

Bits outside the fields read zero and ignore writes. ``DESC_PUSH`` reads
zero, and a read of ``DESC_PUSH`` pushes nothing. ``ahb_irq`` is high while
any ``STATUS`` bit and its enable are both set.

Pushing a descriptor
~~~~~~~~~~~~~~~~~~~~

The five staging registers hold a descriptor; a write to ``DESC_PUSH`` pushes
it and leaves the staging registers as they are, so a second push sends the
same descriptor again. The result is given in the response and in
``PUSH_STATUS[1:0]``:

.. list-table::
   :header-rows: 1

   * - result
     - response
     - when
   * - 0 accepted
     - OKAY
     - a slot was reserved in the target queue (multicast: in all eight
       multicast queues) and the descriptor is on its way
   * - 1 invalid
     - ERROR
     - misaligned source, zero row length or count, or past the buffer's end;
       sets ``STATUS[0]``
   * - 2 queue full
     - ERROR
     - the target queue (one of the eight, for multicast) has four descriptors
       reserved; sets ``STATUS[1]``
   * - 3 not ready
     - ERROR
     - the core domain is in reset; sets ``STATUS[1]``

The checks are made in the order invalid, not ready, queue full: an invalid
descriptor is reported as invalid even when the core is in reset or its queue
is full. A push is also held in wait states while the four-entry descriptor
FIFO is full. A slot is reserved from the accepted push
until the descriptor starts in its tile, so an accepted descriptor can always
be delivered and the FIFO between the domains never waits on a queue. The
``TILE_STATUS`` queue levels count reserved slots. After a fab reset or a core
reset a push may be held in wait states until the descriptor crossing has
reopened, at most nine fabric cycles after ``rst_fab_n`` or ``rst_core_n``
rises.

A push meeting a core reset has a window in which either outcome is allowed.
A push whose data phase ends within three fabric cycles after ``rst_core_n``
falls may be answered OKAY and still be dropped by the reset, and a push
within six fabric cycles after ``rst_core_n`` rises may still get result 3.
The same holds for a loss of lock: a push whose data phase ends within one
reference cycle and three fabric cycles after lock falls may be answered OKAY
and still be dropped. A push whose data phase ``rst_fab_n`` cuts may still be
answered OKAY, since the AHB registers reset on the next edge, and like every
push not yet delivered it is dropped.

Status from the tiles
~~~~~~~~~~~~~~~~~~~~~

The failed, release error and FULL count fields are kept in the core domain
and seen through synchronizers, so they show an event two to four fabric
cycles after it. A semaphore that ends EMPTY because it failed sets its bit in
the failed field, and a release error sets bit 8.

Writing ``TILE_STATUS[t]`` clears each failed bit [7:0] and the release error
bit [8] that is written as 1, within 16 fabric cycles. An event on a bit
written as 1 that comes inside that window may be kept or cleared, and every
other bit is kept.

The queue levels read zero from the third fabric edge after ``rst_core_n``
falls (the fourth, if a synchronizer resolves late) until the crossing has
reopened, and so do the failed, release error and FULL count fields and
``STATUS[2]`` and ``STATUS[3]``. After a fab reset they read zero until the
crossing has reopened, at most nine fabric cycles after ``rst_fab_n`` rises.
A semaphore that becomes FULL while the fab domain is in reset, or before the
crossing has reopened after it, may leave ``STATUS[8]`` clear.

PLL control
~~~~~~~~~~~

``PLL_CTRL`` is copied into the reference domain within four reference cycles
of the write. Changing the enable or the divider drops lock, which resets the
core domain until the PLL locks again. The output frequency is
``clk_ref x divider``; only the reset value 11 (1.1 GHz) is supported.
``PLL_STATUS`` shows lock two fabric cycles after the reference domain sees
it.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - cluster clock from ``clk_ref``, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - bits 2i and 2i+1: the two chains of tile i; bit 16: spine core domain;
       17: noc; 18: fab; 19: ref

In functional mode ``scan_en`` and ``scan_mode`` are low. In shift mode all
four clocks run at 100 MHz.

Tile ports
----------

The tile ``smem_tile`` has the operand ports above under their ``op_`` names,
``clk_mac`` on its south edge, and on its north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - cluster clock and core reset (synchronized again inside)
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is delivered this cycle
   * - ``desc_mcast``
     - in
     - 1
     - to the multicast queue, else the unicast queue
   * - ``desc_src``
     - in
     - 42
     - source block address (byte address bits 47:6)
   * - ``desc_row_len``, ``desc_row_count``
     - in
     - 7
     - 1 to 64
   * - ``desc_stride``
     - in
     - 24
     - in blocks
   * - ``desc_buffer``, ``desc_sem``
     - in
     - 3
     -
   * - ``desc_offset``
     - in
     - 6
     -
   * - ``desc_post``
     - in
     - 1
     -
   * - ``desc_ready_uni``, ``desc_ready_mc``
     - out
     - 1
     - the queue has room
   * - ``desc_taken_uni``, ``desc_taken_mc``
     - out
     - 1
     - one-cycle pulse: a descriptor started and left that queue
   * - ``rdreq_valid``, ``rdreq_ready``
     - out, in
     - 1
     - unicast read request handshake
   * - ``rdreq_addr``
     - out
     - 42
     - block address
   * - ``rdreq_tag``
     - out
     - 5
     - tag
   * - ``mcreq_valid``, ``mcreq_ready``
     - out, in
     - 1
     - multicast read request handshake
   * - ``mcreq_addr``
     - out
     - 42
     - block address
   * - ``fill_valid``
     - in
     - 1
     - a beat for this tile
   * - ``fill_data``
     - in
     - 256
     - beat data
   * - ``fill_tag``
     - in
     - 5
     - tag of a unicast beat
   * - ``fill_mcast``
     - in
     - 1
     - a multicast beat: it belongs to the oldest multicast read
   * - ``fill_last``
     - in
     - 1
     - the read's last beat, or an error completion
   * - ``fill_err``
     - in
     - 1
     - error beat or error completion: nothing is written
   * - ``stat_post_valid``
     - out
     - 1
     - one-cycle pulse: a semaphore completed
   * - ``stat_post_sem``
     - out
     - 3
     - which semaphore
   * - ``stat_post_failed``
     - out
     - 1
     - it ended EMPTY because it failed
   * - ``stat_release_err``
     - out
     - 1
     - one-cycle pulse: a release of a semaphore that was not FULL
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the tile's two chains

A read request is held with its address and tag until it is accepted. A
request is taken on an edge where valid and ready are both high. The tile
registers ready, so it sees the transfer one cycle late: the spine must hold
ready low in the cycle after a transfer on that port, and a port moves at most
one read every two cycles. One read is two beats, so this matches the fill
rate of one beat a cycle. Every
port is registered inside the tile. A tile accepts at most one fill beat a
cycle, and takes a beat in every cycle that ``fill_valid`` is high; it has no
back-pressure on the fill port. A beat may come in the cycle after its read
request is taken.

At the tile, ``op_ready`` rises on the third rising edge of ``clk_core`` after
``rst_core_n`` rises.
