Counter cache models
====================

Two Murphi models check the counter cache protocol ahead of its RTL. The message model follows the fill, eviction, error and fence
messages between the counter cache, the write-out's outstanding-write tracking and memory. The pipeline model follows the counter
pipeline cycle by cycle with its tag, valid, dirty, LRU and counter tables, the open-writeback register and the replay buffer. Both
check that no counter is used twice under one key, that no increment is lost, that order is kept and that nothing deadlocks.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it with four threads and a limit of
300 s. It fails on any error, on a cover that is never reached and on a model that does not finish. It then takes out one rule at a time
(the constants at the top of each model) and fails unless the model then finds a counterexample, so you can see that each check is live.
Idle fields are undefined, and reading one is an error, so a stale SRAM read register or an empty queue entry cannot be used unnoticed.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``counter_messages``
     - 1 set, 1 way, 2 lines, 3 keys, 3 writebacks per key, 1 error, 1 fence
     - 3,643,171
     - 20 to 25 s
     - no error, every cover reached
   * - ``counter_pipeline``
     - 1 set, 2 ways, 3 lines of 2 counters, 2 keys, 4 requests, 1 error, 1 fence
     - 1,435,308
     - 105 to 125 s
     - no error, every cover reached
   * - each model without one of its rules
     - as above
     -
     - under 10 s each
     - a counterexample each, as listed below

Message model
-------------

Both counter lines map to the one cache slot, so every change of line is a miss with an eviction. Line 0 holds a metadata block and
line 1 a data block. Each rule is one step of one agent, and each message is taken by one rule that raises an error when its receiver
does not expect it, which is how the model checks that each line has one owner at a time. It also checks that no line stays valid
across a key change and that no dirty line is left after a drain. Memory completes writes in order and performs a read at any time relative to the writes still queued, as AXI
allows between its read and write channels. An error can strike any write or read.

The model settles these rules:

* The write-out holds ``fill_ready`` while a counter line write to the same line sits in its buffer or waits for its response.
* A merge read of a metadata line waits until every earlier write has its response.
* After an error response the write-out issues nothing new. It drops the counter lines and writebacks that it has not issued, reads
  no counter line for a fill (it holds ``fill_ready`` low or answers with four error beats, and the model takes the first), and
  still collects every response. ``halted`` follows a few cycles later.
* While ``halted`` is high the cache abandons a miss that waits for ``cwb_free`` or for ``fill_ready`` (``fill_valid`` falls without a
  transfer), and it still takes every fill beat of a fill already accepted.
* A fence during a halt writes no counter line, since every counter line is dropped.
* A commit waits for every response before the new key is loaded.
* Software zeroes the counter and metadata regions before it reuses a key ID with a new key, as the interface requires.

Pipeline model
--------------

One rule is one clock cycle, and its parameters are the inputs of that cycle: a data or metadata request, a resolved-queue pop, the
write-out's answer (``cwb_free``, ``fill_ready`` or a fill beat, whichever is awaited), a fill error and a fence or key commit. A
reference computes every result in acceptance order and compares it with ``res_*``. Every SRAM macro is checked for one access per cycle.

The model settles these details of the pipeline:

* Continuation is decided in stage 2 against the open-writeback register. A request is a new writeback when stage 3 holds a data hit,
  because that hit replaces the register at the same edge.
* The same-block wait applies to every request, continuing ones included.
* The bank wait applies only when stage 3 writes (a new writeback) and the request's ``c[0]`` matches.
* A new request is taken only while the requests in stages 2 and 3, in the replay buffer and on ``res_valid``, plus the new one, fit in
  ``rq_free``. A replayed request already holds its place.
* The replay buffer holds two requests. It is served before metadata, and metadata before data. Nothing new is taken while it holds a
  request.
* The victim is an invalid way if there is one, else the LRU way. It is invalidated before the fill overwrites its banks, so a failed
  fill leaves the way invalid.
* A flush starts when stages 2 and 3 and the replay buffer are empty, and no new request is taken while ``flush_req`` is high.
* Once ``halted`` is high and the pipeline is empty, the requests left in the replay buffer are passed to ``res_valid`` with counter 0.
  They reach the resolved queue, so the drop counts them in ``DROPPED``, and the halted dispatcher never uses them.
* A fill word whose key ID differs from ``key_id`` is stored as ``{key_id, 0}``, so a hit never compares key IDs.

Counter cache ports
-------------------

The RTL follows the pipeline model. At its ports it relies on the following behaviour, which the unit testbench checks.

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
* ``fill_valid`` falls without ``fill_ready`` only while ``halted`` is high. Once ``fill_ready`` has been seen, the cache takes all
  four beats and installs the line only if none of them carries an error.
* ``flush_req`` may fall before ``flush_done``, as control does on an error. The flush then stops after the line in progress. While
  ``halted`` is high the flush writes no line.
* ``wbq_ready`` and ``meta_ready`` stay low while ``rst_n`` is low. A request presented in the first cycle after the reset is taken at
  the next edge.

Inside, the RTL reads the tag macros and the candidate banks in every idle cycle in which a request waits, whether or not stage 2
takes it, and reads a line being pushed one row ahead while it waits for ``cwb_free``. Stage 3's write still takes its bank from such a
read, so each macro sees one access per cycle.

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

Counterexamples
---------------

Each case below is the counterexample that the model found with the named rule taken out. Blocks ``A`` and ``A'`` sit in line ``L0``
and block ``B`` in line ``L1`` of the same set. ``A`` and ``B`` share ``c[0]``, and ``A'`` has the other ``c[0]``. The top-level
testbench runs the eight cases other than ``HALT_KEEPS_FILL_BEATS`` in its ``model`` run. The counter cache unit testbench (``make unit-cc``) runs the first three in its
``waits`` test, ``OPEN_AHEAD_CHECK`` in ``continue``, ``FILL_HOLD`` in ``dirty_miss`` (its write-out model holds the fill), and
``HALT_ABANDONS_FILL`` and ``HALT_KEEPS_FILL_BEATS`` in ``fill_error``.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Rule taken out
     - Sequence
     - Expected outcome
   * - ``SAME_BLOCK_STALL``
     - ``A`` sector 0 misses a clean set and is filled with counter 0. When its replay is in stage 2, a second new writeback of ``A``
       sector 0 is presented.
     - The second request waits two cycles at the read. The results carry counters 1 and 2. Without the wait both carry 1.
   * - ``BANK_STALL``
     - ``A`` sector 0 misses and is filled into way 0. While its increment is in stage 3, ``B`` sector 0 is presented.
     - ``B`` waits one cycle. Without the wait the bank of way 0 is read and written in one cycle.
   * - ``CREDIT_CHECK``
     - ``rq_free`` is 2 and no entry leaves the resolved queue. ``A`` is replayed after a fill, and ``B`` and ``A'`` (another block of
       line ``L0``) follow back to back.
     - The third request waits until an entry leaves. Without the check three results meet two free entries.
   * - ``OPEN_AHEAD_CHECK``
     - ``A`` sector 0, then ``A'`` sector 0, then ``A`` sector 1, each presented in the cycle after the previous one is taken.
     - ``A`` sector 1 starts a new writeback with counter 2. Without the check it continues with ``A'``'s counter.
   * - ``FILL_HOLD``
     - ``L0`` is used (counter 1, dirty). ``L1`` misses and evicts ``L0``, whose counter line write is still unanswered. ``L1`` is
       filled and used. ``L0`` misses again and asks for its fill.
     - ``fill_ready`` stays low until the response of ``L0``'s write, and the fill reads counter 1, so the next counter is 2. Without
       the hold the fill reads 0 and counter 1 is used twice.
   * - ``MERGE_WAIT``
     - Metadata line ``M`` is written with counter 1, and its write response is delayed. A partial rewrite of ``M`` takes counter 2
       and needs a merge.
     - The merge read is issued after the delayed response and returns the copy written with counter 1. Without the wait it returns
       the older copy.
   * - ``HALT_ABANDONS_FILL``
     - A fill returns an error. Before ``halted`` rises, another request misses and raises ``fill_valid``. The write-out gives no
       ``fill_ready`` after the error. ``halted`` rises, and a fence is requested.
     - ``fill_valid`` falls, ``cc_idle`` rises and the fence completes. Without the rule the cache waits for ``fill_ready`` forever.
   * - ``HALT_KEEPS_FILL_BEATS``
     - A fill is accepted and returns with an error. ``halted`` rises before the beats have all arrived.
     - The cache takes every beat and then goes idle. Without the rule it goes idle at the halt and a later beat finds no one
       expecting it.
   * - ``ZERO_ON_ID_REUSE``
     - Under key ID 1, metadata line ``M`` is written with counter 1 and its counter line reaches memory. A commit to ID 2 follows,
       then a commit of a new key under ID 1 again, and a partial rewrite of ``M``.
     - With the regions zeroed before the second commit under ID 1, the rewrite takes counter 1 and needs no merge. Without zeroing it
       takes counter 2 and merges the copy written under the old key.
