Verification
============

The top-level testbench ``pwe_tb`` drives the protected writeback engine at its ports only and checks every write that reaches memory
against a transaction-level reference model. It was written from the interface document and the design plan, without reading the
RTL. The design stands once as ``dut``, with its parameters as they are in ``pwe_pkg``. Every run prints its progress, and its last line
is ``BENCH PASS`` or ``BENCH FAIL``. The first mismatch stops a run with ``BENCH FAIL``.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/pwe_tb.sv``
     - Top level: clocks, ``dut``, the models below, the port monitor and the verdict
   * - ``tb/pwe_tb_if.sv``
     - Interface through which the runs drive the resets and ``fence_req`` and watch a few outputs
   * - ``tb/pwe_test_pkg.sv``
     - The runs, as tasks of one class
   * - ``tb/pwe_scoreboard_pkg.sv``
     - Scoreboard, memory store and the queues shared between the runs and the models
   * - ``tb/pwe_ref_pkg.sv``
     - Reference model: AES-128, writeback and counter rules, key-ID rule, metadata merge and commit rules
   * - ``tb/pwe_axi_memory.sv``
     - AXI memory with latency, random stalls, error injection, late responses and held read data
   * - ``tb/pwe_stream_source.sv``
     - Valid/ready source, used for the sector stream and the metadata stream
   * - ``tb/pwe_ring_master.sv``
     - Register ring master on ``ring_clk`` that also checks the pass-through of every word
   * - ``tb/bench.mk``
     - ``make bench``: builds the bench with Verilator and runs every run; ``make read-limit-proof`` and
       ``make read-limit-bound-two``: the proof below and its check with a lowered bound
   * - ``tb/formal/``
     - Harness, free macro models and SymbiYosys job of the write-out read limit proof
   * - ``tests/cases/read_room_open.sed``
     - Edit that removes the write-out's read limit in the copy that the proof reads
   * - ``tests/cases/halt_keeps_waiting_fill.sed``
     - Edit of a copy of the counter cache whose halt leaves a waiting fill request standing, which the counter cache unit
       testbench's ``test=fill_error`` must catch

``clk`` runs at the period given by ``+period_ns`` (0.909 ns at sign-off). ``ring_clk`` runs at 4.0 ns with a phase offset of 1.37 ns, so
its edges drift against ``clk``. A run can change either period between edges and stretch one ``ring_clk`` cycle to move its phase.
Only ``test=commit`` does, for the part described under Runs, and every other run keeps both clocks at their own periods. The bench
samples outputs at the rising edge and drives its inputs 100 ps after it, so that flops behind a clock gate, which see the edge a
moment later, still take the old values. The run sequences act at the falling edge of ``clk``.

Reference model
---------------

The model in ``pwe_ref_pkg`` works on transactions in acceptance order.

* AES-128 follows FIPS-197, *Advanced Encryption Standard*. Its S-box is built from the field inverse and the affine map, and every run
  first checks the cipher against the known answer of Appendix C.1 of that standard.
* A sector continues the open writeback when it directly follows the previous sector of the same block in the sector stream. Any other
  sector starts a new writeback and takes the block's counter plus one. A commit and a core reset close the open writeback, and a fence
  does not.
* A counter word ``{key_id, counter}`` whose ID differs from the current key ID counts as 0.
* Metadata entries under the current key form the expected line, with entries never received as zero. A new key ID starts empty.
* A commit is refused for ID 0, for the last ID after a core reset or a halt, and for the last key value under a new ID or counter base.
  Both resets together forget the last commit.

Scoreboard
----------

Each write is checked when its last beat has been seen, in AW order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write
     - Check
   * - Data sector
     - The next accepted sector, at its address, encrypted with the predicted counter
   * - Metadata line
     - Decrypted with the block's next counter, each entry is zero or a value that the entry took, never older than the value last
       written
   * - Counter line
     - Each word lies between the counter already used by written sectors and that counter plus the accepted sectors of its block
       still unwritten
   * - Every write
     - One beat for a sector and four for a metadata or counter line, with ``WLAST`` on the last beat only
   * - Every sector
     - The triple (key, sector address, counter) was never used before
   * - Every writeback
     - Its counter was never taken by an earlier writeback of its block under the same key, and a continuing sector uses the counter
       of its block's open writeback

After every fence acknowledge, every sector the engine has written holds its plaintext under the key and counter it was written with.
Under the current key each sector then decrypts with its block's stored counter unless a later writeback of its block left it out,
every stored counter equals the model's, and every metadata line decrypts to the union of the entries received under the current key.
The same check, without the requirement that everything has drained, runs when a commit is applied.

A commit can take effect anywhere in a stream that keeps flowing, so the model applies it lazily. While a commit is pending, a write
that does not match the old key is tried against the new one, and the commit is applied there. Otherwise the commit is applied when
the ring shows it finished. The metadata stream is paused around each commit, so no entry straddles one.

An error response halts the model's key. The bench then requires that no new write request starts more than 6 cycles after the error
and that no sector or entry is accepted more than 8 cycles after it. Accepted sectors that were never written count as dropped.
``DROPPED`` must lie between the writebacks among them, less the jobs that the engines and the dispatch register can hold
(2 x ``ENGINES`` + 1), and the number of those sectors, because work already in the engines is not counted and a writeback whose
sectors sit in two queue entries can count twice. Where a counter miss holds every writeback back from the engines and all of them
were accepted before the error, ``DROPPED`` must equal exactly the number of writebacks that the model finds among the unwritten
sectors.

When a metadata entry needs a 33rd line, exactly one open line must be written before the next entry is taken, and it must not be one
of the five lines that took entries most recently. The interface fixes neither the slot of a line nor the layout of the tree, but a
tree pseudo-LRU over 32 lines can never choose any of the last five lines that it touched, whatever its layout, because each level of
the tree turns away from the most recent of them below it.

A commit that the ring node accepted completes across a ring reset, and one whose ``CONTROL`` write the reset cut off is never
accepted. In ``test=resets`` the ring reset can fall on either side of that write, so once ``COMMIT_BUSY`` has cleared, ``STATUS`` must
show which: ``KEY_VALID`` without ``CORE_RESET`` if the commit was applied, or ``CORE_RESET`` without ``KEY_VALID`` if it was lost.
Both bits together fail the run, because ``CORE_RESET`` means a core reset since the last applied commit. The sweep still runs to its
end first and the failure names every ring cycle where it happened. The bench follows whichever outcome ``STATUS`` shows and checks
that ``FENCE_ACTIVE`` still rises and falls with a held fence.

Whenever the bench waits for a commit to finish, ``COMMIT_BUSY`` must read clear twice more once it has cleared, since no new request
was made. In the part of ``test=commit`` with other clock periods, ``STATUS`` is read back to back, one frame every two ring cycles,
from the request until eight reads are clear, and ``COMMIT_BUSY`` must never read set again once it has read clear.

Memory model
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Behaviour
   * - Latency
     - 40 cycles from the last write beat to the response and from the read request to its first beat; a run can change it
   * - Stalls
     - Each cycle each of ``awready``, ``wready``, ``arready`` and the start of ``bvalid`` and ``rvalid`` is withheld with a set
       probability, drawn from ``$urandom`` seeded by ``+seed``
   * - Long holds
     - ``awready`` and ``wready`` can each be held low for a stretch of 20 to 120 cycles (a run can change the range), started with a
       set probability per cycle, or held low until the run lets them go. Read data can be held off until the run lets it
       go, which a core reset does not change, or delayed with the latency.
   * - Outstanding
     - At most 16 writes and 8 reads, twice the reads that the write-out tracks, so that the model never hides a fifth; W beats are
       buffered up to 8 ahead of their AW. The most reads in flight are counted, and ``test=model`` prints them.
   * - Writes
     - Applied to memory when the response is sent, and not at all with an error response
   * - Reads
     - Data taken when the request is accepted, so a read issued before a write's response returns the older data
   * - Error injection
     - SLVERR or DECERR on the first write or read in an address range after a set number of others
   * - Late response
     - Extra delay on the response of the first write in an address range
   * - Protocol checks
     - Requests and beats hold still while stalled, lengths of 1 or 4 beats, aligned addresses, ``WLAST`` on the last beat only, and no
       read of a 64-byte line that has a write without a response
   * - Reset
     - ``rst_n`` drops every transfer in flight, as the interconnect reset with the core does
   * - Unwritten memory
     - Reads as zero, as software leaves the counter and metadata regions

Port checks
-----------

* Every ready and valid output of the core (``cmp_sec_ready``, ``cmp_meta_ready``, the AXI valids and readies, ``fence_ack``) is low at
  every edge while ``rst_n`` is low and at the first three edges after it rises. ``axi_bready`` and ``axi_rready`` are high from the sixth
  edge on.
* No sector or entry is accepted without a key, during a fence acknowledge or while halted.
* A fence raised in the first cycle after a core reset is acknowledged within 150 cycles, as the interface gives, and writes
  nothing.
* ``fence_ack`` falls within 3 edges of ``fence_req`` being sampled low.
* The ring master expects every word two ``ring_clk`` edges after it entered: frames for other nodes and writes unchanged, the data word
  of a read to node 3 replaced by the register's value (the written value for ``KEY0`` to ``META_BASE2``, 0 for unused registers).
  ``ring_out_valid`` is low during a ring reset, and words that enter at the first edge after release are discarded.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - 128 KiB incompressible surface in sequence with one metadata entry per block, 40-cycle memory with 10% stalls, fence and full
       check. Prints ``cycles_per_sector`` and ``engines`` and fails over 12 cycles x engines. Gives the activity for power.
     - review findings 1 and 10, sustained throughput
   * - ``test=hit``
     - Isolated hit (prints ``hit_latency_cycles``, fails over 5, and no read may occur), four lines of one set giving two misses with
       clean victims and one with a dirty victim, same-block rewrites, a writeback from sector 1, and whole blocks with gaps against a
       write address channel held stalled, where at least 256 sectors must be accepted before the stream stops
     - counter-hit latency, writeback rules, writeback queue capacity
   * - ``test=fence``
     - Four fences in mixed traffic, B.0 then a fence then B.1 with the same counter, B.0 then a metadata line then B.1 at light load
     - finding 4
   * - ``test=commit``
     - Commit in traffic, with old counters read as 0 under the new ID, B.0 then a commit then B.1 as a new writeback, refusals (ID 0,
       last key with a new ID or counter base, same ID after a core reset and after a halt, a commit during a transfer), a commit during
       a fence and a fence during a commit. A commit held behind a fence that stays high, with other key registers loaded and
       ``CONTROL`` written again (refused), must apply the first key and ID. After a halt, a commit to a new ID drains behind a late
       write response while a second commit, back to the halted ID with a new key, is written as soon as the ring accepts it. Both
       must apply in order. Last, four commits in traffic at each ``clk`` period of 1.5, 2.6, 5, 7 and 8 ns against the ring's 4 ns,
       with the ring clock's phase moved before each, ``STATUS`` read back to back through each commit and a held fence shown in
       ``STATUS`` after it. At the end every ring register is written with a random word and then its complement and read back
       against the register table.
     - findings 4, 11, 12 and 14, snapshot and commit handshake, status handshake at other clock ratios
   * - ``test=errors``
     - SLVERR on a sector write with a fence during the halt and ``DROPPED`` read, SLVERR on a counter-line writeback followed by a miss
       on its line, DECERR on a fill, refusal of the same ID and resumption with a new one, and an error in the drain of a fence, of a
       commit to a new ID (applied) and of a commit to the same ID (refused). Last, rewrites of two blocks, then DECERR on a fill held
       for 1500 cycles while 40 writebacks of one to four sectors (three of them sent in two parts) wait behind the miss, with
       ``DROPPED`` checked exactly
     - finding 5, error during a fence or commit drain, exact ``DROPPED``
   * - ``test=metadata``
     - Full line then a single-entry rewrite, entries 0 to 7 and 8 to 15 across a fence, 120 entries in column order over 40 lines with
       eviction, a full line at idle, a merge read against a late write response, mixed traffic, and one entry at a time for 160
       lines (new lines, and from the 97th entry an open line touched again after every three new ones) with each eviction checked
     - findings 2, 3, 10 and 13, the choice of the line to evict
   * - ``test=resets``
     - Core reset, ring reset and both in traffic at random and at minimum lengths, a fence and frames in the first cycle after release,
       a commit written during a core reset, a core reset in each of 10 ring cycles after a commit request, and a ring reset of the
       minimum length in each of 12 ring cycles after a commit request that follows a core reset, with status reads queued behind it
     - finding 6, reset requirements, ``STATUS`` after a ring reset
   * - ``test=model``
     - The counterexamples of the counter cache models (SAME_BLOCK_STALL, BANK_STALL, CREDIT_CHECK, OPEN_AHEAD_CHECK, FILL_HOLD,
       MERGE_WAIT, HALT_ABANDONS_FILL, ZERO_ON_ID_REUSE), each in a clean set, a fence against a miss, and the four cases of
       counter fills ahead of the pipeline below. Last, under a new key ID, the prefetch cases that ``+test=prefetch`` also runs
       alone: the release of a full resolved queue swept against a cold surface over 155 rounds, a writeback continued after its
       line was evicted and fetched ahead of the pipeline with the fence after it bounded, a victim chosen right after a write to
       it in 8 variants, a commit while a miss waits on held read data, a fill error with three cold lines queued, and a core
       reset with one fill's read data held and a second fill behind its line's write.
     - the counter cache models, counter prefetch
   * - ``test=compressed``
     - 2048 blocks of one sector in sequence with their metadata, same limit as the workload, measured from a cold start. After the
       fence the cache's 128 lines are rewritten and 512 new blocks follow with ``awready`` and ``wready`` held low for long stretches,
       so that every victim is dirty. The figure is printed after the measured surface and judged at the end of the run.
     - finding 15, counter prefetch
   * - ``test=random`` with seeds 11, 12 and 13
     - Eight phases of random writebacks and entries with random stalls, latency and gaps, each ending in a fence, a commit or a drain
     - interactions
   * - ``test=ring_reset_commit`` with seed 14 (``make bench-extra``)
     - K1 applied, then K2 under a new ID; a ring reset 0, 2, 4 and 8 quarter ring cycles after the ``CONTROL`` frame's data word
       leaves the ring. The next sector must be encrypted under the key that ``STATUS`` shows applied, which must be K2, and K2 under
       a further ID must be refused.
     - commit record across a ring reset
   * - ``test=meta_carry`` (``make bench-extra``, ``make bench-engines3``, ``make bench-engines4``)
     - 2048 blocks of one sector in sequence with their metadata, as ``test=compressed`` measures them, under a metadata base
       0x3fffc0 above the usual one, so that the block of every metadata line but the first carries out of the base's bits 13:6
       and on through bits 21:14. Fails over the throughput limit, and on any line read that is neither the counter line of a
       block of the surface or of its 128 metadata lines nor one of those metadata lines (prints ``stray_reads``).
     - metadata lines' counter lines fetched ahead, metadata base not aligned to the line index's byte groups

Counter fills ahead of the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter prefetch lets a fill start while older requests for the same set are still on their way through the counter pipeline,
and it lets several fills and their victims' writebacks be in flight at once. Each case below lets a memory hold a counter lower than
one already used if the design gets it wrong, so a later writeback would reuse a (key, address, counter) triple. The scoreboard's
exact counter prediction, its checks against reuse by sector and by block, and the memory check at each fence catch that. Every case
passed on the blocking miss at f91e220 and passes with the prefetch at c014df8 and 4e6a503, since it asks only for the interface's
behaviour.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - What goes wrong if the design errs
     - How the bench makes it
   * - Three lines of one set
     - A fill takes a way that an older request still hits, and that request's increment is lost
     - ``test=model``: lines A and B resident and dirty with A least recently used, then three rounds of 40 writebacks to A, B and
       C of set 20 sent at once, all inside the writeback queue's 64 entries, at memory latencies of 40, 100 and 250 cycles
   * - The pipeline catching up with a fill
     - A request that read the tags before its line was installed misses on the old tags and fetches the line a second time, into
       the other way
     - ``test=model``: surfaces of 64 one-sector blocks from a cold start at memory latencies of 12, 40 and 150 cycles;
       ``test=compressed``: the start of its surface
   * - Dirty victims under write back-pressure
     - A fill's data arrives while its dirty victim cannot leave the banks, and either overwrites it or waits for good
     - ``test=model``: sets 0 to 15 with both ways dirty again after a fence, then 256 one-sector blocks into them with ``awready``
       and ``wready`` each held for 30 to 150 cycles at a 4% chance per cycle; ``test=compressed``: as in the table above, with holds
       of 20 to 120 cycles at 3%
   * - Eviction behind a held write channel
     - A victim that has left the banks, but whose write has not been accepted, is not yet an outstanding write, and a fill of its
       line reads its old counters
     - ``test=model``: ``awready`` held low while a miss evicts a dirty line, whose counter-line write must be presented within 200
       cycles. Two requests to the victim's line follow, and the channel is let go 400 cycles later. The same again with ``wready``
       held instead.

The minimum reset lengths are those of the interface document: 16 ns for ``rst_n`` (4 ``ring_clk`` cycles, longer than 4 ``clk``
cycles) and 4 ``ring_clk`` cycles for ``ring_rst_n``.

Counter prefetch review cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases R1 to R4, M1 and M2 of the design review's counter prefetch table are driven at the ports, and what the interface fixes of
each outcome is checked. They run at the end of ``test=model`` under a key ID of their own, and alone with ``+test=prefetch +seed=21``.
The scoreboard checks every write and the memory image at every fence as in the other runs. Each case prints what it did and a line
that it passed, and the run stops at the first failed check. The cases were written from the interface and the specification. The
sweeps of R1 and the variants of M2 were then set with a probe of the counter cache on a copy of the bench outside the repository,
because where the pipeline and the prefetcher meet cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 7 48 45

   * - Case
     - What the run does
     - What it checks
   * - R1
     - ``awready`` is held low until the resolved queue is full behind 8 to 12 four-sector writebacks of a warm line. The channel is
       let go, and 0 to 30 cycles later a cold surface of three lines (eight one-sector blocks each) follows, 155 rounds in all. Each
       round takes the next of four tags in sets 1 to 3, so every line is evicted dirty and filled again at least 38 times.
     - The counter prediction and the check against counter reuse by block on every write. After the last fence, each block's
       stored counter must equal the number of writebacks sent to it, so its counter rose by one for each writeback across every
       eviction and refill.
   * - R2
     - Sector 0 of a block of line L is written. Two full metadata lines whose counter lines share L's set then evict L. The read
       data of a third metadata line's counter miss is held, and sectors 1 to 3 of the block are sent while the pipeline waits, so
       that L is read ahead of the pipeline. The data is let go and a fence is raised.
     - L is read while the pipeline waits. Sectors 1 to 3 continue the writeback with the counter of sector 0. The fence is
       acknowledged within 294 cycles (see below).
   * - R3
     - DECERR is armed on the fill of a cold line. Twelve four-sector writebacks of a warm line are sent, then eight one-sector
       blocks in each of four cold lines, the first of them the failing one. A fence is raised 100 cycles into the halt, and a
       commit to a new key ID follows.
     - At the halt, sectors of the warm line and of at least two cold lines behind the failing one are still unwritten. The fence
       is acknowledged within 230 cycles, ``STATUS`` shows ``HALTED`` and ``ERROR``, and ``DROPPED`` lies in its range. The cold
       lines are written again under the new ID.
   * - R4
     - A dirty line is evicted with its write response held for 5000 cycles. With the read data held, a far line misses (its read
       is issued) and the evicted line misses (its fill must wait for its own write). The core is reset for the minimum length
       together with the memory model, and a fence is raised at the release. A commit to a new key ID and misses on both lines
       follow.
     - Only the far line is read before the reset. The fence is acknowledged within 150 cycles, and nothing is read or written
       between the reset and the commit. ``STATUS`` shows ``CORE_RESET`` without ``KEY_VALID``. After the commit both lines are
       read again and both sectors are written with counter 1.
   * - M1
     - The read data of a miss on a cold line is held with four one-sector blocks of the line waiting, and a commit to a new key
       ID is requested. The data is let go 300 cycles later.
     - While the data is held, ``COMMIT_BUSY`` is set and no sector is written. Every waiting sector is written under the old key
       before the commit applies, and the same blocks then take counter 1 under the new ID.
   * - M2
     - In eight sets, lines A and B are made resident and clean, with A least recently used. A 200-cycle miss in another set holds
       the pipeline while a write to A, a hit on B and a request for a third line C queue behind it, so that C's install takes A
       as its victim right after A's write. The variants move the blocks between counter banks, write A with four sectors or
       touch B twice. A's block is written again after each.
     - A's increment is in memory after the eviction (the run fails if that never happens), and the rewrite of A's block takes
       the next counter.

The interface bounds only the fence that follows a core reset: it writes nothing and is acknowledged within 150 cycles, the time the
counter cache takes to step through its 128 lines. The bench bounds the fences of R2 and R3 from that figure. Each counter line that
a fence may write adds 16 cycles, for its read-out from the banks, its passage through the write-out's single counter-line buffer and
its four beats. Two memory latencies are added, one for a write still in flight and one for the last response. R2 touches at most
four counter lines after the fence before it, so its bound is 150 + 4 x 16 + 2 x 40 = 294 cycles. R3's fence in the halt writes
nothing, so its bound is 230 cycles.

Some of what the cases guard against has no window in this design, and the run cannot show it:

* R1. The probe saw the pipeline take 164 entries that the prefetcher was working on, and 20 times the prefetcher's decision on a
  line came within three cycles of the pipeline's miss on the same line. It never saw both ask for a register in the same cycle, so
  the allocator's compare against a register allocated in the same cycle is covered by the pipeline model alone.
* R2. This design looks up the tags for a continuing writeback as well and installs its line on a miss. The register that the
  prefetcher fills for the second part is therefore installed, and the drain finds no register left over.
* R3. The write-out answers a fill that is asked for during a halt with four error beats, so a fill started in the halt ends by
  itself.
* R4. Every path from a core reset to the next fill passes through the drain of a commit, which cancels every register.
* M2. The probe saw the victim chosen 5 to 9 cycles after A's increment was loaded into the bank's write register, so that write
  has always landed.

Each row of the next table is a copy of the RTL with one fault put in, built outside the repository and run with
``+test=prefetch +seed=21`` and with ``+test=model``. Both runs give the same verdict for every row. The second fault passes because
the drain cancels the register that it leaves Full, and the other faults that pass are those of the list above. The last two faults
that fail are caught in ``test=model`` before its prefetch cases, by a counter line written
with a counter below its block's and by a fence that is never acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Result
   * - The drain does not cancel the fill registers
     - pass
   * - A continuing writeback takes its counter without a lookup, as the specification allows
     - pass, since the drain cancels the register left Full
   * - Both of the above
     - R2 fails: fence after the continuation not acknowledged in 294 cycles
   * - The core reset does not free the fill registers
     - pass
   * - The core reset does not free the fill registers and the drain does not cancel them
     - R4 fails: fence after a core reset not acknowledged within 150 cycles
   * - The core reset does not clear the write-out's list of outstanding reads
     - R4 fails: fence after a core reset not acknowledged within 150 cycles
   * - The core reset does not clear the outstanding counter-writeback table
     - R4 fails: the miss on the evicted line after the commit never completes
   * - The prefetcher counts a register that is Waiting or Installed as not holding its line
     - R1 fails in its first rounds: a sector written with counter 4 where 5 was due
   * - Holding the streams (commit, fence or halt) cancels the fill registers
     - M1 fails: the four sectors behind the miss are never written
   * - The halt neither cancels the registers nor restarts the prefetcher
     - pass
   * - Victim choice, read-out and install do not wait for a write at edge 4
     - pass

Running the bench
-----------------

``make bench`` builds ``build/tb/bench/Vpwe_tb`` and runs every entry from the repository root with ``+period_ns=0.909`` last, the way
sign-off does. Each log is ``build/tb/bench/NAME.log``. To repeat one run, give its plusargs to the binary, for example
``build/tb/bench/Vpwe_tb +test=commit +seed=4 +period_ns=0.909``. The clock gate cell comes from the kit's sequential cell file, read in
place from ``$FLOW_HOME``. ``+test=prefetch +seed=21`` runs the counter prefetch review cases alone. They are not an entry of their own,
because sign-off takes at most twelve runs and the bench has twelve, so they run at the end of ``test=model``.

``test=ring_reset_commit`` and ``test=meta_carry`` are entries of ``make bench`` but not of sign-off's list, so CI runs them alone
with ``make bench-extra``.

The ring unit bench (``make unit-ring``, three seeds, in CI) sweeps a ring reset over an accepted commit at 40 quarter-cycle
offsets, each of which must apply the commit with ``STATUS`` and the later refusals agreeing, and a core reset 300 ps after the core's
answer at 16 phases of ``ring_clk`` against ``clk``, where a refusal must keep the last committed configuration and a take must
count as applied. Both sweeps failed on the configuration transfer before the mend (7 of 40 commits lost with ``STATUS`` 0001, and
the core-reset cases at 3 and 13 of 16 phases).

``make bench-engines3`` and ``make bench-engines4`` build the bench on a copy of the package with ``ENGINES`` set to 3 or 4 and run
``test=workload``, ``test=compressed``, ``test=meta_carry`` and ``test=hit`` under the same limits. A miss listed in
``signoff/pending`` under ``engines3`` or ``engines4`` is printed as open. Both builds meet the limit, and nothing is listed
(``make bench-engines3`` and ``make bench-engines4`` of the RTL of 57c3ca2 with the bench that added ``test=meta_carry``):

.. list-table:: Bench at three and four engines
   :header-rows: 1

   * - Build
     - Incompressible
     - One sector per block
     - Metadata base carrying
     - Hit latency
   * - three engines
     - 3.680 (11.0)
     - 3.729 (11.2)
     - 3.731 (11.2)
     - 5
   * - four engines
     - 2.764 (11.1)
     - 2.848 (11.4)
     - 2.855 (11.4)
     - 5

Figures are cycles per sector, with cycles per sector times engines in parentheses. ``test=meta_carry`` read no stray line in
either build (``stray_reads`` 0).

``make bench-engines4-carry-negative`` (CI) builds the four-engine bench on a copy of the metadata assembly edited with
``tests/cases/hint_carry_dropped.sed``, whose hint to the counter cache drops the carry between the byte groups of the metadata
line's block (an OR made an AND), checks that one line changed, and expects ``test=meta_carry`` to fail with lines read that no
block of the run uses. On the copy the run read 4 such counter lines, and the surface took 7.426 cycles per sector (29.7 against
12), so it fails on both checks. The other runs commit the usual metadata base, whose bits 21:6 are zeros, so none of their hints
carries between byte groups; only ``test=meta_carry`` at four engines was run on the copy.

Runs that fail on the design as it stands are listed in ``signoff/pending`` with their figure.

Results
-------

The table gives the results of the bench at RTL commit 4e6a503 (counter prefetch with two fill registers, bank write registers and the
fix of review finding 16), with ``ENGINES`` = 2. The build takes about 35 s and all runs together about 4 s of wall time.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - ``cycles_per_sector`` 5.513, ``engines`` 2 (11.0 against 12), 8704 encrypted sectors in 47984 cycles
   * - ``test=hit``
     - pass
     - ``hit_latency_cycles`` 5
   * - ``test=fence``
     - pass
     -
   * - ``test=commit``
     - pass
     - commits at ``clk`` periods of 1.5 to 8 ns, ``COMMIT_BUSY`` never set again once clear
   * - ``test=errors``
     - pass
     - ``DROPPED`` 40 for 40 writebacks waiting behind the failed fill
   * - ``test=metadata``
     - pass
     - 112 evictions, each writing one line
   * - ``test=resets``
     - pass
     - 9 of 12 commits complete across the ring reset, none with ``CORE_RESET`` still set
   * - ``test=model``
     - pass
     - ``awready`` held 77 times for 7069 cycles and ``wready`` 81 times for 7008 cycles; at most 2 reads in flight; the prefetch
       cases pass
   * - ``test=compressed``
     - pass
     - ``cycles_per_sector`` 5.702, ``engines`` 2 (11.4 against 12), 2560 encrypted sectors in 14598 cycles; ``awready`` held 117
       times for 8595 cycles and ``wready`` 123 times for 8379 cycles
   * - ``test=random``, seeds 11, 12, 13
     - pass
     -
   * - ``test=prefetch``, seed 21 (not an entry)
     - pass
     - R1 155 rounds, every cold line filled at least 38 times. Fences acknowledged after 153 cycles in R2 (bound 294), 5 in R3's
       halt (bound 230) and 144 after R4's core reset (bound 150). M2's victim taken with its increment in 8 of 8 variants.

``make bench`` run again on the bench and RTL of b1d1c74, which the counter cache unit testbench change does not touch, passed all
twelve runs in 4.3 s with the same figures: ``cycles_per_sector`` 5.513 for the workload (8704 sectors in 47984 cycles) and 5.702
for the compressed surface (2560 sectors in 14598 cycles), and ``hit_latency_cycles`` 5.

On the RTL and bench of 8801e09 (gated rows, resolved queue of four, fill registers from ``ENGINES`` and the commit-record mend)
``make bench`` passed all thirteen runs: ``cycles_per_sector`` 5.513 for the workload (8704 sectors in 47984 cycles) and 5.832 for
the compressed surface (2560 sectors in 14929 cycles, 11.7 against 12), ``hit_latency_cycles`` 5, 11 of 12 commits completed across
the ring resets of ``test=resets``, and 17 ring registers read back as written in ``test=commit``.

On the RTL of 57c3ca2 with the bench that added ``test=meta_carry``, ``make bench`` passed all fourteen runs with the same figures
for the workload (5.513) and the compressed surface (5.832), and ``cycles_per_sector`` 5.846 and ``stray_reads`` 0 for
``test=meta_carry`` at two engines, where no hint is made.

Sign-off takes the workload's figure as ``bench_cycles_per_sector`` and the larger of the two as ``bench_max_cycles_per_sector``, which
the throughput limit uses. Both runs print ``FIGURE cycles_per_sector`` and ``FIGURE engines`` in that form. On a clean copy at
669dfd2 (RTL c014df8), ``signoff run signoff/pwe.toml --only design,bench`` gave ``bench_cycles_per_sector`` 5.513 and
``bench_max_cycles_per_sector`` 5.696, and failed only on the pending row of ``test=compressed``, which was removed afterwards because
the run passes.

A fence raised right after a core reset is acknowledged after 143 or 144 cycles, against the 150 that the interface gives, and
writes nothing. Six checks were each seen to fail on a
copy of the bench with one fault put in: a counter off by one, a metadata entry dropped from the expected line, a wrong known answer,
error injection turned off, a frame for another node taken as one for node 3, and the reset window made one edge longer (the AXI
readies rise at the fourth edge after release). Three more were seen to fail on a copy of the RTL with one fault put in: the capacity
check when the ingress stops merging continuing sectors into the queue tail, the held-fence commit when a refused request overwrites the
snapshot, and the back-to-back commits when the core's copy of the key ID follows the snapshot after the commit was taken. The
read-after-write check of the memory model has not been seen to fail, since it
needs a design that reads too early.

The checks on evictions, exact ``DROPPED``, ``STATUS`` after a ring reset and ``COMMIT_BUSY`` staying clear were each seen to fail on a
copy of the RTL with one fault put in, and to pass on the RTL as it stands:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failure
   * - Slot 30's victim term inverted in its upper two tree levels (mutant 1)
     - ``test=metadata``: line 12c, the 33rd open line, wrote 2 metadata lines
   * - An entry does not turn the tree
     - ``test=metadata``: line 120 evicted, one of the five that took entries most recently
   * - The queue total misses a new entry that meets a counter result while the front is held (mutant 103)
     - ``test=errors``: ``DROPPED`` 30, expected exactly 40. Without the rewrites ahead of the miss the same copy passes.
   * - A ring reset also clears the flag behind ``CORE_RESET``
     - ``test=resets``: ``STATUS`` 0000 after a ring reset 0 ring cycles into a commit
   * - ``status_wait`` not loaded by the acknowledge
     - ``test=commit``: ``COMMIT_BUSY`` set again after it had cleared

The check that ``FENCE_ACTIVE`` follows a held fence after a ring reset was seen to fail on a copy of the bench that releases the fence
before it reads ``STATUS``. The check against counter reuse by block was seen to fail on a copy of the bench that records one
writeback twice (``test=random`` with seed 11), and its rule for continuing sectors on a copy that lets a metadata line take the
place of the open data writeback (``test=fence``, B.0 then a metadata line then B.1).

Counter cache unit testbench
----------------------------

``tb/unit/pwe_counter_cache_tb.sv`` drives ``pwe_counter_cache`` alone, standing in for the ingress, the control unit and the
write-out, and checks every result against a reference of its own. ``make unit-cc`` runs it with seeds 1 to 16, in CI too. To run another seed
or one case, give ``+seed=N`` or ``+test=NAME`` to ``build/cc/obj/pwe_counter_cache_tb``.

Its ``test=fill_error`` has two parts. In the first, the first beat of a fill returns an error and the halt follows three cycles
later, while beats are still to come. The halt must free the register at once, and no later beat of that read may reach the cache.
In the second, the write-out stops taking reads at the error and the halt comes late. A fill must be asked for between the two,
and the halt must withdraw it and leave nothing in the cache. For this part the bench's write-out takes one read at a time, so the
prefetcher's fill of the last queued line is still waiting for the read channel when the read ahead of it fails. The write-out may
do this, because a fill register waits whenever the read channel is busy.

While four reads were allowed, the prefetcher's read often reached the bus before the error beat, and then nothing was left asking
in the window. The check failed on the design with seeds 5, 6, 7, 9, 11 and 16, for example:

.. code-block:: text

    ERROR [edge 3339] no fill asked for between the error and the halt

``make unit-cc-halt-negative`` (CI) applies ``tests/cases/halt_keeps_waiting_fill.sed`` to a copy of the counter cache, so that a
halt leaves a fill register that waits for the read channel, and its request, standing. It checks that both lines changed and
expects ``test=fill_error`` to fail on every seed 1 to 16 (``fill request not withdrawn on the halt``).

With one read at a time the whole bench passes on the design with seeds 1 to 16, and so does ``+test=fill_error`` alone. The fill
is asked for 10 to 12 cycles after the requests, and the halt withdraws it. The case was seen to fail on a copy of the counter cache
edited with ``tests/cases/halt_keeps_waiting_fill.sed``, whose halt still cancels a read on the bus but leaves a waiting register
and its request standing. ``+test=fill_error`` then fails on every seed from 1 to 16 with ``fill request not withdrawn on the
halt``, while its first part passes. Run alone with the earlier stimulus, the same copy reached that check with only 7 of the 16
seeds.

Known misses
------------

No run fails at 4e6a503. The counter cache unit testbench's ``test=fill_error`` failed on the design with seeds 5, 6, 7, 9, 11 and 16
because its stimulus did not always leave a fill waiting in the window that it checks, and it passes on seeds 1 to 16 since the case
takes one read at a time (see Counter cache unit testbench). Two runs failed on earlier RTL and passed once the design changed.
``test=compressed`` gave 7.008 cycles per sector at 2 engines (14.0 against 12) with the blocking counter miss, and its back-pressure
part passed then too. ``test=resets`` failed at f91e220 on review finding 16:

.. code-block:: text

    resets: ring reset 3 ring cycles into a commit, STATUS 0011 after 1 reads
    resets: ring reset 4 ring cycles into a commit, STATUS 0011 after 1 reads
    ERROR: STATUS showed KEY_VALID and CORE_RESET together after a ring reset cut a commit short, at ring cycles 3 4

The sign-off's gate-level runs also start from random register and variable values. There ``test=resets`` seed 7 failed on both
netlists with a sector written under a counter that no writeback explained, and the RTL failed the same way from a random start
(``+verilator+rand+reset+2``). The cause was the memory model: Verilator evaluates the read of a wide associative-array entry ahead
of the ``?:`` condition that tests for it, which adds the entry with the array's default value, and a random start fills that
default. Unwritten memory then read as one random word, and on seed 7 its key ID field matched the key committed just before, so
the counter cache took it as a stored counter. The model now tests for the entry before it reads it. Seed 1 of ``test=resets``
failed from every start, because the reset sweep asserted ``rst_n`` exactly on a ``clk`` edge, where the port checks start counting
edges while the outputs still show the edge before. ``core_reset`` now steps off the clock edges before it asserts. Seeds 1 to 16
of ``test=resets`` pass from zeros, from ones and from three random starts since.

What the bench does not check
-----------------------------

* ``DROPPED`` is checked exactly only after the fill error of ``test=errors``, where every writeback waits behind the miss. After the
  other errors it is checked within the range above, because work already in the engines is not counted.
* Which open line is evicted is checked only against the five lines touched most recently, because the interface fixes neither the
  slot of a line nor the layout of the tree.
* The spacing of a metadata line's four write beats is printed, not checked, because the interface leaves it free. What the
  interface fixes is checked on every write: the line is one burst of exactly four beats, ``WLAST`` is on the fourth beat only, the
  beats come in AW order with no other burst between them, and beat ``b`` carries entries ``4b`` to ``4b+3``.
* A commit with a new ID during a core reset is not run, since the interface leaves its outcome to ``STATUS``.
* ``STATUS`` in the first ring cycles after a ring reset is not checked, because the interface does not say when the ring's copy of
  the core status is whole again. The sweep over a commit reads it 32 ring cycles after the release. Read at once, the design
  shows ``COMMIT_BUSY`` clear with ``CORE_RESET`` set and no key, the look of a lost commit, for about three status frames before
  ``COMMIT_BUSY`` rises and the commit shows as applied (seed 7, ring reset 3 and 4 ring cycles into the transfer).
* How soon ``COMMIT_BUSY`` clears once the core has applied a commit is not bounded, because the interface gives no number for how
  soon ``STATUS`` follows the core. Mutant 96 survives on this.
* No run puts four reads in flight, so the write-out's read limit is never exercised in simulation. A proof shows instead that it
  cannot be reached (see Mutants).
* Scan ports are tied off. Scan shift is covered by its own simulation.
* The next request for a block after a sector that continues a writeback is not held to the plan's four-edge spacing at the ports,
  because the interface fixes the latency of an isolated hit only. Mutant 20 survives on this (see Mutants).

Mutants
-------

CI runs the coverage and mutant checks on the whole bench, which needs every run to pass with no mutant on. The numbers here come
from all twelve runs of the bench at ea453d6 on RTL c014df8, with the check run from a clean copy of the repository as
``signoff run signoff/pwe.toml -j 2 --only mutants`` and a log folder of its own (499 s). The bench at 669dfd2, before the prefetch
cases joined ``test=model``, gave the same counts and survivors. It caught 29 of 30 mutants drawn
over all modules (mutant 16 was set aside by rule and redrawn) and 19 of 20 in control logic, against bars of 26 and 14.
Run again as ``signoff run signoff/pwe.toml -j 3 --only coverage,mutants`` with a folder of its own at b1d1c74 (RTL 4e6a503), the
check passed coverage and gave the same counts, with survivors 20 and 96 (393 s for the mutants). The check has no option that
runs one mutant alone. It leaves ``mutants/runs/NUMBER.log.cmd`` in its folder, which repeats that mutant's last run with
``+signoff_mutant=NUMBER``.

On the gated RTL with the commit-record mend and the register read-back in ``test=commit`` (0c00738), the same command gave 29 of 30
and 20 of 20 in control, with 98.8% of lines and 98.3% of branches covered (517 s for the mutants). The one survivor is mutant 22,
``u_counter_cache.s4_valid_q`` stuck at 0, which is the stage-4 read wait described below as mutant 20. Mutant 7
(``COUNTER_BASE0`` bit 4 stuck at 1) survived before the read-back was added.

The draw follows each expression's text, so the RTL changes for closure drew some numbers afresh. Mutant 92 is still the status
acknowledge and is now caught by ``test=commit`` with seed 4. Mutant 109 is now a select bit of the counter cache's victim set and is
caught by ``test=model``. The write-out read limit, which was mutant 109 before, is no longer drawn. Mutant 1 is caught by the eviction
check in ``test=metadata``. These survivors remain:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why it survives
   * - 20
     - Stage 4 of the counter pipeline no longer holds a read of its block (``s4_valid_q`` stuck at 0)
     - It changes no value at the ports, only the cycle in which a request that follows a continuing sector of its block is read.
       The interface leaves that timing free (see Mutant 20). The counter cache unit testbench catches it on timing, but that
       bench has its own top, so the sign-off does not run it.
   * - 96
     - The previous value of the transfer acknowledge is inverted, so an acknowledge is taken one ring cycle late and then on every
       cycle that it stays high
     - At the ports it shows in three ways, and the interface fixes none of them. ``COMMIT_BUSY`` stays set for about two more
       status captures after the acknowledge, which the core's own busy time of about 30 ring cycles hides. A ring reset in one
       more ring cycle leaves ``CORE_RESET`` set until the ring next captures the core's key: with seed 7 at 5 ring cycles the
       first reads after the ring reset give 0010 then 0012, where the design gives 0000 then 0002, and both end at 0001. An
       acknowledge of a single ring cycle, which only a core reset within a core cycle of the take can make, is missed, so the
       ring node does not remember that key ID. The interface bounds neither how soon ``STATUS`` follows the core (a few ring
       cycles) nor says whether a commit that a core reset cuts short counts as committed, so a test needs one of them to be
       fixed first.

Mutant 92 makes the ring node capture the core's held status every other ring cycle while the request is high. At ``clk`` periods
from about 4 ns up, the core no longer reloads its hold between two such captures, or misses an acknowledge pulse altogether, so one
old word is counted twice after a commit's acknowledge and ``COMMIT_BUSY`` clears before the ring holds status from after the commit.
With seed 4 the back-to-back reads see it at 7 ns (``STATUS`` 0003, ``COMMIT_BUSY`` set again after 3 reads clear). With seeds 1, 2,
3, 5, 6, 7 and 8 the run also fails, at 5 ns or through the commit drain's memory check at 8 ns, where the bench applies the commit
too early. At 0.909 ns the core always reloads first, which is why it survived before.

Mutant 20
~~~~~~~~~

Stage 4 holds a read of its block for one more edge, because its increment is still in the bank's write register. A hit that
increments its counter loads that register, and a read of the same block needs the same bank, so the bank wait holds that read at
edge 4 even without ``s4_valid_q``. A hit that continues a writeback writes nothing, though, and with the mutant the next request
for its block is then read three edges behind it instead of four. That is the only request the mutant moves. ``s4_valid_q`` drives
nothing but the hold, so the dirty bits, the LRU bits, the victim choice and the bank wait are the design's. Because the moved read
can move an output by a cycle or more, the mutant is not equivalent to the design at the ports, and the sign-off's proof cannot set
it aside.

The early read cannot give a wrong or repeated counter, and no write can land too late for it:

* The continuing hit wrote nothing, so the early read finds the word that the bank held before that hit, the same word that the
  design reads one edge later.
* The open-writeback register took the continuing sector's count at edge 3, so it is current when the early request is compared at
  edge 2.
* A write of any other block, from an increment or an install, still goes through a write register, and the bank wait, which the
  mutant leaves alone, holds every read that needs that bank in that cycle.

Every counter, every continuation and every write is therefore the design's, and only the cycle in which a result leaves the
pipeline can change. The design plan's same-block wait (section "Counter cache") covers edges 2, 3 and 4 with no exception for a hit
that writes nothing, and the pipeline model includes continuing requests in it (Counter cache models, section "Pipeline model").
The interface (section "Performance") fixes only the latency of an isolated hit and the throughput, though. It
gives no lower bound on a latency and no spacing between writes, and the request that the mutant moves always follows another
request of its block, so it is never an isolated hit. A check of the four-edge spacing at the ports would test a timing that the
interface leaves free, so the top-level bench has none, and mutant 20 stays a survivor.

To see what the ports show, the twelve runs were repeated on a copy of the bench outside the repository that prints every
handshake at the ports and each request that the counter pipeline reads while its block is at stage 4. It was built once on the
design and once on a copy of the RTL with ``s4_valid_q`` held at 0. Every run passes with the mutant, and every early read that it
made followed a continuing hit. The workload's 5.513 and the compressed surface's 5.702 cycles per sector and the hit latency of 5
do not change. ``test=hit`` and ``test=compressed`` show the same handshakes in every cycle. In the other runs the first difference
is a request with the same address presented earlier. After it the runs part, because the memory model draws its stalls cycle by
cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Early reads
     - First difference at the ports
   * - ``test=workload``
     - 1
     - fill read 1 cycle earlier
   * - ``test=hit``
     - 10
     - none
   * - ``test=fence``, seed 3
     - 6
     - fill read 1 cycle earlier
   * - ``test=commit``, seed 4
     - 23
     - fill read 1 cycle earlier
   * - ``test=errors``, seed 5
     - 12
     - fill read 1 cycle earlier
   * - ``test=metadata``, seed 6
     - 1
     - fill read 1 cycle earlier
   * - ``test=resets``, seed 7
     - 24
     - fill read 1 cycle earlier
   * - ``test=model``
     - 315
     - fill read 1 cycle earlier
   * - ``test=compressed``
     - 0
     - none
   * - ``test=random``, seed 11
     - 3
     - counter-line write 1 cycle earlier
   * - ``test=random``, seed 12
     - 7
     - fill read 6 cycles earlier
   * - ``test=random``, seed 13
     - 5
     - sector write 2 cycles earlier

The counter cache unit testbench does check the spacing, on every result outside a halt, and ``test=continuing_wait`` sends three
sectors of one writeback back to back and expects them four edges apart. Both fail with the mutant, so its catch rests on timing
alone. The unit testbench was run with seeds 1 to 16 on the design and on a copy with ``s4_valid_q`` held at 0. The design passes
every seed. The mutant fails every seed on the spacing and on ``test=continuing_wait`` (results 4 and 3 edges apart) and on nothing
else, with 133 to 172 results for one block three edges apart. The table gives seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Seed
     - Design
     - Mutant 20
   * - 1
     - pass
     - fail, 172 results for one block three edges apart, ``test=continuing_wait`` at 4 and 3 edges
   * - 2
     - pass
     - fail, 163 results three edges apart, ``test=continuing_wait`` at 4 and 3 edges
   * - 3
     - pass
     - fail, 133 results three edges apart, ``test=continuing_wait`` at 4 and 3 edges

Write-out read limit
~~~~~~~~~~~~~~~~~~~~

The write-out tracks at most four reads and holds a fifth. No run reaches the limit. ``test=model`` sees at most two reads in
flight, and a trial copy of the bench with random writebacks over three lines of each of four sets at 100 cycles of latency saw
three. The reads in flight are one merge read at most, one live read for each of the two fill registers, and one read of a fill
register that the pipeline took back for its own miss. A second such read cannot be outstanding, because the pipeline then waits on
its own fill, which was issued later and returns later. A halt and a drop cancel both registers and ask for no fill until every read
has returned. A counter flush cancels both registers too and can leave their two reads in flight. Until those return, the control
unit stays in ``COUNTER_FLUSH`` or ``QUIET``, where the prefetcher is held with the streams, so only the pipeline asks for a fill,
and it then waits on that fill. So a fifth read is never asked for, and the limit stuck open (the former mutant 109) changes nothing at the ports.

``make read-limit-proof`` proves this for the RTL at 4e6a503. It applies ``tests/cases/read_room_open.sed`` to a copy of the
write-out and joins it with the control unit and the counter cache in ``tb/formal/pwe_read_limit.sv``. Every other input is free, the
macros' read data is free (``tb/formal/fakeram_free.sv``), and read and write responses come only for transfers that were asked for.
The property is that the reads accepted on AR and not yet finished, counting one that waits on AR, never exceed four. Task ``prove``
of ``tb/formal/pwe_read_limit.sby`` proves it by k-induction of depth 3 with yices, in 4 s.

The bound alone is not inductive, and abc pdr on it was still undecided after 60 minutes. The harness therefore asserts the
invariants below beside the bound. They are assertions of the same job, not assumptions, so the base case and the induction step
prove each of them together with the bound. The same job also passes with z3 (17 s) and with abc pdr in place of k-induction
(13 minutes). The invariants read the units' registers by hierarchical name and their state encodings by value, so you must change
the harness with any rename or reordered state in the control unit, the counter cache or the write-out.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Group
     - Invariants
   * - Read list
     - The write-out's read pointers and count agree. The count equals the reads open on the bus, plus one waiting on AR, plus one
       whose last beat is still in the response register. The harness's beat counter is 0 while no read is open, and the error
       beats that answer a fill during a stop run only while the list is empty.
   * - Halt
     - The control state is one-hot, and a pending drop, ``HALT_WAIT`` and ``DROP`` come with the halt. In ``KEY_LOAD`` and
       ``KEY_WAIT`` under a halt whose drop is done, the read list, the error beats and the write burst are empty, the sequencer is
       idle, both fill registers are free and the prefetcher is in ``LOOK``.
   * - Sequencer
     - Stages 2 and 3 are empty outside ``IDLE``. A flush sequence runs only during a counter flush or a halt, or sits in ``DONE``
       while control is in ``QUIET``. From ``VICTIM`` to ``INSTALL`` of a miss the work register is full, except during a stop or a
       counter flush. In ``QUIET`` each fill register is free, installed or held by the pipeline for its miss.
   * - Merge read
     - At most one is in the list. Outside a stop it is there only while ``merge_issued_q`` is set and ``merge_done_q`` is clear,
       ``merge_issued_q`` implies a merge line at the head, and a metadata burst runs only after that line's merge read is done.
   * - Fill registers
     - Each register has at most one live read, and only while it is reading. A waiting register has counted no beat. For the oldest
       live read, the beats counted in the counter cache and on their way to it equal the beats it brought on the bus. A later live
       read has none counted.
   * - Dropped reads
     - Outside a stop and outside ``COUNTER_FLUSH`` and ``QUIET``, at most one dropped read is in the list. The pipeline then waits
       in ``WAIT_FILL`` on its work register, whose read is still to come or is newer than the dropped read, and the other register
       is waiting, reading or full. In ``COUNTER_FLUSH`` and ``QUIET`` at most two dropped reads are in the list, the prefetcher is in
       ``LOOK``, and either both registers are free or the pipeline waits on one and the other is free. Outside a stop, merge
       reads, dropped reads, live reads and waiting registers add up to four at most.

``make read-limit-bound-two`` runs the same job with the bound lowered to two reads (task ``bound_two``, a bounded run of 32 cycles)
and passes only if that fails. It does, in 161 s, with a trace of 26 cycles that puts three reads in flight, and every invariant
holds along that trace.
