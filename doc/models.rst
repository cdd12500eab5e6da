Protocol models
===============

The tile's fill protocol has more ways to go wrong than a testbench can reach
by chance. Semaphores are shared by two descriptor queues, multicast reads
join across tiles, AXI returns unicast reads out of order, and a NoC reset
turns reads in flight into error completions while their descriptors go on.
We check this protocol exhaustively in two small Murphi models, at the
smallest size at which requests collide. The first model follows the messages
between the descriptor queues, the semaphores, the spine and AXI. The second
follows the tile's fill pipeline cycle by cycle, from the fill port through the
tag table and the bank write queues to the semaphore count.

Both models are in ``model/murphi``. ``make model`` installs the Debian
package rumur if it is missing, generates and compiles each verifier, and
runs it with four threads and a limit of five minutes. Compiling the
generated C takes up to three minutes per verifier, and the whole target takes
about 13 minutes. It then runs each
model again with each of its known faults switched on (the ``FAULT``
constant) and passes only if every fault is reported by the check named for
it. The target is not part of CI. Its results are written under
``build/model``.

Message model
-------------

``messages.m`` has two tiles. Tile 0 has a unicast and a multicast queue,
tile 1 has only the multicast queue, and multicast descriptors are pushed to
both at once. Each tile has two semaphores and two tags. A queue holds one
waiting descriptor, and its engine holds the started one, so two descriptors
of each queue are alive at once. Every descriptor issues two reads of two
beats each. A beat is written at once, so the count is kept in beats here and
in words in the pipeline model.

The rules are those of the interface specification (sections Semaphores,
Descriptors, Multicast, Fill errors and Resets):

* a descriptor starts when its semaphore is EMPTY, or FILLING by its own
  queue with the posted bit clear
* the count rises by one read at the read handshake and falls by one beat per
  beat, error or not
* a posting descriptor sets a closing bit when it issues its last read, and
  the semaphore completes when that bit is set and the count is zero (FULL,
  or EMPTY if it failed)
* unicast reads return in any order, multicast reads in order, and any beat
  can carry an AXI error
* a NoC reset loses every read that had entered the AR FIFO, including reads
  that enter it before the spine has seen the reset, and the spine then sends
  one error completion for each of them
* the MAC sequencer releases FULL semaphores

A message that the receiving state does not expect stops the run: a beat for
a free tag, a multicast beat with no multicast read outstanding, a beat after
the last beat of its read, and a beat or a read for a semaphore that is not
FILLING.

.. list-table::
   :header-rows: 1

   * - check
     - how it is stated
   * - ownership
     - a descriptor never starts while a descriptor of the other queue is
       still active on its buffer, nor after a posting descriptor of the
       buffer has started
   * - FULL only when complete
     - when a semaphore completes, no read of its buffer is owed and (for
       FULL) no beat since its last EMPTY was lost or had an error
   * - data
     - a multicast beat always belongs to the oldest multicast read of every
       tile, and no unicast beat arrives for a free tag
   * - order
     - the tiles join only reads of the same descriptor at the same point
   * - deadlock
     - from every reachable state, a state with every queue empty, no
       semaphore FILLING and no read outstanding can be reached (a liveness
       property)

The software can push any descriptor at any time, within the rule on open
fills given under Findings. The model leaves out the core and fab resets, the
descriptor FIFO and its push results, the operand reads, releases of
semaphores that are not FULL (they change nothing), and every descriptor field
but the semaphore and the post flag, so each semaphore stands for its own
buffer. With two symmetric tiles the state space grew past 30 million states
in five minutes, which is why tile 1 has no unicast queue. Unicast traffic
collides with multicast traffic in tile 0, and tile 1 still makes every join
wait for its own semaphore.

Pipeline model
--------------

``pipeline.m`` has one rule per clock cycle. The rule's parameters are that
cycle's inputs: a fill beat, an error beat or an error completion, the banks
that the operand reads ask for, ``rdreq_ready``, a MAC release and a descriptor
push. It holds these tables and registers:

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - fill port register
     - tag, error, error completion
   * - tag table
     - per tag: valid, semaphore, beats seen; read and updated in the same
       cycle
   * - lookup register
     - semaphore, error, words owed
   * - bank write queues
     - per bank: words with their semaphore and age
   * - grant register
     - banks given to operand reads in the next cycle
   * - written register
     - words written per semaphore in the last cycle
   * - semaphore table
     - phase, posted, closing, failed, count in words
   * - descriptor head and engine
     - one queue, two reads per descriptor, one tag reserved while a read is
       presented

A word is written in any cycle in which its bank is not granted to a read.
The arbiter decides the grants one cycle ahead, and withholds a bank when its
queue holds three or more words or its oldest word has waited the age limit.
The design's limit is 16 cycles. The model uses 2, which shows the same
behaviour with far fewer ages to track. The count rises by the words of one read
(eight in the design, four in the model) at the read handshake, on the
same edge as the closing bit. It falls by the words of an error beat or
completion at the lookup register, and by the written words one cycle after
they are written. The post check reads the registered
count, so FULL is set on the second edge after the last word is written, as
the interface specification states.

The model runs at two banks and two words per beat, where the design has
sixteen banks and four words per beat. Each beat puts one word into every
bank, which is the worst case for a bank queue in the design. It has one
semaphore, two tags and a bank queue of four words. With two semaphores the
run did not finish in five minutes. The interplay of two semaphores is
covered by the message model.

.. list-table::
   :header-rows: 1

   * - check
     - how it is stated
   * - FULL never early
     - no word of the semaphore is queued, in the lookup or written registers,
       or owed by a tag when it goes FULL
   * - count
     - the count always equals the words owed, summed over the tag table, the
       registers and the bank queues
   * - no overflow
     - a word is never pushed into a full bank queue
   * - last word written
     - no word waits more than the age limit plus two cycles, so every queued
       word is written on every path, whatever the reads do

The pipeline model leaves out the multicast order queue, the second
descriptor queue and its start in the same cycle, the operand read data,
merging and priority, and the status outputs. Error completions may arrive at
any time for a read that is still outstanding, which covers more than a NoC
reset can produce.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (4 threads)
     - result
   * - messages
     - 1,208,936
     - 69 s
     - no error
   * - pipeline
     - 971,642
     - 78 s
     - no error

Each known fault is found by its own run:

.. list-table::
   :header-rows: 1

   * - model and fault
     - check that reports it
   * - messages 1: semaphore keeps no owner queue
     - two queues fill one buffer at once
   * - messages 2: AR FIFO reopens before every error completion is sent
     - multicast beat taken by an older lost read
   * - messages 3: software leaves a fill open while it queues another
       semaphore
     - the liveness property
   * - pipeline 1: bank write queue of three words
     - bank write queue overflows
   * - pipeline 2: count falls when a word is queued instead of written
     - FULL set while a word is still queued
   * - pipeline 3: no age rule
     - fill word waits past its bound

Findings
--------

Each finding below was a counterexample or a choice that the models forced.
Each gives the sequence that a testbench run replays.

**Semaphore owner.** The start rule needs to know which queue is filling a
semaphore, but the semaphore holds only its phase, posted bit, failed bit and
count. Without the owner, a multicast descriptor with the post flag starts on
a semaphore that a unicast descriptor without it is filling, and the
multicast post sets FULL while the unicast descriptor still has reads to
issue. We decided that each semaphore records the queue that set it FILLING.
Replay: push to tile 0 a unicast descriptor on semaphore 1 without post, then
a multicast descriptor on semaphore 1 with post, then a unicast descriptor on
semaphore 1 with post. In tile 0 the multicast descriptor must not start until
the MAC array has released semaphore 1, and ``op_sem_full[1]`` must first rise
after both unicast descriptors' data is written.

**Error completions before new reads.** After a NoC reset, a multicast beat
belongs to the oldest multicast read of each tile. If the spine issued a new
multicast read before it had sent the error completion of a lost one, the new
read's data would be written at the lost read's destination. We decided that
the spine keeps the AR FIFO closed after a NoC reset until it has sent every
error completion. Replay: push a multicast descriptor of two blocks with post,
assert ``rst_noc_n`` after the first AR is accepted and before its data, and
let the AXI slave answer the second AR at once. Every tile must see the error
completion for block 0 before any beat of block 1, block 1 must land at its
own place, and the semaphore must end EMPTY with a failed record.

**Open fills.** Software must push every descriptor of one buffer fill through
one queue, in order, with the post flag on the last, and must queue no
descriptor of another semaphore on that queue until the fill's posting
descriptor is queued. Otherwise two queues can each hold a buffer that the
other waits for. In the failing case a unicast descriptor on semaphore 0 and a
multicast descriptor on semaphore 1, both without post, start. The next
unicast descriptor (semaphore 1, post) waits for semaphore 1, the next
multicast descriptor (semaphore 0, post) waits for semaphore 0, and the
closing descriptors are queued behind them. This is a rule for software and
for the testbench's descriptor generator, and the hardware does not detect it.

**Lost reads stay lost.** The spine reuses a tag once its error completion is
sent, so after a NoC reset the AXI slave must return no beat of a read
accepted before the reset. The models assume this, and nothing in the design
could drop such a beat.

**Count width.** Words wait in the bank queues after their read's tag has been
retired and reused, so the count can exceed 32 reads of eight words. The first
pipeline run overflowed a count sized that way. The bound is 256 words for the
tags, 64 in the bank queues, 8 in the lookup register and 16 in the written
register, 344 in all, so the count has 9 bits.

**Bank queue depth.** The grant is registered a cycle before the bank access,
so a queue of two words that is not withheld can take two more words before
the withhold acts. A queue of three words overflows when beats for one bank
arrive in consecutive cycles while both reads hold it. Each bank queue holds
four words.

**Multicast delivery.** The models assume that a multicast descriptor enters
all eight multicast queues in the same cycle and that a fab reset drops it
from all of them or none, so the tiles' multicast queues always hold the same
sequence and every join is in step.
