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
     - AXI memory with latency, random stalls, error injection and late responses
   * - ``tb/pwe_stream_source.sv``
     - Valid/ready source, used for the sector stream and the metadata stream
   * - ``tb/pwe_ring_master.sv``
     - Register ring master on ``ring_clk`` that also checks the pass-through of every word
   * - ``tb/bench.mk``
     - ``make bench``: builds the bench with Verilator and runs every run

``clk`` runs at the period given by ``+period_ns`` (0.909 ns at sign-off). ``ring_clk`` runs at 4.0 ns with a phase offset of 1.37 ns, so
its edges drift against ``clk``. The bench samples outputs at the rising edge and drives its inputs 100 ps after it, so that flops
behind a clock gate, which see the edge a moment later, still take the old values. The run sequences act at the falling edge of
``clk``.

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
   * - Every sector
     - The triple (key, sector address, counter) was never used before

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
sectors sit in two queue entries can count twice.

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
   * - Outstanding
     - At most 16 writes and 4 reads; W beats are buffered up to 8 ahead of their AW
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

Port checks
-----------

* Every ready and valid output of the core (``cmp_sec_ready``, ``cmp_meta_ready``, the AXI valids and readies, ``fence_ack``) is low at
  every edge while ``rst_n`` is low and at the first three edges after it rises. ``axi_bready`` and ``axi_rready`` are high from the sixth
  edge on.
* No sector or entry is accepted without a key, during a fence acknowledge or while halted.
* A fence raised in the first cycle after a core reset is acknowledged within 256 cycles and writes nothing.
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
       must apply in order.
     - findings 4, 11, 12 and 14, snapshot and commit handshake
   * - ``test=errors``
     - SLVERR on a sector write with a fence during the halt and ``DROPPED`` read, SLVERR on a counter-line writeback followed by a miss
       on its line, DECERR on a fill, refusal of the same ID and resumption with a new one, and an error in the drain of a fence, of a
       commit to a new ID (applied) and of a commit to the same ID (refused)
     - finding 5, error during a fence or commit drain
   * - ``test=metadata``
     - Full line then a single-entry rewrite, entries 0 to 7 and 8 to 15 across a fence, 120 entries in column order over 40 lines with
       eviction, a full line at idle, a merge read against a late write response, mixed traffic
     - findings 2, 3, 10 and 13
   * - ``test=resets``
     - Core reset, ring reset and both in traffic at random and at minimum lengths, a fence and frames in the first cycle after release,
       a commit written during a core reset, and a core reset in each of 10 ring cycles after a commit request
     - finding 6, reset requirements
   * - ``test=model``
     - The counterexamples of the counter cache models (SAME_BLOCK_STALL, BANK_STALL, CREDIT_CHECK, OPEN_AHEAD_CHECK, FILL_HOLD,
       MERGE_WAIT, HALT_ABANDONS_FILL, ZERO_ON_ID_REUSE), each in a clean set, and a fence against a miss
     - the counter cache models
   * - ``test=compressed``
     - 2048 blocks of one sector in sequence with their metadata, same limit as the workload
     - finding 15
   * - ``test=random`` with seeds 11, 12 and 13
     - Eight phases of random writebacks and entries with random stalls, latency and gaps, each ending in a fence, a commit or a drain
     - interactions

The minimum reset lengths are those of the interface document: 16 ns for ``rst_n`` (4 ``ring_clk`` cycles, longer than 4 ``clk``
cycles) and 4 ``ring_clk`` cycles for ``ring_rst_n``.

Running the bench
-----------------

``make bench`` builds ``build/tb/bench/Vpwe_tb`` and runs every entry from the repository root with ``+period_ns=0.909`` last, the way
sign-off does. Each log is ``build/tb/bench/NAME.log``. To repeat one run, give its plusargs to the binary, for example
``build/tb/bench/Vpwe_tb +test=commit +seed=4 +period_ns=0.909``. The clock gate cell comes from the kit's sequential cell file, read in
place from ``$FLOW_HOME``.

Runs that fail on the design as it stands are listed in ``tb/pending`` with their figure.

Results
-------

The table gives the results of ``make bench`` on the RTL with ``ENGINES`` = 2. The build takes about 30 s and all runs together about
3 s of wall time.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - ``cycles_per_sector`` 5.512, ``engines`` 2 (11.0 against 12)
   * - ``test=hit``
     - pass
     - ``hit_latency_cycles`` 5
   * - ``test=fence``, ``commit``, ``errors``, ``metadata``, ``resets``, ``model``
     - pass
     -
   * - ``test=compressed``
     - fail, pending
     - ``cycles_per_sector`` 7.073 at 2 engines (14.1 against 12), review finding 15
   * - ``test=random``, seeds 11, 12, 13
     - pass
     -

A fence raised right after a core reset is acknowledged after 143 cycles and writes nothing. Six checks were each seen to fail on a
copy of the bench with one fault put in: a counter off by one, a metadata entry dropped from the expected line, a wrong known answer,
error injection turned off, a frame for another node taken as one for node 3, and the reset window made one edge longer (the AXI
readies rise at the fourth edge after release). Three more were seen to fail on a copy of the RTL with one fault put in: the capacity
check when the ingress stops merging continuing sectors into the queue tail, the held-fence commit when a refused request overwrites the
snapshot, and the back-to-back commits when the core's copy of the key ID follows the snapshot after the commit was taken. The
read-after-write check of the memory model has not been seen to fail, since it
needs a design that reads too early.

What the bench does not check
-----------------------------

* ``DROPPED`` is checked only within the range above.
* How soon a fence after a core reset completes is bounded at 256 cycles. The interface gives 150 cycles.
* The spacing of a metadata line's four write beats is printed, not checked.
* A ring reset during a commit transfer and a commit with a new ID during a core reset are not run, since the interface leaves their
  outcome to ``STATUS``.
* Scan ports are tied off. Scan shift is covered by its own simulation.

Mutants
-------

CI runs the coverage and mutant checks on the eleven runs that pass, because both need every run to pass with no mutant on. The run on
commit 91e032e caught 29 of 30 mutants drawn over all modules and 16 of 20 in control logic, against bars of 26 and 14. These survivors
have no test yet.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Mutant
     - Change
     - Why it survives
   * - 1
     - Metadata victim select inverted for one slot
     - Another open line is written instead; memory still ends right
   * - 92, 96
     - Status handshake acknowledge stuck or inverted
     - No run resets the ring in the middle of status traffic
   * - 103
     - Ingress queue total behind the dropped count
     - ``DROPPED`` is checked only within a range
   * - 109
     - Write-out read limit stuck open
     - At most one fill and one merge read are in flight, so the limit may be unreachable (not proved)

