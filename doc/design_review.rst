Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each finding
below was shown with a failing case, and the plan was changed for it. A second set of cases came from a later reading of the plan. The
last column names the testbench run (``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A sequential incompressible surface at 40-cycle memory stalls the engines on every counter miss, about 4.2 to 4.4 cycles per sector
       at three engines against the limit of 4
     - serious
     - 8-entry resolved queue between the counter pipeline and the dispatcher, 11-cycle engines
     - ``workload`` (``FIGURE cycles_per_sector``, ``FIGURE engines``)
   * - 2
     - A partial metadata line written at a fence overwrites entries already in memory with zeros
     - serious
     - Entry mask per line, and a partial line is read back, decrypted with its current counter and merged
     - ``metadata``
   * - 3
     - Entries in column order open 32 lines with one entry each and the 33rd entry blocks the stream for good
     - serious
     - The least recently used open line is written, through the merge of finding 2
     - ``metadata`` (40 rows in column order)
   * - 4
     - A writeback that continues across a key commit reuses a counter under the new key, and a continuing sector has no counter once its
       queue entry has left
     - serious
     - Open-writeback register, closed by a commit, a halt and a reset, kept across a fence; a writeback must start at sector 0
     - ``fence``, ``commit``, ``model``
   * - 5
     - An error on a counter writeback or fill either reuses a counter on the next miss or blocks the miss for good
     - serious
     - Any error halts encryption under the current key; a failed fill is not installed; undispatched work is dropped and counted; only
       a commit with a different key ID leaves the halt
     - ``errors``
   * - 6
     - A ready output stays high for one edge after reset falls, and the transfer that completes there is lost
     - minor
     - Every ready and valid output is ANDed with its domain's synchronized reset
     - ``resets``, four-state reset simulation
   * - 7
     - At a square outline the short arm cannot hold the four banks and two tags
     - serious
     - H/W about 1.2, tags inside a 19 um channel, sector buffer and metadata macros on the south edge
     - floorplan check script, placed timing of the hit path
   * - 8
     - The round budget assumes a table S-box and the cell count a compact one
     - minor
     - Both forms kept by parameter; the choice is made from synthesis and placed timing, then ``ENGINES`` is set
     - first synthesis and placement records in runs/
   * - 9
     - The instance estimate leaves out about 6,800 hold, scan, port and clock buffers
     - minor
     - Buffers budgeted in the estimate
     - placed instance count in runs/
   * - 10
     - Metadata sectors finishing back to back need six reads of the single-port macro in three cycles
     - minor
     - The closed line is copied into a 512-bit staging register in the write-out
     - ``metadata``, ``workload``
   * - 11
     - Returning to an earlier key value under a new ID, keeping the key and moving the counter base, or returning to a key under its
       own ID after another ID has written back words of its counter lines, restarts counters under a key already used, so a keystream
       repeats
     - serious
     - The interface lets a key value be committed again only with its own ID and counter base, and only if no other ID has used
       that counter region or that metadata region since. Otherwise it requires a key value never committed before. The ring node
       refuses a commit that keeps the last key with a new ID or base, the case it can detect
     - ``commit``
   * - 12
     - A commit written while the core is in reset is taken on release without the stale-counter check, and reuses counters under the
       same ID
     - serious
     - A core-reset flag in the ring domain, set from the reset pin through a synchronizer, cancels a pending transfer and refuses the
       same ID; it survives a ring reset
     - ``resets``, ``commit``
   * - 13
     - A merge read of a metadata line can overtake the line's own earlier write, which is still waiting for its response, and returns
       the older ciphertext
     - serious
     - A merge read waits until every earlier write has its response
     - ``metadata`` (slow write response), message model
   * - 14
     - Key IDs wrap, so a counter word left under an old key with the same ID is taken as current and a merge decrypts garbage
     - serious
     - Key ID 0 is reserved and refused; software fills the counter and metadata regions with zeros before first use and before an ID is
       reused with a new key
     - ``commit``
   * - 15
     - A surface compressed to one sector per block misses on every eighth writeback, and the resolved queue then holds only 8 sectors of
       engine work, about 6 cycles per sector at three engines
     - serious
     - Counter prefetch into two fill registers that install at the pipeline's first request (see the table below)
     - ``compressed`` (``FIGURE cycles_per_sector``)
   * - 16
     - A ring reset that falls after the core has taken a commit that follows a core reset, but before the ring node has seen the
       acknowledge, leaves ``CORE_RESET`` set beside ``KEY_VALID``, and the ring node then refuses a repeat of that key ID
     - minor
     - The ring-side flag is also cleared by a key in the core status, which a ring reset cannot hide, and ``CORE_RESET`` reads 0
       while that status shows a key. Status taken before a core reset ends is discarded, so the key comes from a later commit
     - ``resets``, ring unit testbench

Counter prefetch
----------------

The prefetch for finding 15 was worked through twice. In its first form a fill reserved its victim way when it started and wrote its
beats into the banks. Cases P1 to P4 showed four ways in which that form lets memory hold a counter lower than one already used, so that
a later writeback reuses a (key, address, counter) triple. The specification then had fills land in a 64-byte buffer of their own and
install at the pipeline's first request. Cases R1 to R5 and M1 to M6 came from a reading of that specification and the requirements
alone, made apart from its writing, and the specification was changed for each. The prefetch cases run at the end of ``test=model``
and alone with ``+test=prefetch +seed=21``, because the sign-off takes at most twelve bench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Lines A, B and C share a set and A is LRU. A fill of C reserves A's way, a request for A ahead of it in the queue then hits A and
       writes n+1, and C's fill overwrites the way, so the next writeback of that block takes n+1 again
     - serious
     - No victim is chosen before the pipeline reaches the line; the fill waits in its own buffer
     - ``model`` (three lines of one set in the queue's window), counter-reuse check on every run
   * - P2
     - A request waits on a fill while a younger one has read the tags. The install frees the register, the younger one compares stale
       tags, misses, and fetches the line into the other way, so the line is valid in both ways
     - serious
     - After an install or a wait the waiting request and every younger one replay from edge 1; a register keeps matching until no
       older tag read is left; an overtaken prefetcher tag read is discarded
     - pipeline model, ``model`` (cold one-sector surfaces), ``compressed``
   * - P3
     - After a fence every victim is dirty. Two fills are issued and W is held off for 60 cycles, so a victim cannot leave the banks, and
       a fill's beats either overwrite its dirty counters or hang
     - serious
     - Beats land in the register's buffer, and the install waits for the victim to leave
     - ``compressed`` (AW and W held off after its fence), ``model`` (dirty victims under write back-pressure)
   * - P4
     - A victim evicted into the counter-line buffer while AWREADY is low is in no outstanding-write table, so a request for it fetches
       the old counters from memory
     - serious
     - A victim's line enters the outstanding counter-writeback table when it leaves the banks, and no fill reads a line in the table
     - message model, ``model`` (AWREADY held low across an eviction, then a request to the victim)
   * - R1
     - The prefetcher and the pipeline allocate a register for one line in the same cycle. One installs, the line is written and evicted,
       and the other, still Full with the old counters, installs them later
     - serious
     - One allocator serves both, the pipeline first, and compares each request against the register allocated in the same cycle
     - pipeline model, ``model`` (prefetch case R1), counter-reuse check on every run
   * - R2
     - A continuing writeback takes the open-writeback register's counter without a lookup, so the line prefetched for it is never
       installed and the next fence waits for ever on a Full register
     - serious
     - The drain cancels every register once the queue and the pipeline are idle, before the counter sweep
     - ``model`` (prefetch case: continuation whose line was evicted, then a fence)
   * - R3
     - After an error halt the prefetcher starts a fill that the halted write-out never issues, and a fence during the halt never ends
     - serious
     - No fill starts from the halt on, and the drop of the queue cancels every register again
     - ``model`` (prefetch case: error with new lines queued, then a fence)
   * - R4
     - A core reset turns a register whose read is on the bus into one waiting for beats that never come, because the interconnect is
       reset with the core
     - serious
     - A core reset frees every register and clears the write-out's list of outstanding reads
     - ``model`` (prefetch case: core reset with a fill's beats held off, then a fence within 150 cycles, a commit and a miss)
   * - R5
     - At three engines a metadata line that opens a new counter line still misses, about 4.0 to 4.1 cycles per sector on the
       one-sector-per-block surface against 4
     - serious at three engines
     - A cancelled read frees its register at once. At three and four engines the counter line of each new metadata line is fetched
       ahead, with one more fill register (design plan, "Counter prefetch"). Two engines leave it out, since their limit is 6 cycles
       per sector
     - ``compressed`` at two engines, and ``make bench-engines3`` and ``make bench-engines4`` (3.729 and 2.848 cycles per sector;
       ``meta_carry``, the same surface under a metadata base whose line index carries between byte groups, 3.731 and 2.855)
   * - M1
     - A commit that cancels the registers while the pipeline waits on a fill leaves the pipeline waiting
     - minor
     - The drain cancels leftovers only once the pipeline is idle, so the commit's own cancel finds every register free
     - ``model`` (prefetch case: commit while a miss waits)
   * - M2
     - A victim's dirty bit read before a write at edge 4 lands drops that write's increment
     - minor
     - The dirty bit is set at edge 3, and the victim is chosen after any write at edge 4 has landed
     - ``model`` (prefetch case: three requests in one set), pipeline model
   * - M3
     - A request that matches a register still marked Full after its install installs the line a second time
     - minor
     - An Installed state, whose match replays the request
     - pipeline model
   * - M4
     - The prefetcher's distance after a commit, a halt, a drop or a core reset is not defined
     - minor
     - Each sets it to 0, and it never goes below 0
     - ``commit``, ``errors``, ``resets``
   * - M5
     - The tag macros' single port is shared by the pipeline, installs, the sweep and the prefetcher with no order
     - minor
     - Pipeline reads first, then installs and the sweep, then the prefetcher, which waits at its line
     - pipeline model
   * - M6
     - The write register is said to give the wire a cycle of its own, but the increment and the wire to the register share a cycle
     - minor
     - The register is placed beside its bank column, so the bank's write pins are driven straight from a flop
     - sign-off ``slack``

   * - A1
     - The area budget counts the synthesized netlist, but the scan swap before global placement turns 14,638 DFFHQN (0.292 um2) into
       SDFH (0.365 um2), so placement starts at 12,945 um2, 57.6% of the free area, where the floorplan recorded 52.8%
     - serious
     - The floorplan records the start after the scan swap and global placement checks that figure against its netlist; the recovery
       is sized from 12,945 um2 (a cut of about 2,600 um2 to 10,340 um2)
     - ``make check-floorplan``, which fails on release 1.0's netlist without its pending row and on a record without the swap's area
       (``make check-floorplan-negative``); runs/area.rst
   * - A2
     - Fractional-drive cells chosen by unit land on the port paths and the paths that closed last (ingress, write-out, control), and a
       mapping per unit gives each side of a cross-unit path the whole ABC target
     - serious
     - The mapping stays flat, and only logic whose every path ends at an endpoint with at least 150 ps at SS on the routed database is
       mapped a second time with fractional-drive cells allowed
     - Synthesis of release 1.0's RTL with the second mapping: 351 um2 less. Placed and clock-tree timing of the netlist that
       combines it with the clock gates and the sizing against release 1.0's (runs/area.rst, "Release 1.1 attempts"); the list is
       still release 1.0's, and the combined netlist is not yet closed after the clock trees
   * - S1
     - Review of the storage sizes: with the resolved queue at four writebacks, three engines lose about 15 cycles of cover on each
       metadata-line miss that the prefetcher cannot see, and reach about 4.0 to 4.05 cycles per sector on the one-sector-per-block
       surface against the limit of 4
     - serious
     - ``RESOLVED_DEPTH`` is four at two engines and stays at eight at three and four (rtl/pwe_pkg.sv)
     - Not run: the testbench builds the design at two engines. At three and four engines the depth, and so the cover, is release
       1.0's
   * - S2
     - Review of the storage sizes: four engines with four writebacks hold 44 cycles of work, under the 52-cycle miss, and nothing tied
       the depth to ``ENGINES``
     - serious
     - As S1, the package sets the depth from ``ENGINES``
     - As S1
   * - S3
     - Review of the storage sizes: the sizing saves about 230 um2 and leaves the 46% target open, while the plan's Floorplan section
       says the outline is sized for it
     - serious
     - The plan now says that the sizing is the smallest of the three parts of the recovery, and that the target stays open until the
       placed netlist meets it
     - ``make check-floorplan`` on each run; runs/area.rst
