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
     - Returning to an earlier key value under a new ID, or keeping the key and moving the counter base, restarts counters under a key
       already used, so a keystream repeats
     - serious
     - The interface requires a key value never committed before for every new ID or base; the ring node refuses a commit that keeps
       the last key with a new ID or base, the case it can detect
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
     - Not fixed in this plan: counter prefetch for queued writebacks is needed
     - ``compressed``, listed as open
   * - 16
     - A ring reset that falls after the core has taken a commit that follows a core reset, but before the ring node has seen the
       acknowledge, leaves ``CORE_RESET`` set beside ``KEY_VALID``, and the ring node then refuses a repeat of that key ID
     - minor
     - The ring-side flag is also cleared by a key in the core status, which a ring reset cannot hide, and ``CORE_RESET`` reads 0
       while that status shows a key. Status taken before a core reset ends is discarded, so the key comes from a later commit
     - ``resets``, ring unit testbench
