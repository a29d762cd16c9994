Counter cache models
====================

Two Murphi models check the counter cache protocol ahead of its RTL. The message model follows requests, fill registers, fills,
victims and fences between the counter cache, the write-out's outstanding-write tracking, the interconnect and memory. The pipeline
model follows the counter pipeline cycle by cycle with its tag, valid, dirty, LRU and counter tables, the bank write registers, the
open-writeback register, the replay buffer, the prefetcher and the fill registers. Both check the property that matters, that no
counter is used twice for a block under one key. Memory and the cache never hold a counter below one already used, no line is valid
in both ways, no increment is lost, order is kept and nothing deadlocks.

Both models follow the two-engine build, with two fill registers and a prefetcher that walks only the writeback queue. At three and
four engines the counter cache has four fill registers and also fetches the counter line of each new metadata line ahead, which the
models leave out. Those builds are checked by the bench at three and four engines only.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it with three threads
(``MODEL_THREADS``), a limit of 600 s (``MODEL_TIMEOUT``) and 6000 MB of address space (``MODEL_MEMORY``). Its files go to
``$(BUILD)/model``, so you can keep them in a folder of your own with ``make model BUILD=folder``. It fails on any error, on a cover
that is never reached, on a model that does not finish and on a verifier that runs out of memory. States are stored unpacked, which
is about a fifth faster and fits the memory limit easily.

The pipeline model runs twice. The first run checks every assertion and invariant with the progress check switched off. Rumur proves
progress in one thread after the search, and at this size that would take an hour or more. The second run (``PROGRESS_CHECK=1``)
checks progress with three requests, and with data requests limited to sector 0 of one block in each data line. The sector and index
of a request only cause waits of a cycle or two, so they cannot keep the pipeline from emptying.

``make model`` then takes out one rule at a time (the constants at the top of each model) and fails unless the model then finds a
counterexample, so you can see that each check is live. ``PREFETCH_REREAD`` and ``KEEP_MATCHING`` are taken out together, because
each of them alone keeps the prefetcher from fetching a line that is being installed. Idle fields are undefined, and reading one is
an error, so a stale SRAM read register or an empty queue entry cannot be used unnoticed.

.. list-table:: Results of ``make model`` with three threads
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``counter_messages``
     - 1 set, 1 way, 3 lines, a queue of 2 requests, 2 fill registers, 3 keys (3 writebacks under the first, 2 under each
       later one), 1 error, 1 fence
     - 8,041,207
     - 78 s
     - no error, every cover reached
   * - ``counter_pipeline``
     - 1 set, 2 ways, 3 lines of 2 counters, a writeback queue of 2, 2 fill registers, 4 requests, 2 keys, 1 error, 1 fence
     - 13,894,161
     - 322 s
     - no error, every cover reached
   * - ``counter_pipeline`` with ``PROGRESS_CHECK=1``
     - as above, with 3 requests and data requests at sector 0 of ``A`` and ``B`` only
     - 135,258
     - 18 s
     - no error, progress proved
   * - each model without one of its rules
     - as above
     -
     - 3 to 19 s each with its compile
     - a counterexample each, as listed below

The whole of ``make model`` takes about 560 s, and no verifier uses more than 1.6 GB.

Message model
-------------

The three counter lines map to the one cache slot, so every change of line is a miss with an eviction. Line ``M`` holds a metadata
block and lines ``L1`` and ``L2`` hold data blocks. Requests wait in a queue of two in the order in which the pipeline takes them,
metadata included. The prefetcher may start a fill for any queued data line that is neither in the slot nor held by a fill register,
whenever a register is free. That covers the design's walk through the queue, wherever it has got to and whichever entries it passes.

The cache installs a line only when it takes the line's request. It starts the fill itself when no register holds the line and waits
until the register is full. The install then sends a dirty victim to the counter-line buffer, writes the register's buffer into the
slot and uses the counter, all in one step. A cancelled register is free at once, and the write-out marks its read, if one is on the
bus, and discards the beats. The write-out keeps up to three reads in order and has one counter-line buffer, which is free again once the interconnect has
taken its W beats. The interconnect takes AW and W in separate steps, W in AW order, and can hold either off for as long as it likes.
Memory completes writes in order and returns fill reads in the order in which they were issued, at any time relative to the writes
still queued, as AXI allows between its read and write channels. An error can strike any write or read.

Each rule is one step of one agent, and each message is taken by one rule that raises an error when its receiver does not expect it,
which is how the model checks that each line has one owner at a time. Two invariants check that the newest copy of every counter line
(the slot, then the newest entry of the outstanding counter-writeback table, then memory) and every full fill buffer are never below
the last counter used. They are not checked after an error, because the drop then loses dirty counters on purpose and the key ID is
never used again. The model also checks that no line stays valid across a key change and that no dirty line is left after a drain.

The model settles these rules:

* No fill read is issued while its line is in the outstanding counter-writeback table (``FILL_HOLD``).
* A victim's line enters that table when it leaves the slot, before its AW is taken (``TRACK_FROM_BANKS``).
* An install waits until a dirty victim has gone to the counter-line buffer, which can still hold the previous victim while W is
  held off (``VICTIM_BEFORE_INSTALL``).
* A merge read of a metadata line waits until every earlier write has its response (``MERGE_WAIT``).
* After an error response the write-out issues nothing new. It drops the counter lines and writebacks that it has not issued, issues
  no fill read, and still collects every response. ``halted`` follows a few steps later and drops the queue.
* The halt cancels every fill register, and the cache stops waiting for a fill (``HALT_ABANDONS_FILL``).
* The write-out collects the beats of a cancelled register's read and discards them (``HALT_KEEPS_FILL_BEATS``).
* A fill that returns an error is never installed.
* Once the queue is empty and the cache idle, a fence or a commit cancels every fill register that is left and then starts its
  counter sweep.
* A fence during a halt writes no counter line, since every counter line is dropped.
* A commit waits for every response before the new key is loaded.
* Software zeroes the counter and metadata regions before it reuses a key ID with a new key, as the interface requires
  (``ZERO_ON_ID_REUSE``).

Pipeline model
--------------

One rule is one clock cycle, and its parameters are the inputs of that cycle: a data or metadata request, a resolved-queue pop,
``cwb_free``, a fill beat for the oldest read, a fill error and a fence or key commit. The write-out takes a fill read in the first
cycle in which it is asked, unless the line's counter writeback is still on its way or an error has been seen, and the beats then
come whenever the model chooses. A reference computes every result in acceptance order and compares it with ``res_*``. Every SRAM
macro is checked for one access per cycle, and a bank write register counts in the cycle in which it writes.

Three invariants check that no line is valid in both ways, that the newest copy of every counter (the way holding the line with its
write register, the counter-line buffer, a full fill register, then memory) is never below the highest counter used, and that no
full fill register is either. The last two are not checked after an error.

The model settles these details of the pipeline:

* Stage 3 loads the new counter into the write register of its bank, which writes it at edge 4. Continuing requests write nothing.
* Continuation is decided in stage 2 against the open-writeback register. A request is a new writeback when stage 3 holds a data hit,
  because that hit replaces the register at the same edge.
* A request waits at the read while its block is at edge 2, 3 or 4, continuing ones included.
* A request waits one cycle while the write register of a bank with its ``c[0]`` is full.
* A new request is taken only while the requests in stages 2 and 3, in the replay buffer and on ``res_valid``, plus the new one, fit in
  ``rq_free``. A replayed request already holds its place.
* The replay buffer holds two requests. It is served before metadata, and metadata before data. Nothing new is taken while it holds a
  request.
* The prefetcher walks the writeback queue as the specification describes. It reads the tags in a cycle in which nothing else uses
  them, compares them in the next cycle and decides in the cycle after. An install in either of those cycles makes it read again.
* A fill beat is registered as it arrives and lands in its register's buffer a cycle later, when the register becomes full.
* A request that misses in stage 3 is matched against the fill registers. A full register installs, one that is waiting or reading
  makes the pipeline wait, and with no match the pipeline starts the fill in a free register, or takes back the newest one when
  none is free. The missing request and the one behind it go to the replay buffer and replay from edge 1 after the install.
* The victim is an invalid way if there is one, else the LRU way, chosen only once the fill is full and every write register is
  empty. A dirty victim is read out once its way's write registers are empty. The install reads the buffer into the row register for
  a cycle, then loads the way's write registers and invalidates the way, and the tag and valid bit follow at the edge where the rows
  land, so a halt before that leaves the way invalid.
* An installed register keeps matching its line for one cycle, the cycle in which the prefetcher can still hold a decision taken on
  the old tags. No request that read the tags before the install is left by then, because of the replay.
* A drain cancels every fill register once the queue and the pipeline are idle, and then raises ``flush_req``. A flush starts when
  stages 2 and 3 and the replay buffer are empty, and no new request is taken while ``flush_req`` is high.
* A halt cancels every fill register. A cancelled register is free at once, and the write-out discards the beats of its read. Up to
  three reads can be on the bus.
* Once ``halted`` is high and the pipeline is empty, the requests left in the replay buffer are passed to ``res_valid`` with counter 0.
  They reach the resolved queue, so the drop counts them in ``DROPPED``, and the halted dispatcher never uses them.
* The open-writeback register stays closed while ``halted`` is high, even for a continuing request still in stage 3 when a fill error
  halts the engine.
* A fill word whose key ID differs from ``key_id`` is stored as ``{key_id, 0}``, so a hit never compares key IDs.

Counter cache ports
-------------------

The RTL follows the pipeline model. At its ports it relies on the following behaviour.

* ``rq_free`` counts the free resolved-queue entries at the start of a cycle, so a result on ``res_valid`` in that cycle is not yet
  counted. The cache adds the result on ``res_valid`` to its own count.
* ``wbq_ready`` comes from a register, so it never waits for the block compare. The port takes a data request whenever the holding
  register behind it will be empty, a resolved-queue place is sure for it, and neither ``halted`` nor ``flush_req`` was high in the
  cycle before. A request that stage 2 cannot take at once waits in the holding register. The pipeline picks it as the model picks a
  request waiting at the data port, behind replayed requests and metadata, so the RTL takes only requests that the model would take
  if the request had arrived later.
* A data request holds its resolved-queue place from the edge the port takes it. The port opens for the next cycle only if the
  requests that hold a place, those entering at this edge and one more fit in this cycle's ``rq_free``, which can only grow by the
  next cycle once this cycle's result is counted. A metadata request is taken only if it fits together with a data request the port
  takes at the same edge. Every take therefore also passes the model's check.
* Once ``halted`` is high and the pipeline is empty, a held request follows the replayed ones to ``res_valid`` with counter 0.
* ``cwb_free`` means that a whole counter line fits. The cache samples it two cycles before its first beat and then sends four beats
  in consecutive cycles. It samples it again at the earliest two cycles after the cycle of a line's last beat.
* A fill register asks for its read with ``fill_valid``. ``fill_valid`` falls without ``fill_ready`` only when a halt, a drain or
  the pipeline cancels the register that asks. A read that the write-out has taken returns its four beats in order, the beats of a
  cancelled register's read are discarded by the write-out, and a register installs its line only if none of them carries an
  error.
* ``flush_req`` may fall before ``flush_done``, as control does on an error. The flush then stops after the line in progress. While
  ``halted`` is high the flush writes no line.
* ``wbq_ready`` and ``meta_ready`` stay low while ``rst_n`` is low. A request presented in the first cycle after the reset is taken at
  the next edge.

Inside, the RTL reads the tag macros and the candidate banks in every idle cycle in which a request waits, whether or not stage 2
takes it, and reads a line being pushed one row ahead while it waits for ``cwb_free``. A bank write register still takes its bank from
such a read, which the bank wait has held back, and the prefetcher reads the tags only in a cycle that nothing else uses, so each
macro sees one access per cycle.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - Left out
     - Where it is covered
   * - Four beats per line (one beat carries the line), gaps between fill beats, a depth of eight counter line writes and 32
       outstanding writes
     - unit testbench
   * - Sets other than the one that collides, and counter indices 2 to 7
     - unit testbench
   * - The engines, the metadata decryption and the sector data
     - top-level testbench
   * - Resets (the models start from reset and never reset again)
     - top-level testbench
   * - The holding register behind ``wbq_ready``, its resolved-queue place and its passing on after a halt
     - unit testbench, ``held`` test
   * - Message model: the pipeline; pipeline model: the order of memory operations, which it takes as atomic
     - the other model
   * - Pipeline model: a fill read held by its line's counter writeback, since the write-out passes a victim to memory in the cycle
       after it leaves the banks
     - message model
   * - A writeback queue of 64 entries and the latency of the ingress's look-ahead port (the prefetcher sees the two entries at once)
     - not covered by a model
   * - The pipeline taking back a fill register when both hold lines further down the queue, which needs five requests here (two
       results that fill the resolved queue so that two data requests wait, then a metadata request that misses)
     - not covered by a model
   * - A fill read waiting for the read channel (the pipeline model's write-out takes a read at once)
     - message model
   * - The waits of a victim read-out, a victim choice and an install for a full write register. The sequencer reaches them two
       cycles after the last write register was loaded, so they never hold anything up. The model keeps them, and its port check
       would show a collision if that timing changed.
     - not needed at this timing
   * - A request that makes no lookup, such as a continuing writeback in the design, which can leave a full register for the drain
       to cancel. Every request looks up in the pipeline model, so the drain never finds such a register.
     - not covered by a model
   * - Progress with four requests and with every sector and index choice (the progress run has three requests and one block per
       data line)
     - safety run, without the progress check

Counterexamples
---------------

Each case below is the shortest counterexample that the model found with the named rule taken out, run on one thread. In the pipeline
model blocks ``A`` and ``A'`` sit in data line ``L0`` and block ``B`` in data line ``L1`` of the same set, and ``M`` is the metadata
block. ``A`` and ``B`` share ``c[0]``, and ``A'`` has the other ``c[0]``. In the message model ``M`` is the metadata line and ``L1`` and
``L2`` are data lines.

The top-level testbench runs the cases of ``SAME_BLOCK_STALL``, ``BANK_STALL``, ``CREDIT_CHECK``, ``OPEN_AHEAD_CHECK``,
``FILL_HOLD``, ``MERGE_WAIT``, ``HALT_ABANDONS_FILL`` and ``ZERO_ON_ID_REUSE`` in its ``model`` run. The counter cache unit testbench (``make unit-cc``) runs the first three in its ``waits`` test, ``OPEN_AHEAD_CHECK`` in
``continue``, ``FILL_HOLD`` in ``dirty_miss`` (its write-out model holds the fill), and ``HALT_ABANDONS_FILL`` and
``HALT_KEEPS_FILL_BEATS`` in ``fill_error``. The first form of the prefetch had four faults, and ``FILL_IN_BUFFER``,
``REPLAY_AFTER_INSTALL`` (with ``PREFETCH_REREAD`` and ``KEEP_MATCHING`` for the prefetcher's own tag read),
``VICTIM_BEFORE_INSTALL`` and ``TRACK_FROM_BANKS`` re-create them in turn. Their cases are not yet run by a testbench.

.. list-table:: Pipeline model
   :header-rows: 1
   :widths: 16 52 32

   * - Rule taken out
     - Sequence
     - Expected outcome
   * - ``SAME_BLOCK_STALL``
     - ``A`` sector 0 misses a clean set and is filled with counter 0. When its replay is in stage 2, a second new writeback of ``A``
       sector 0 is presented.
     - The second request waits three cycles at the read, while the first is at edges 2, 3 and 4. The results carry counters 1
       and 2. Without the wait both carry 1.
   * - ``BANK_STALL``
     - ``A`` sector 0 misses and is filled into way 0. ``B`` sector 0 is presented so that it could be read in the cycle in which
       ``A``'s new counter is in the bank write register.
     - ``B`` waits one cycle. Without the wait its read and the register's write meet in one bank in one cycle.
   * - ``CREDIT_CHECK``
     - ``rq_free`` is 2 and no entry leaves the resolved queue. ``A`` is replayed after a fill, and ``A'`` and ``B`` follow back to
       back.
     - The third request waits until an entry leaves. Without the check three results meet two free entries.
   * - ``OPEN_AHEAD_CHECK``
     - ``A`` sector 0, then ``A'`` sector 0, then ``A`` sector 1, each presented in the cycle after the previous one is taken.
     - ``A`` sector 1 starts a new writeback with counter 2. Without the check it continues with ``A``'s counter.
   * - ``FILL_IN_BUFFER`` (reserved victim hit)
     - ``M`` misses a clean set, and its fill reserves way 0. ``A`` and ``B`` are queued, and the prefetcher starts ``A``'s fill,
       which reserves way 1. ``M``'s beat lands in way 0, and the prefetcher starts ``B``'s fill, which reserves way 0 since way 1 is
       taken. ``M``'s replay hits way 0 and takes counter 1, and ``B``'s beat lands in way 0 while that counter is in the write
       register.
     - Fills land in their registers and reserve nothing. The victim for ``L1`` is chosen only when ``B``'s request misses, and a
       dirty victim is written back with its last counter. Without the rule ``M``'s counter 1 is lost and memory holds 0 for ``M``.
   * - ``REPLAY_AFTER_INSTALL`` (tag read taken before an install)
     - ``A`` sector 0 and ``A'`` sector 0 are taken back to back into a clean set. ``A`` misses, its fill returns, and ``L0`` is
       installed in way 0.
     - ``A`` and ``A'`` replay from edge 1 and both hit way 0. Without the replay ``A`` waits in stage 3 and takes its counter from
       the install, while ``A'``, which read the tags before the install, misses, finds no fill register and fetches ``L0`` again,
       with counter 0, below the 1 just used.
   * - ``PREFETCH_REREAD`` and ``KEEP_MATCHING`` (the prefetcher's tag read before an install)
     - ``A`` sector 0 misses a clean set and its fill returns. While ``L0`` is being installed, a second new writeback of ``A``
       sector 0 is queued, and the prefetcher reads the tags in the cycle before the install writes them.
     - The prefetcher reads again, or finds the installed register still matching, and starts no fill. Without both it decides on
       the old tags after the register is free and fetches ``L0`` a second time, with counter 0, while ``A``'s replay uses 1.

.. list-table:: Message model
   :header-rows: 1
   :widths: 16 52 32

   * - Rule taken out
     - Sequence
     - Expected outcome
   * - ``FILL_HOLD``
     - As for ``TRACK_FROM_BANKS``.
     - The read waits for ``L1``'s write response. The rule also holds a read from the AW to the response, which
       ``TRACK_FROM_BANKS`` alone does not take out.
   * - ``TRACK_FROM_BANKS`` (victim not tracked before its AW)
     - ``L1`` is used (counter 1, dirty). ``M``'s install evicts ``L1`` to the counter-line buffer, where it waits because AW is held
       off. A second request for ``L1`` is queued, and the prefetcher starts its fill.
     - The read waits until ``L1``'s write has its response and returns counter 1. Without the rule the table knows ``L1`` only from
       its AW, and the read returns 0, below the 1 already used.
   * - ``VICTIM_BEFORE_INSTALL`` (install before the victim has left)
     - ``M`` is used (counter 1). ``L1``'s install evicts ``M`` to the counter-line buffer, whose W is held off. ``L1`` is used
       (counter 1). A request for ``L2`` misses and its fill returns.
     - ``L2`` is installed only after W has taken ``M``'s line and ``L1`` has gone to the buffer. Without the rule ``L2`` overwrites
       the slot, ``L1``'s counter 1 is lost and memory holds 0.
   * - ``MERGE_WAIT``
     - ``M`` is written with counter 1, and its write response is delayed. A second writeback of ``M`` takes counter 2 and needs a
       merge.
     - The merge read is issued after the delayed response and returns the copy written with counter 1. Without the wait it returns
       the older copy.
   * - ``HALT_ABANDONS_FILL``
     - ``M``'s request misses, and its fill read returns an error. ``halted`` rises and cancels the register, and a fence is
       requested.
     - The cache stops waiting for the fill, and the fence completes. Without the rule the cache waits for a register that will
       never be full, and the fence never completes.
   * - ``HALT_KEEPS_FILL_BEATS``
     - Reads for ``L1`` and ``M`` are on the bus. ``L1``'s returns an error, and ``halted`` rises and cancels both registers before
       ``M``'s beats arrive.
     - The write-out has marked ``M``'s read and discards its beats. Without the rule they reach a register that is free.
   * - ``ZERO_ON_ID_REUSE``
     - Under key ID 1, ``M`` is written with counter 1 and its counter line reaches memory. A commit to ID 2 follows, then a commit of
       a new key under ID 1 again, and a writeback of ``M``.
     - With the regions zeroed before the second commit under ID 1, the writeback takes counter 1 and needs no merge. Without zeroing
       it takes counter 2 and merges the copy written under the old key.
