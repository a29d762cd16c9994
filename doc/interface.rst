Interface of the protected writeback engine
============================================

The protected writeback engine ``pwe`` encrypts compressed 16-byte sectors in counter mode and writes them to DRAM over AXI. Each 64-byte
block of memory has a 56-bit write counter, stored in a counter region in memory and cached inside the engine. The keystream for a sector is
AES-128 of its address and its block's counter. Per-block compressed sizes arrive on a second stream, are gathered into 64-byte metadata
lines and are encrypted like data. Keys and configuration arrive on a register ring that runs on its own clock.

This document gives what you see at the ports and registers. It is written so that a testbench can be built from it alone.

Ports
-----

All ports of the core interfaces are sampled and driven on the rising edge of ``clk``. The ring ports use ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cmp_sec_valid``, ``cmp_sec_ready``
     - in, out
     - 1
     - ``clk``
     - Sector stream handshake
   * - ``cmp_sec_addr``
     - in
     - 40
     - ``clk``
     - Byte address of the sector; bits 3:0 are ignored
   * - ``cmp_sec_data``
     - in
     - 128
     - ``clk``
     - Plaintext sector, byte 0 in bits 7:0
   * - ``cmp_meta_valid``, ``cmp_meta_ready``
     - in, out
     - 1
     - ``clk``
     - Metadata stream handshake
   * - ``cmp_meta_data``
     - in
     - 32
     - ``clk``
     - Metadata entry ``{entry[23:0], size[7:0]}``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - mixed
     -
     - ``clk``
     - AXI4 write channels: ``awaddr[39:0]``, ``awlen[7:0]``, ``wdata[127:0]``, ``wlast``, ``bresp[1:0]``
   * - ``axi_ar*``, ``axi_r*``
     - mixed
     -
     - ``clk``
     - AXI4 read channels: ``araddr[39:0]``, ``arlen[7:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``
   * - ``fence_req``, ``fence_ack``
     - in, out
     - 1
     - ``clk``
     - Fence request and acknowledge, four-phase
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 250 MHz (4 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ``ring_clk``
     - Ring input word
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ``ring_clk``
     - Ring output word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - Scan chain inputs and outputs; chain 15 is clocked by ``ring_clk``

Every input is registered inside the block. The valid/ready inputs have skid buffers, so ``cmp_sec_ready`` and ``cmp_meta_ready`` do not
depend on the same cycle's valid. Every ready and valid output is low while its domain's reset is asserted, from the cycle in which the
reset falls.

AXI uses one ID, INCR bursts and full 128-bit beats, with AxSIZE, AxBURST, AxCACHE, AxPROT, AxLOCK and AxQOS at the AXI4 defaults. The engine
writes three kinds of line:

.. list-table::
   :header-rows: 1

   * - Write
     - Address
     - Beats
   * - Data sector
     - sector address
     - 1
   * - Metadata line
     - ``meta_base + 64k``
     - 4
   * - Counter line
     - ``counter_base + (address[39:9] << 6)``
     - 4

It reads counter lines (4 beats) on a counter miss and metadata lines (4 beats) when it merges a partial line. ``axi_bready`` and
``axi_rready`` are high whenever the core is out of reset. The W beats of a write follow its AW in AW order, and a burst is never
interleaved with another.

Encryption
----------

A sector with address ``A`` is written as ``C = P XOR AES-128(K, B)``, where ``K`` is the current key and the 128-bit input block ``B`` is
``{source[7:0], 24'b0, A[39:4], 4'b0, counter[55:0]}`` with ``B[127:120]`` as the first byte of the AES state. The XOR is taken on 128-bit
vectors, and the first byte of the AES output is bits 127:120, as for ``B``. ``source`` is 0 for data and 1 for metadata. AES-128 is as
defined in FIPS-197, *Advanced Encryption Standard*.

Writebacks and counters
~~~~~~~~~~~~~~~~~~~~~~~

A block is 64 bytes (four sectors, ``A[5:4]``). A sector continues the current writeback of its block when, in the sector stream, it
directly follows the previous sector of the same block (sector index plus one, same block). Every other sector starts a new writeback.
Each new writeback increments its block's counter once, and every sector of the writeback is encrypted with the incremented value.
Metadata sectors do not belong to the sector stream and never break a writeback. A key commit, an error halt and a core reset close the
current writeback, so the next sector starts a new one. A fence does not close it.

A reader decrypts every sector of a block with the block's single stored counter. A writeback must therefore start at sector 0 of its
block. A writeback that starts at a later sector is still encrypted with a fresh counter, but the earlier sectors of that block are then no
longer decryptable with the stored counter.

The counter of block ``A[39:6]`` is word ``A[8:6]`` of the counter line at ``counter_base + (A[39:9] << 6)``, taken modulo
2\ :sup:`40`. A counter line holds eight 64-bit words ``{key_id[7:0], counter[55:0]}``, word ``i`` at byte ``8i`` (little endian, so beat
``b`` carries words ``2b`` in bits 63:0 and ``2b+1`` in bits 127:64). A stored word whose key ID differs from the current key ID reads as
counter 0. A counter line is written back whole, with all eight words under the current key ID and each word of another ID as counter 0.
A new key with a new ID therefore starts every counter again at 1 without clearing memory. Counter lines reach memory only when the
engine evicts them or at a fence or key commit.

The counter is a 56-bit sum that wraps to 0. Software must commit a new key before any counter reaches 2\ :sup:`56` - 1.

Key ID 0 is reserved as invalid and a commit with ID 0 is refused. Software must fill the counter region and the metadata region with zeros
before first use and whenever a key ID is reused with a new key value. A key value may be committed again only with its own key ID and
counter base, and only if no other key ID has used that counter region or that metadata region since. Otherwise software must commit a
key value that was never committed before, in this context or any other. The engine refuses the cases that it can detect (see Commit
rules).

Metadata
~~~~~~~~

A metadata entry ``{e[23:0], size[7:0]}`` stores the whole 32-bit word at ``meta_base + 4e``. Line ``k = e[23:4]`` holds entries ``16k`` to
``16k+15`` at ``meta_base + 64k``, and it is written as one 4-beat writeback of its block with source 1. The engine keeps 32 lines open. A
line is written when its 16 entries are present, when a 33rd line needs its place (the least recently used open line, by a tree
pseudo-LRU, is written), and at every fence and key commit. A line written before it is full is merged with its copy in memory: if the
line's counter under the current key is not 0, the engine reads the line back (after every earlier write has its response), decrypts it
with that counter and fills in the entries that it has not received. Entries never written under the current key read as zero. The last
value received for an entry wins.

Fence
-----

``fence_req`` is a level. Sectors and entries can still be accepted at the first two edges that sample ``fence_req`` high, and they belong
to the fence. From then on, while ``fence_req`` is high, both streams are held (ready low). The engine finishes every accepted sector,
writes every open metadata line, writes back every dirty counter line, waits for every write response and then raises ``fence_ack``.
``fence_ack`` is low from the second edge after the first edge that samples ``fence_req`` low, and the streams then resume. The current
writeback stays open across a fence. ``fence_req`` must not rise again before ``fence_ack`` has fallen.

Errors
------

A write or read response of SLVERR or DECERR halts the engine. From the third ``clk`` edge after the error response is sampled, both stream
readies are low and no new AXI burst is issued. A write burst that the engine had begun before that edge still completes, with correct data
and counter, however long the channels stall it. A counter fill with an error is not installed, writebacks that have not reached the engines
are dropped and counted in ``DROPPED``, and outstanding responses are still collected. Both streams are held while the engine is halted. A
fence during a halt completes, with ``HALTED`` and ``ERROR`` set in ``STATUS``. Only a commit with a different key ID leaves the halt.

Register ring
-------------

The ring carries 16-bit words. A frame is a header word ``{node[3:0], write, register[10:0]}`` with ``ring_in_first = 1`` followed by a data
word with ``ring_in_first = 0``. The data word of a frame is the next valid word after its header, whatever idle cycles come between. Each
word appears on the output exactly two ``ring_clk`` cycles after it enters. Frames for other nodes pass unchanged. The engine is node 3. A
write frame to node 3 stores the data word and passes unchanged. A read frame to node 3 passes with its data word replaced by the register's
value. A data word without its header is passed and ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Register
     - Name
     - Access
     - Function
   * - 0x000 to 0x007
     - ``KEY0`` to ``KEY7``
     - RW
     - Key bits ``16i+15 : 16i``; the key's first byte is ``KEY7[15:8]``
   * - 0x008
     - ``KEY_ID``
     - RW
     - Key ID in bits 7:0
   * - 0x009 to 0x00B
     - ``COUNTER_BASE0`` to ``2``
     - RW
     - Counter region base bits 15:0, 31:16 and 39:32; the engine does not use bits 5:0
   * - 0x00C to 0x00E
     - ``META_BASE0`` to ``2``
     - RW
     - Metadata region base, as above
   * - 0x010
     - ``CONTROL``
     - W
     - Writing bit 0 as 1 requests a commit; reads 0
   * - 0x011
     - ``STATUS``
     - R
     - See below
   * - 0x012
     - ``DROPPED``
     - R
     - Writebacks dropped by halts since the last applied commit. Each halt adds one for every writeback-queue entry, resolved-queue
       entry and open metadata line that it drops (a writeback split between the two queues counts in each), saturating at 65,535.
       A core reset clears it.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``KEY_VALID``
     - The core holds a key. The bit stays set while a fence, a commit drain or a halt holds the streams.
   * - 1
     - ``COMMIT_BUSY``
     - A commit is being transferred or applied
   * - 2
     - ``COMMIT_REFUSED``
     - The last commit request was refused, or a commit was cancelled by a core reset. Cleared by the next accepted request.
   * - 3
     - ``HALTED``
     - An error halted the engine
   * - 4
     - ``CORE_RESET``
     - The core was reset since the last applied commit
   * - 5
     - ``FENCE_ACTIVE``
     - Set from the first edge that samples ``fence_req`` high until ``fence_ack`` falls
   * - 6
     - ``ERROR``
     - An error response arrived since the last applied commit or core reset

Bits without a function read 0, except ``COUNTER_BASE0`` and ``META_BASE0`` bits 5:0, which read back as written. ``CONTROL`` bits 15:1
are ignored, and ``STATUS`` bits 15:7 read 0. Other registers read 0 and ignore writes.

At the rated clocks, a ``STATUS`` bit or ``DROPPED`` that the core changes reads on the ring within 16 ``ring_clk`` cycles of the change.
A bit that the ring node sets itself (``COMMIT_BUSY`` and ``COMMIT_REFUSED`` at a commit request, ``CORE_RESET`` at a core reset) reads
within 4.

Commit rules
~~~~~~~~~~~~

A commit copies ``KEY``, ``KEY_ID``, ``COUNTER_BASE`` and ``META_BASE`` into a snapshot and transfers it to the core. The core holds both
streams, drains every accepted sector under the old key, writes every open metadata line and every dirty counter line, waits for every
response, invalidates the counter cache, expands the new key and resumes. A commit during a fence waits for the fence, and a fence during
a commit is acknowledged after the commit. The commit request is refused, with ``COMMIT_REFUSED`` set and nothing changed, when:

* the key ID is 0;
* a commit is still being transferred to the core;
* the key ID equals the last committed ID and the core was reset or halted since that commit, because memory may then hold stale counters
  under that ID;
* the key value equals the last committed key but the key ID or the counter base differs.

The transfer to the core ends about 6 ``ring_clk`` cycles after the ``CONTROL`` write. A commit written after that is accepted and is
applied after the earlier one.

The last committed key, ID and counter base are those of the last commit that the core applied, and a refused or cancelled commit changes
nothing. They survive ``ring_rst_n`` alone and a core reset alone, and they are forgotten only when both resets are asserted together. No
sector or metadata entry is accepted before the first commit after a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``ring_clk`` cycles
     - Every core port goes idle at once. The key, the counter cache and every queue are lost, and no sector is accepted until a new
       commit. The AXI interconnect must be reset with the core. ``STATUS.CORE_RESET`` is set. A commit that the core has not yet
       taken is cancelled, with ``COMMIT_REFUSED`` set, and changes nothing. One that the core has already taken counts as applied.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring registers and the ring output are cleared (``ring_out_valid`` low), and the core keeps running on its key. A commit
       that the ring node accepted before the reset still completes. ``COMMIT_BUSY`` stays set until the core has applied or refused
       it, and ``COMMIT_REFUSED`` then shows whether it was refused. ``COMMIT_REFUSED`` and the last committed configuration survive a
       ring reset alone. Until the first status transfer after the release, within 16 ``ring_clk`` cycles, the core's ``STATUS``
       bits and ``DROPPED`` read 0.
   * - both
     - the longer of the two
     - As both, and the last committed key and ID are forgotten. The resets count as asserted together when both pins are low at
       once for at least 4 ``ring_clk`` cycles, and as separate when one pin rises at least 3 ``ring_clk`` cycles before the other
       falls. In between, either can happen.

Both resets are asserted asynchronously and released synchronously by two-stage synchronizers. A transfer on a port completes only if its
handshake was sampled before the reset fell. The logic behind a port leaves reset at the second rising edge of its clock after the reset
pin rises, so ready and valid outputs can rise from the third edge on. Ring words at the first two ``ring_clk`` edges after
``ring_rst_n`` rises are discarded. After a core reset no sector or entry is accepted until a commit. A fence raised then writes nothing.
It is acknowledged within 150 ``clk`` cycles, the time the counter cache takes to step through its 128 lines, counted from the later of
the third ``clk`` edge after ``rst_n`` rises and the first edge that samples ``fence_req`` high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Same block written back to back (one writeback)
     - One counter increment; every sector uses it
   * - Same block, two separate writebacks
     - Two increments; the second writeback's sectors use the higher counter
   * - Two blocks of one counter line, or of one counter set
     - Each block has its own counter; the order of their writes is the acceptance order
   * - Fill of a counter line whose writeback is still outstanding
     - The fill is issued only after that write's response
   * - Two entries of one metadata line, or to one word
     - The later entry's value is stored
   * - Merge read of a metadata line with writes to it outstanding
     - The read is issued only after every earlier write has its response
   * - Fence against a key commit
     - Whichever the core sees first completes first; the other follows
   * - Error response during a fence or commit drain
     - The engine halts; the fence still completes; the commit is applied if its key ID differs, else refused
   * - Sector writes against metadata and counter writes
     - Sector writes keep acceptance order among themselves; metadata and counter lines may interleave anywhere between them
   * - Each reset alone or both together
     - As in Resets

Performance
-----------

A counter hit takes five cycles from the cycle in which a sector is accepted to the cycle in which its incremented counter sits in the
engine dispatch register, counting the acceptance cycle. The engine and the write-out add a fixed 12 edges after the dispatch register,
so on an isolated hit the write beat is presented 16 edges after the accepting edge. A testbench measures the hit latency as the edges
from acceptance to the write beat, less 11.

With three AES engines, ``pwe`` writes one encrypted sector per 4 cycles or better, counting data and metadata sectors. With two
engines it writes one per 6 cycles or better, and with four one per 3. The rate holds for two surfaces, each written with its metadata:

* an incompressible surface written in sequence;
* a surface of one sector per block, which is sector 0 of every block in address order, with each block's metadata entry offered once
  its sector is taken.

The rate is measured from the first sector accepted to the last data or metadata write beat, against a memory with 40 cycles from AR to
the first R beat and from the last W beat to B, and with no back-pressure.
