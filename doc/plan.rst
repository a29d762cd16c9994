Protected writeback engine: design plan
========================================

``pwe`` sits at the GPU's display-surface write port. It takes compressed 16-byte sectors from the compressor, encrypts each one in counter
mode with AES-128 of its sector address and its block's 56-bit write counter, and writes the ciphertext to DRAM over AXI. The counters
live in memory and are cached in a two-way counter cache. Per-block compressed sizes are gathered into 64-byte metadata lines and
encrypted like data. The scheme follows *Common Counters: Compressed Encryption Counters for Secure GPU Memory*, Section I (counter-mode
encryption with per-block counters held in a counter cache), without the common-counter compression of its later sections.

The block is one flat level, ``pwe``, on ASAP7 at 1.1 GHz, with nine SRAM macros and an L-shaped outline. The 256x128 SRAM is not in the
memory release, so the build removes it from the macro list and every memory is built from 256x64 and 64x28 macros. What you see at the
ports and registers is specified in the interface document. This plan gives the structure behind it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - everything but the ring node and the ring half of the configuration transfer
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - ring node, snapshot, commit handshake, status capture

The clocks are asynchronous. Three signals cross between them: the commit request and acknowledge, the status request and
acknowledge, and the core reset pin into the ring domain. Each goes through a two-flop synchronizer (``pwe_sync``). The snapshot and the
status word are held stable while their request is high, so they cross as qualified data.

Each clock has its own reset pin. ``pwe_reset_sync`` asserts its output asynchronously and releases it after two edges of its clock. Its
two flops are the only ones with an asynchronous clear. Every other flop has a synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset. In ``scan_mode`` the synchronizers pass the reset pin straight through, so a tester controls reset directly. Two more
synchronizers on ``rst_n`` serve only the port gating, one for the AXI and compressor handshakes and one for ``fence_ack``. The core
reset reaches about 12,000 flops, and its buffer tree would otherwise sit between the reset pin and every gated port.

The minimum reset lengths follow from the synchronizers. The core reset must reach the ring domain through ``pwe_sync`` (two
``ring_clk`` edges) and set the core-reset flag (one more), and the core's own synchronizer needs two ``clk`` edges before the
synchronous resets act. That gives 3 ``ring_clk`` cycles and 3 ``clk`` cycles, and the interface asks for 4 of each to leave one cycle
of margin for the asynchronous phase. ``ring_rst_n`` needs 3 ``ring_clk`` cycles by the same count and is specified at 4.

Two modes are signed off. In ``func`` both clocks run at speed with ``scan_en`` and ``scan_mode`` at 0. In ``shift`` both are 1 and both
clocks run at 10 ns. Clock gates are the kit's ICG cell behind ``pwe_clock_gate``, whose test enable is ``scan_en``, so every gated
register shifts.

There are 16 scan chains. Chains 0 to 14 hold ``clk`` flops and chain 15 holds ``ring_clk`` flops, so no chain crosses domains. No chain
ends on a synchronizer's first stage, and the reset synchronizers' flops are not scanned.

Data flow
---------

A sector is accepted at the west edge. Its data goes into the sector buffer and its request into the writeback queue. The counter
pipeline looks up and increments the block's counter and places the result in the resolved queue. The dispatcher hands one job per
sector, ``{sector address, counter}``, to the next AES engine in turn. The write-out XORs the keystream with the buffered plaintext and
issues the AXI write. Completion is in order.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Storage
   * - Ingress
     - ``pwe_ingress``
     - skid buffers, 64-entry writeback queue, resolved queue of 4 entries at two engines and 8 at three or four, all in flops
   * - Sector buffer
     - ``pwe_sector_buffer``
     - two 256x64 macros side by side (256 sectors of 128 bits)
   * - Counter cache
     - ``pwe_counter_cache``
     - two 64x28 tag macros, four 256x64 counter banks, valid, dirty and LRU flops
   * - Keystream
     - ``pwe_keystream``, ``pwe_aes_engine``, ``pwe_key_schedule``
     - 11 x 128 round-key flops, ``ENGINES`` engines
   * - Metadata assembly
     - ``pwe_meta_assembly``
     - one 256x64 macro (32 lines of 64 bytes), line tags and entry masks in flops
   * - Write-out
     - ``pwe_writeout``
     - 512-bit metadata staging register, counter-line buffer, outstanding-write tracking
   * - Ring and configuration
     - ``pwe_ring_node``, ``pwe_config_sync``
     - ring registers, snapshot, handshakes
   * - Control
     - ``pwe_control``
     - fence, key change and error halt
   * - Wrappers
     - ``pwe_sram_256x64``, ``pwe_sram_64x28``, ``pwe_clock_gate``, ``pwe_sync``, ``pwe_reset_sync``
     -

Writebacks
~~~~~~~~~~

The ingress merges a sector into the tail of the writeback queue when it directly follows the tail's last sector in the same block, so an
entry is ``{block, first sector, count}`` and 64 entries hold 256 sectors of whole blocks. The counter pipeline decides continuation
against its open-writeback register ``{block, next sector, counter}``. A data request that starts at the register's next sector of the
same block takes the register's counter without an increment, even when the earlier part of the writeback has already left the queue.
Any other data request is a new writeback and increments its block's counter. Metadata requests never touch the register. A key commit, an
error halt and a core reset clear it, and a fence does not.

Counter cache
~~~~~~~~~~~~~

The cache holds 128 lines of eight counters, two ways of 64 sets. For sector address ``A``, the line address is ``A[39:9]``, the set
``A[14:9]``, the tag ``A[39:15]`` (25 bits) and the counter index ``c = A[8:6]``. Way ``w``'s tag is in tag macro ``w`` at row ``set``.
Counter ``c`` of way ``w`` is in bank ``{w, c[0]}`` at row ``{set, c[2:1]}``, one counter per 64-bit word with the key ID in bits 63:56.
Both ways' candidate counters sit in different banks, so they are read in the same cycle and the bank mux after the read selects by
``c[0]`` and the way.

.. list-table:: Hit schedule (edge 0 accepts the sector)
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - sector captured in the ingress register
   * - 1
     - tag macros and the two candidate counter banks read (writeback queue bypassed when empty)
   * - 2
     - tag compare, way select and bank mux registered
   * - 3
     - 56-bit increment registered, into the bank's write register and toward dispatch
   * - 4
     - bank written from its write register, and the counter in the engine dispatch register (resolved queue bypassed when empty)

Each bank has a write register, so that the bank's write-data pins, with the SRAM's setup time and its derate, are driven straight
from a flop. The increment and the key-ID check sit between edge 2 and edge 3 and end at the write register, which is placed beside its
bank column. Installs write the banks through the same registers. A line's dirty bit is set at edge 3, when the write register loads.
Two requests for one block are therefore read four edges apart, one more than before.

The fill buffers stand outside the bank channel. A fill beat is registered as it arrives and lands in its buffer a cycle later, and an
install reads each row into a register beside the write registers a cycle before it loads them. The tag and valid bit are written at
the edge where the last row lands, and the replay reads at the next edge.

The pipeline has no forwarding. A request whose block is at edge 2, 3 or 4 waits at the read until the write has landed, and a read that
needs a bank being written in that cycle waits one cycle. A victim read-out and an install also wait for a write still at edge 4. A
dirty victim is read out in four cycles into the write-out's counter-line buffer and written as a 4-beat burst. Up to eight counter
writebacks can be outstanding, each with its line address.

Counter prefetch
~~~~~~~~~~~~~~~~

A surface compressed to one sector per block opens a new counter line on every eighth writeback. A blocking miss of about 52 cycles at
40-cycle memory then stalls the in-order pipeline, which resolves 8 writebacks in about 60 cycles while two engines consume them every
55 cycles (8 data and 2 metadata sectors at 5.5 cycles each). No queue depth hides this, so the cache fetches lines ahead of the
pipeline. The pipeline itself is unchanged, in order and with its hit schedule. This build has two engines, which need one sector per
6 cycles.

The prefetcher reads ahead in the writeback queue through a look-ahead port of the ingress, which returns the block of the entry at a
given distance behind the queue's front. The prefetcher keeps that distance, lowers it by one when the front is taken (never below 0),
and steps it forward past every entry whose line equals the last line it examined. A commit, an error halt, the drop of the queue and a
core reset set it back to 0. It uses only addresses already in the queue, so it never reads a
line that the stream does not ask for. For each new line it reads the tag macros at the line's set in a cycle when the pipeline does
not read them, compares both ways in the next cycle, and starts a fill when the line is neither valid in a way nor held by a fill
register and a fill register is free. The tag macros serve the pipeline's reads first, then install writes and the fence's sweep, and
the prefetcher last. A prefetcher that does not get them waits at its line. A tag write (an install) between the prefetcher's read and
its compare discards the result, and the read is made again.

One allocator serves the pipeline and the prefetcher. When both ask in one cycle the pipeline wins, and each request is compared
against the registers including the one allocated in that cycle, so that two registers never hold one line.

Each fill register holds the line address, a state and a 64-byte buffer. A register is held from its allocation until its line is
installed, and the prefetcher must allocate it a whole fill (about 52 cycles at 40-cycle memory) before the pipeline reaches the line.
The one-sector-per-block surface needs a new counter line every 10 sectors, which is ``120 / ENGINES`` cycles at the rated rate (60,
40 and 30). The package therefore sets ``FILL_REGISTERS`` to the lines that start within one fill time plus the full one that waits
for its install, ``ceil(52 / (120 / ENGINES)) + 1``, and adds one at three and four engines for the metadata line fetched ahead
(below). That gives 2 at two engines and 4 at three or four.

.. list-table:: Fill register states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Free
     - holds nothing and matches nothing
   * - Waiting
     - line allocated, its read not yet issued, because the line is in the outstanding counter-writeback table or the read channel
       is busy
   * - Reading
     - read issued, beats landing in the register's own buffer in order (the beats never go to the banks)
   * - Full
     - all four beats received without error
   * - Installed
     - the line has been written into a way. A request that matches it replays, and the register is free once no tag read older
       than the install is left in the pipeline

Reads are returned in the order in which they were issued, so the write-out keeps a list of its outstanding reads in order and hands
each fill beat to its register. A fill read is issued only while its line is not in the outstanding counter-writeback table. A
register that is cancelled while its read is on the bus is free at once: the write-out marks that read in its list, collects its
beats and discards them.

The pipeline installs a line when it reaches the line's first request, never earlier. At edge 2 a request that misses in both ways is
matched against the fill registers:

* A Full register installs. The request and every younger one are flushed into the replay buffer, as after a blocking miss. Only now is
  the LRU way chosen as victim, after any write still at edge 4 has landed, so the victim's dirty bit is current. A dirty victim is
  read out to the write-out's counter-line buffer, and then the register's buffer is written into the way's two banks in four cycles,
  followed by the tag and valid bit. The register becomes Installed, and the requests replay from edge 1.
* An Installed register makes the request replay, because it read the tags before the install.
* A Waiting or Reading register makes the pipeline wait. The requests are flushed into the replay buffer as above and replay from
  edge 1 after the install.
* With no matching register, the pipeline starts the fill itself in a free register and then waits as above. This is the blocking
  miss, which the prefetch only shortens. When neither register is free, both hold lines further down the queue, which the pipeline
  cannot reach first. The pipeline then cancels the register that was allocated last, which is free at once, takes it, and the
  prefetcher starts again from the front of the queue. Without this the
  pipeline would wait for ever on a line that was present when the prefetcher passed it and was evicted before the pipeline came.

An Installed register keeps matching its line until no tag read older than the install is left in the pipeline, so a request that read
the tags before the install never fetches the line a second time into the other way. Because nothing is evicted
before the pipeline reaches the line, a line that a request ahead of it still needs is never displaced early.

A victim's line enters the outstanding counter-writeback table as soon as it leaves the banks, before its AW is accepted, and stays until
its write response. The table is the one that already holds eight counter writebacks. No fill read is issued for a line in the table,
so a fill never reads counters older than those that the cache last held.

A fill beat that returns an error halts the engine at once, as every error response does, and the halt cancels the register, so the
line is never installed. From the halt on, neither the prefetcher nor the pipeline starts a fill, and the drop of the queue cancels every
register again. A core reset frees every register and clears the write-out's list of outstanding reads, because the interconnect is
reset with the core and those reads never return.

A register can stay Full without a request ever installing it, for example when a continuing writeback takes the open-writeback
register's counter and makes no lookup. So the drain of a fence or a commit, once the queue and the pipeline are idle, cancels every
register before the counter sweep, and the prefetcher starts no fill while the drain holds the streams. The commit's own cancel then
finds every register free.

A metadata block's counter line is not in the writeback queue, so at three and four engines the prefetcher is also told of it ahead.
When the metadata assembly allocates a line, it adds the line's tag to ``meta_base`` over two cycles and drives the block on its
request lines while ``req_valid`` is low, with ``req_merge`` as the strobe, and a hint waits while a request is offered. On the
one-sector-per-block surface a line fills in 16 entries, so the hint comes about 48 cycles at four engines before the line's own
request. Every allocated line is written at its close or dropped, so the prefetcher still reads only lines that a request will ask
for. The counter cache holds the newest hint that differs from the last one, and the prefetcher takes it from ``LOOK`` ahead of the
queue. It keeps its distance while it works on the line, and the line goes through the same tag read, compare and decision as a queued
one. A halt, a drop, a counter flush and held streams (a commit or a fence) clear the hint. A reclaim restarts only the walk, and if
it takes the register of a metadata line, that line's request misses and fetches it as before. ``META_PREFETCH`` in the package is 1
at three and four engines and 0 at two, where the rate is met without it and the logic is left as it was.

Keystream
~~~~~~~~~

Each engine does one AES round per cycle. It loads ``block XOR K0`` in one cycle, runs rounds 1 to 10, and delivers round 10 into its
output register while it loads the next block, so a block takes 11 cycles. Jobs go to the engines strictly in turn and come back in the
same order. The round keys are expanded once per key change, one round per cycle, into 11 x 128 flops shared by all engines and gated
off outside expansion. Each engine registers its next round key one cycle ahead, so the 11-to-1 select and the wire from the store have
a cycle of their own. A metadata merge issues eight jobs: the four sectors under the line's previous counter to decrypt the copy read
back, then the four under the new counter.

With three engines the keystream rate is one sector per 3.67 cycles, against the requirement of 4. The margin rests on the 11-cycle
engine and on the resolved queue, which holds four writebacks at two engines (up to 16 sectors, 88 cycles of engine work) and eight
at three or four, so that a counter miss of about 52 cycles at 40-cycle memory is hidden.

Metadata and write-out
~~~~~~~~~~~~~~~~~~~~~~

Open metadata lines live in one 256x64 macro, line slot ``s`` at rows ``8s`` to ``8s+7``, found by a fully associative table of 20-bit line
tags with a 16-bit entry mask each. Entries are merged by read-modify-write of their row. A closing line is copied in eight reads into the
write-out's 512-bit staging register, so the macro row is free at once and the line's four sectors can finish on consecutive cycles.
One line is staged at a time.

The write-out keeps the descriptors of dispatched writebacks in AW order. For a data sector it reads the plaintext one cycle ahead from
the sector buffer, whose reads have priority over writes, and registers the XOR with the keystream into ``axi_wdata``. For a partial
metadata line written under a counter other than 1, it first waits for every earlier write response, reads the line back, decrypts it,
fills in the missing entries and then encrypts and writes it. Counter lines from the cache are written between sector writes. Write
responses retire an outstanding-write count (up to 32).

Fence, key change and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control unit runs one drain for a fence and for a commit. It holds both streams, waits for every unit to go idle, closes every open
metadata line, waits again, waits for every fill register to be free, writes back every dirty counter line, and waits for every response. The counter writebacks start only after
the last metadata write has taken its counter. A fence then raises ``fence_ack``. A commit invalidates the counter cache, expands the new
key and resumes. An error response raises ``halted`` at once. The dispatcher stops, the write-out issues nothing more, and once the
engines have emptied, every undispatched writeback, every open metadata line and every counter line is dropped.

Ring and configuration
~~~~~~~~~~~~~~~~~~~~~~

The ring node registers each word in and out. Writing ``CONTROL`` checks the commit rules, copies the registers into a snapshot that has no
reset, and starts a four-phase transfer into the core. The core copies the snapshot at once and acknowledges, so the transfer is short and
a ring reset in the middle of it leaves the snapshot intact. The ring node keeps the last committed key, ID and counter base, and a
core-reset flag set from the core reset pin, through a ring reset. Core status returns over a second handshake that runs continuously, and
the ring node discards status taken before a core reset has ended. The flag is cleared when the ring node sees the core acknowledge a
commit, or when the returned status shows a key, whichever the ring node sees first. Because the core loses its key in a core reset, a
key in the status always comes from a later commit.
``CORE_RESET`` reads 0 whenever that status shows a key, so it is never set beside ``KEY_VALID``.

Floorplan
---------

The outline is an L, the bounding box ``W x H`` less a notch over ``x`` from ``W/3`` to ``W`` and ``y`` from ``H/2`` to ``H``, where the
GPU's L2 slice sits. The short arm is the north-west column, ``W/3`` wide, and its top edge is the north stub. The die is the bounding box,
with the notch blocked for placement and on every routing layer, and the LEF view shows the L.

.. code-block:: text

    +---------+
    | counter |   notch (L2 slice)
    | cache   |
    | ring    |
    +---------+---------------------------------+
    | ingress | write-out | engines              |
    | sector  | AXI       | key store over them  |
    | buffer, |           |                      |
    | metadata|           |                      |
    +---------+---------------------------------+
      west: compressor        south: AXI

The four counter banks form a 2 x 2 block in the short arm. The two columns are mirrored, so their pin edges face a shared channel of
about 19 um that holds the tag compare, bank mux and increment. The two tag macros sit inside the channel, one above the other at its
north end, so the channel's south mouth stays open on every layer for the wires to the south arm. A 256x64 macro
is 16.72 x 42.0 um with every pin on one 42 um edge on M4, so every macro stands upright (R0 or MY) with a pin channel in front of it. The
bank block is then about 2 x 16.7 + 19 plus halos, about 56 um wide, and two macros plus halos, about 92 um tall, which sets ``W/3`` and
``H/2`` from below. The sector-buffer pair and the metadata macro sit along the south edge from the south-west corner eastward, between
the ingress and the write-out. The engines sit in a row along the south arm with the round-key store between them and the notch edge.

The bank channel holds the counter cache's cells alone and is placed at no more than 45% density, so that the banks' pins can be
reached. The rest of the core west of the notch edge, from the south macros' halo to the north edge, is held to the same density:
the counter cache's and the ingress's wiring there needs about twice the tracks per area of the south arm's east part, and at the
placer's 60% target it overflowed (run record "Closure runs", section "Where the wiring crowds").

The outline is sized for 46% utilization of the area left by the macros, their halos and the notch. The measured outline is recorded in
the README with the run that gave it.

Pins are placed by interface: the compressor ports on the west edge, the AXI ports on the south edge with ``clk`` and ``rst_n`` in its
middle, and the ring, fence and test ports on the north stub. Bus bits keep ascending order along their edge. The pin order is written
in the flow's pin script.

Power grid
----------

Rails run on M1 and M2 and straps on M8 and M9, joined through via stacks, with M5 straps over the macros' M4 pins. Signals route on M1 to
M7. The static drop limit is 3% per rail, with each 256x64 macro at 3 mW and each 64x28 at 1 mW (estimates), fed at the ends of the M8 and
M9 straps on the outline.

Timing budgets
--------------

.. list-table:: Budgets at the slow corner, 909 ps
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget
   * - Input port to first register
     - 909 - 364 - 27 = 518 ps (compressor), 427 ps (AXI), 473 ps (fence)
   * - Ring port to register at 4 ns
     - 4000 - 1600 - 27 = 2373 ps
   * - AES round with a table S-box
     - clock to Q 76, S-box about 10 levels, MixColumns 3 XOR levels, key XOR, two muxes, wire, 5% derate, setup 25 and uncertainty 27:
       about 815 ps with LVT cells
   * - SRAM read to registered way select
     - 218 ps plus 10% derate for the typical-only view, 25-bit compare, two muxes: about 690 ps

SLVT cells are limited to 25% of the instances and LVT is unrestricted. The compact S-box (14 to 16 levels) does not fit one cycle. If a
table-S-box round still misses at placement, the round is cut after SubBytes and each engine interleaves two blocks, which keeps 11
cycles per block.

Sizing
------

``ENGINES`` (2 to 4, in ``pwe_pkg``) is the sizing parameter. The cell estimate per unit is below. Placement and the clock tree add
about 6,800 buffers for SRAM input hold, scan hold, ports and the tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells
   * - Ingress and queues
     - 5,500
   * - Counter cache
     - 3,500
   * - Keystream, per engine
     - 8,400 (compact S-box) to 13,500 (table S-box)
   * - Key schedule and store
     - about 3,000
   * - Metadata assembly
     - 3,000
   * - Write-out
     - 2,500
   * - Ring, configuration and control
     - 1,500

The first synthesis at three engines measured 88,605 cells. An engine with the table S-box is about 12,000 cells and the key schedule
with its store about 5,700, and the flop queues came out two to three times their estimates. ``ENGINES`` is therefore 2, the count
nearest the plan, and the placed design is about 82,000 cells. The planned size of this level is corrected to about 80,000 cells. The
table S-box is kept, because the composite-field form missed the round at unit synthesis. The runs behind these figures are named in
the README.

Storage sizes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 starts placement at 12,945 um2 of cells, and 46% of the free area allows 10,340 um2. Most of the excess outside the
engines is flop storage, so every structure of about 300 bits or more outside the macros is sized again here from the rate and the
latency that it serves. A flop bit costs 0.365 um2 after the scan swap. The area saved also counts the read select and the compare
logic of each entry that goes, at about 0.06 um2 per bit and port. These areas are estimates, not a synthesis result.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Structure
     - Release 1.0 bits
     - Release 1.1 bits
     - What sets the size
   * - Writeback queue store (``WRITEBACK_DEPTH`` 64)
     - 63 x 39
     - 63 x 39
     - whole blocks must fill the sector buffer while the write address channel is stalled
   * - Round-key store
     - 11 x 128
     - 11 x 128
     - the round keys are held in flops (Lilongwe-PWE: Statement of Work, Scope of function)
   * - Metadata line tags and entry masks (``META_LINES`` 32)
     - 32 x 36
     - 32 x 36
     - 32 open metadata lines (Lilongwe-PWE: Statement of Work, Scope of function)
   * - Fill buffers (``FILL_REGISTERS``)
     - 2 x 512
     - 2 x 512 at two engines, 4 x 512 at three or four
     - counter lines in flight on the one-sector-per-block surface
   * - Resolved queue (``RESOLVED_DEPTH``)
     - 8 x 97
     - 4 x 97 at two engines, 8 x 97 at three or four
     - engine work that covers a blocking counter miss
   * - Counter-line buffer
     - 4 x 128
     - 4 x 128
     - a victim is read out in four cycles whatever the write channel does
   * - Metadata staging register
     - 512
     - 512
     - frees the line's macro slot at once and sends its four sectors back to back
   * - Write-out descriptor queue
     - 8 x 41
     - 8 x 41
     - writebacks between dispatch and their last write beat, one sector each in the worst case
   * - Counter-writeback table (``COUNTER_WRITEBACKS``)
     - 8 x 35
     - 8 x 35
     - victim lines between their first beat and their write response (four would do, but the start reached 46% without it)

The resolved queue lets the engines keep working while the pipeline waits on a blocking miss of about 52 cycles at 40-cycle memory.
Two engines take a sector every 5.5 cycles, so 52 cycles need 10 sectors, which is three whole-block writebacks. At two engines
``RESOLVED_DEPTH`` is 4, which holds 16 sectors or 88 cycles of work. At three and four engines it stays at release 1.0's 8, the depth
at which the bench measures those builds. The package sets the depth from ``ENGINES``. On the one-sector-per-block surface neither 8
nor 4 entries cover the miss at two engines (44 and 22 cycles), and the counter prefetch hides it instead.

On the one-sector-per-block surface every install evicts a dirty line, one for every 10 sectors or about 55 cycles at two engines.
A write response returns about 40 cycles after its burst, so on average fewer than one entry of the counter-writeback table is in
use, and four entries would leave room for stalls of the write channels. The table stays at eight, because the start of placement
reached 46% with the resolved queue alone, and the recovery stops there. Eight entries do not limit a fence's sweep either. The single
counter-line buffer sends one line about every 10 cycles (four cycles of read-out, then four beats), and a write response returns about 40
cycles after its burst, so no more than five counter writebacks are outstanding. At 40-cycle memory without back-pressure a sweep of 128
dirty lines takes about 1,350 cycles, 10 for each line and the last response.

The writeback queue cannot shrink. With the write address channel stalled, the stream stops once the writeback queue, the resolved
queue and about one more writeback are full, so it accepts about ``4 x (WRITEBACK_DEPTH + RESOLVED_DEPTH + 1)`` sectors of whole
blocks, and the 256 sectors that the sector buffer holds need the two depths to add up to at least 63. Its two copies of the next
queue state also stay, because they keep the late ``wbq_ready`` to one select in front of the queue registers, on the path that closed
last.

.. list-table:: Top-level testbench, every bench run
   :header-rows: 1

   * - Depths (writeback, resolved, counter writebacks)
     - Workload cycles per sector
     - One sector per block
     - Hit latency
     - Sectors accepted, channel stalled
     - Runs passed
   * - 64, 8, 8 (release 1.0 sizes)
     - 5.513 (11.0)
     - 5.702 (11.4)
     - 5
     - 260
     - 12 of 12
   * - 48, 4, 4
     - 5.513 (11.0)
     - 5.834 (11.7)
     - 5
     - 213
     - 11 of 12 (``test=hit`` fails)
   * - 64, 4, 4
     - 5.513 (11.0)
     - 5.832 (11.7)
     - 5
     - 260
     - 12 of 12
   * - 64, 4, 8 (release 1.1 sizes, with the clock gates)
     - 5.513 (11.0)
     - 5.832 (11.7)
     - 5
     - not read
     - every run passed

The first three runs were made on the RTL of commit 4d777d6 with only the depths and the table's pointer width changed, and the last
on commit 4bacb78 by the sign-off's bench check. The figures in
parentheses are cycles per sector times the two engines, against the limit of 12. The one-sector-per-block surface
gives up 0.13 cycles per sector and keeps 0.17 of room against the 6 cycles that two engines may take.

The release 1.1 sizes remove 388 bits from the resolved queue, about 142 um2 of flops and about 165 um2 with the read selects and the
row gates. The two runs with four counter writebacks above also had the table at four lines, which release 1.1 does not take. This
is the smallest of the three parts of the area recovery. The clock gates by row and the second mapping with fractional-drive cells
carry most of it, and the 46% target holds only once the placed netlist meets it.
