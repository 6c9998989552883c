Vertex compactor interface specification
========================================

The vertex compactor takes vertices on a 256-bit stream, codes them block by block into the parameter buffer through an
AXI4 write master, and sends one 64-bit descriptor for each block to the tiler. Software sets it up through a 32-bit
AHB-Lite slave on the fabric clock. The coded format is given in the implementation plan (Coded format). This
specification gives everything that can be seen at the ports and registers.

The block ships in two block-end rules. The base revision ends every block on a 64-byte boundary. The 32-byte
revision ends it on a 32-byte boundary for readers that fetch 32-byte sectors. It was first released as the ECO
revision, ``vertex_compactor-eco``, which reads the base revision's ID value. The ID revision,
``vertex_compactor-eco-id``, is the same 32-byte block with its own ID value, so that software can tell the size unit
from the registers. Everything below holds for every revision, except where the section on the ECO revision says
otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``vtx_valid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``vtx_ready``
     - out
     - 1
     - clk
     - Beat accepted when both are high
   * - ``vtx_data``
     - in
     - 256
     - clk
     - Eight FP32 components, component ``8k + i`` at bits ``32i+31`` to ``32i`` of beat ``k``
   * - ``vtx_beats``
     - in
     - 2
     - clk
     - Beats for each vertex less one (0 to 3), constant within a block
   * - ``vtx_last``
     - in
     - 1
     - clk
     - Last beat of the last vertex of a draw
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1, 1
     - clk
     - Descriptor handshake
   * - ``desc_data``
     - out
     - 64
     - clk
     - Block descriptor
   * - ``axi_aw*``
     - out
     -
     - clk
     - ``axi_awvalid``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]`` (constant 5), ``axi_awburst[1:0]``
       (constant 1, INCR), ``axi_awcache[3:0]``, ``axi_awprot[2:0]``; ``axi_awready`` in
   * - ``axi_w*``
     - out
     -
     - clk
     - ``axi_wvalid``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``; ``axi_wready`` in
   * - ``axi_b*``
     - in
     -
     - clk
     - ``axi_bvalid``, ``axi_bresp[1:0]``; ``axi_bready`` out
   * - ``ahb_hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ahb_hclk
     - Fabric reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ahb_hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ahb_hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     -
     -
     - Scan shift enable, scan mode, chain inputs (0 in functional use)
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - Chain outputs, ANDed with ``scan_mode``, so 0 in functional use

Every output comes from a register, except that ``vtx_ready`` and ``desc_valid`` are each the AND of a register and the
core reset register, and ``scan_out`` is gated by ``scan_mode``. Every input goes to registers, the ready inputs of the
output handshakes (``axi_awready``, ``axi_wready``, ``desc_ready``) through the few gates that decide whether the output
registers load.

Vertex stream
-------------

A vertex is ``vtx_beats + 1`` beats, beat ``k`` carrying components ``8k`` to ``8k+7``. Sixteen vertices form a block. A
draw is a sequence of vertices whose last beat has ``vtx_last`` set. A draw ends its last block early, and that block's
descriptor gives its vertex count. ``vtx_last`` on a beat that is not the last beat of a vertex is a stream error: the
vertex is still taken with its full beat count and the block closes after it.

``vtx_beats`` is sampled on the first beat of each block. A different value on a later vertex's first beat in the same
block sets the STREAM_ERROR event, and the block keeps its first beat count.

Either stream error raises the STREAM_ERROR event when its beat is written into the plane store. Behind a full store
that can be long after the beat was taken, but it is always before the block's first write address.

The stream may pause at any beat, also before a presented beat is taken (``vtx_valid`` low). ``vtx_ready`` may be low
at any time. After the core has been idle, ``vtx_ready`` rises two cycles after ``vtx_valid`` (a wake bubble). Right
after an enable the bubble is up to four cycles, counted from the later of the cycle in which ``vtx_valid`` rises and
the cycle that ends with the core's copy of its configuration. In steady state, a block of any beat count is accepted
at one beat a cycle while its planes code to at most 29 bits and write responses come within the times given under
AXI4 write master. Wider planes can cost a cycle each. A short block costs as many cycles inside as a full one
(``16 x (vtx_beats + 1)``), so a stream of very short draws runs below the beat rate.

Descriptor link
---------------

One descriptor is sent for each block, in block order, after the block's last write response. ``desc_valid`` stays high
with the same data until ``desc_ready`` is high, except that a core reset withdraws it and the end of a disable withdraws
descriptors not yet sent.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 34 to 0
     - Block address in 32-byte units (``axi_awaddr[39:5]`` of its first burst)
   * - 42 to 35
     - Block size in 64-byte units, padding included
   * - 47 to 43
     - Vertex count, 1 to 16
   * - 49 to 48
     - Beats for each vertex less one
   * - 50
     - End of draw (the block ended with ``vtx_last``, also when ``vtx_last`` came early)
   * - 51
     - Error: some write of this block had a SLVERR or DECERR response
   * - 63 to 52
     - Zero

The ECO revision counts the size in 32-byte units (see ECO revision).

AXI4 write master
-----------------

Blocks are written one after another from BASE upward, each at the address where the previous one ended. Each block is
written as INCR bursts of 32-byte beats (``axi_awsize`` 5, ``axi_awburst`` 1, ``axi_wstrb`` all ones) that end at every
512-byte address boundary and at the block's end. When a block has an odd number of coded words, one more beat of zeros
is written, so every block is a multiple of 64 bytes. The ECO revision writes no such beat. ``axi_awcache`` and
``axi_awprot`` come from AXI_ATTRIBUTES as the core copied it at the enable, also for bursts issued while the core
stops. Up to eight bursts are outstanding. The master gives W beats only for addresses already accepted, in order.
``axi_bready`` is high from the first burst address after a reset of both domains, and a core reset alone does not
lower it.

A block is written only if its end, the address after its last beat including padding, is at or below LIMIT. A block
that does not fit is not written: the master issues no further address and STATUS.FULL is set. The core still takes
beats until its buffers are full, at most 450 beats after the last beat of the block that does not fit, and then none
until it is disabled. The blocks that these beats form are dropped at the disable.

With ``axi_awready``, ``axi_wready`` and ``desc_ready`` high, full rate needs write responses within 40 cycles of
WLAST for one-beat vertices, 60 cycles for two-beat vertices and 75 cycles for three and four beats. The four
descriptor entries set the first figure and the eight outstanding bursts the others, because a block that starts off
the 512-byte grid takes up to five bursts.

A response of SLVERR or DECERR sets the error bit of its block's descriptor and the STATUS.AXI_ERROR event. The block is
still described.

Registers
---------

The slave decodes a 4 KB window (``ahb_haddr[11:0]``). It takes 32-bit accesses only. An access with ``ahb_hsize`` other
than 2 gets a two-cycle ERROR response and changes nothing. Addresses not listed read as zero and ignore writes. Writes to
read-only fields are ignored. The slave has no wait states for OKAY responses. A read returns the value that the register
will hold after the previous transfer, so a read right after a write or a clear returns the new value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0000_0801, or 0x0001_0801 in the ID revision
     - [7:0] version 1, [15:8] lane count, [19:16] block unit (0: 64 bytes, 1: 32 bytes)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY, [1] FULL, [2] AXI_ERROR (W1C), [3] STREAM_ERROR (W1C), [4] CORE_ENABLED, [5] CORE_IN_RESET
   * - 0x00C
     - BASE_LOW
     - RW when disabled
     - 0
     - [31:6] buffer base address bits 31 to 6
   * - 0x010
     - BASE_HIGH
     - RW when disabled
     - 0
     - [7:0] buffer base address bits 39 to 32
   * - 0x014
     - LIMIT_LOW
     - RW when disabled
     - 0
     - [31:6] buffer limit address bits 31 to 6
   * - 0x018
     - LIMIT_HIGH
     - RW when disabled
     - 0
     - [7:0] buffer limit address bits 39 to 32
   * - 0x01C
     - AXI_ATTRIBUTES
     - RW when disabled
     - 0
     - [3:0] AWCACHE, [6:4] AWPROT
   * - 0x020
     - WRITE_POINTER_LOW
     - RO
     - 0
     - [31:0] address of the next block, bits 31 to 0. It moves to a block's end when the master starts the block,
       ahead of the block's first address and its descriptor
   * - 0x024
     - WRITE_POINTER_HIGH
     - RO
     - 0
     - [7:0] address bits 39 to 32
   * - 0x028
     - BLOCK_COUNT
     - RO
     - 0
     - Descriptors sent since the core was enabled
   * - 0x02C
     - BYTE_COUNT
     - RO
     - 0
     - Bytes written since the core was enabled, padding included

"RW when disabled" registers take a write only while CTRL.ENABLE is 0, both as it is and as it will be after the
previous transfer, STATUS.CORE_ENABLED is 0, and at least 32 ``ahb_hclk`` cycles have passed since ENABLE was last 1.
A fabric reset restarts the count, so a configuration write is taken from the 32nd cycle after ``ahb_hresetn`` rises.
A write at any other time gets an ERROR response and changes nothing. The 32 cycles cover the status snapshot's lag, so
a short enable pulse that the core has taken can't be followed by a configuration change while the core copies it.
Software that has cleared ENABLE waits 32 ``ahb_hclk`` cycles, then polls STATUS until CORE_ENABLED reads 0, before it
writes the configuration.

BUSY is 1 while the core holds any vertex, coded word, burst or descriptor not yet sent. FULL is set when a block does
not fit below LIMIT (see AXI4 write master) and clears when the core has stopped after the disable, as CORE_ENABLED
falls.

WRITE_POINTER, BLOCK_COUNT and BYTE_COUNT keep their values after a disable until the next enable, and read zero after
a core reset. BYTE_COUNT counts W beats with all strobes set, 32 bytes each.

BUSY, FULL, CORE_ENABLED, WRITE_POINTER, BLOCK_COUNT and BYTE_COUNT are snapshots from the core domain and can lag the
core by up to 16 fabric cycles. While the core is in reset they keep the last snapshot from before it. The core takes
its next snapshot 15 core cycles after its reset ends, so they show its state after the reset (FULL, CORE_ENABLED, the
pointer and the counters zero) within those 15 core cycles and 16 fabric cycles. CORE_IN_RESET follows ``rst_n``
through a synchronizer. AXI_ERROR and STREAM_ERROR are set by events from the core and cleared by writing 1. An event
that arrives in the same cycle as the clear leaves the bit set.

Enable and disable
------------------

Software writes BASE, LIMIT and AXI_ATTRIBUTES, then sets CTRL.ENABLE. The core copies the configuration at the third
``clk`` edge after ENABLE rises, sets the write pointer to BASE, clears its block and byte counters and raises
CORE_ENABLED. It then takes vertices.

Clearing CTRL.ENABLE stops the core: ``vtx_ready`` falls, no new burst address is issued, the bursts already issued are
completed with their data and responses, every block whose descriptor has not been sent is dropped, and CORE_ENABLED falls.
The next enable starts again at BASE. ENABLE written 1 while the core still completes a disable takes effect when the
stop ends, if it is still 1 then. If it is cleared again before, no new session starts, and the write pointer and the
counters keep their values.

After a core reset the core stays disabled until it has seen CTRL.ENABLE low. If ENABLE was 1 through the reset,
software must write 0 and then 1, which it can see from CORE_ENABLED being 0 while ENABLE reads 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Both
     - Everything returns to its reset state. All outputs are low, except ``ahb_hreadyout``, which is high as AHB-Lite
       requires, and the constants ``axi_awsize`` and ``axi_awburst``.
   * - ``rst_n`` alone
     - The core domain resets. ``vtx_ready`` and ``desc_valid`` are low from the second ``clk`` edge after ``rst_n`` falls
       until the core is enabled again. Coded data and descriptors not yet sent are lost. The AXI port is not reset: a
       raised AWVALID or WVALID holds its payload until accepted, every beat of an accepted burst is still sent (with
       ``axi_wstrb`` zero once its data are lost, ``axi_wlast`` in place), ``axi_bready`` does not fall, and no new
       address is issued until all owed beats are sent and all responses are in. Responses to such bursts are not
       reported. An address raised at the edge at which the reset takes effect, loaded from the state before it, is
       still issued, and its beats are owed like the others.
       STATUS.CORE_IN_RESET reads 1, and the core stays disabled afterward until ENABLE has been seen low.
   * - ``ahb_hresetn`` alone
     - The register file resets, so CTRL.ENABLE is 0 and the core stops as for a disable. BASE, LIMIT and
       AXI_ATTRIBUTES clear once ENABLE has been 0 for two fabric cycles, so after a reset that comes while ENABLE is
       1, or in the first cycle after it falls, they can read their old values for up to two cycles after the reset.
       This keeps the core's copy of the configuration whole. The sticky bits clear, and no event is created by the
       reset itself. The snapshot fields read their reset values until a snapshot whose request reaches the fabric
       after the reset has crossed, within 16 fabric cycles. A request that the fabric sees during the reset is not
       copied. The slave takes an access in the first cycle after ``ahb_hresetn`` rises.

No port accepts a transfer while the logic behind it is in reset.

Scan mode
---------

With ``scan_mode`` high and ``scan_en`` low the block runs as in functional use, except that SRAM writes are blocked and
the core reset follows ``rst_n`` without the synchronizer. ``vtx_ready`` and ``desc_valid`` are low from the moment
``rst_n`` falls, and the core leaves reset at the first ``clk`` edge after ``rst_n`` rises. A beat accepted while
``scan_mode`` is high is not stored, so its block's coded data are undefined. With ``scan_en`` high the flops form the
eight scan chains and shift on every clock edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read right after a write to the same register
     - Returns the written value
   * - A W1C write and an event on the same sticky bit in one cycle
     - The bit is 1
   * - Configuration written while enabled or while the core still reports enabled
     - ERROR, no change
   * - An access of the wrong size
     - ERROR, no change
   * - A core reset between an accepted AW and its WLAST
     - The remaining beats are sent with zero strobes, the responses are taken, no descriptor is sent for the block
   * - A core reset with AWVALID high and AWREADY low
     - AWVALID and its address stay until accepted, and the burst's beats are owed
   * - Descriptor backpressure
     - A block holds one of four descriptor entries from its first address to its descriptor handshake. With four
       entries held the master starts no new block, the queue fills, and ``vtx_ready`` falls
   * - Two error responses in close succession
     - AXI_ERROR is set once; both descriptors carry the error bit
   * - SRAM read and write of one address in one cycle
     - Never happens: the schedule reads a granule only after its last write and writes it only after its last read

ECO revision
------------

The ECO revision codes every block into the same words as the base revision and cuts its bursts by the same rule, but
a block ends with its last coded word. No padding beat is written, and the descriptor counts the block's size in
32-byte units. Ports, register map, reset values (the ID register included, except in the ID revision), handshakes
and the rules of the other sections are unchanged. The differences are:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Block length
     - Coded words, and one beat of zeros when their number is odd
     - Coded words only
   * - Block start (``axi_awaddr`` of its first burst)
     - A 64-byte boundary
     - A 32-byte boundary. The first block after an enable still starts at BASE
   * - Last burst of a block (``axi_awlen``)
     - Ends after the padding beat, if there is one
     - Ends after the last coded word, so it is one beat shorter for an odd number of words
   * - W beats of a block
     - Coded words, then the padding beat
     - Coded words
   * - Descriptor bits 42 to 35
     - Size in 64-byte units, padding included, 1 to 35
     - Size in 32-byte units, 2 to 69
   * - Descriptor bits 34 to 0
     - Always even
     - Any value
   * - LIMIT check
     - The end after the padding beat is at or below LIMIT
     - The end after the last coded word is at or below LIMIT. LIMIT stays 64-byte aligned, so a block can end 32 bytes
       below it
   * - WRITE_POINTER
     - A multiple of 64 bytes
     - A multiple of 32 bytes
   * - BYTE_COUNT
     - Padding beats included
     - Coded words only

Bursts still end at every 512-byte boundary and at the block's end. Because a block can now start on the last 32 bytes
before a 512-byte boundary, its first burst can be a single beat, and the smallest block (two words) is then written as
two bursts of one beat.

The ID revision differs from the ECO revision in the ID register alone, whose block unit field reads 1. Software
takes the descriptor's size unit and the block-end rule from that field: 64 bytes when it reads 0, 32 bytes when it
reads 1. The ECO revision of release 1.0 reads 0 like the base revision, so software cannot tell it from the base
by its registers, and a driver that assumes 64-byte units places every later block wrong on it.
