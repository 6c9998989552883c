Vertex compactor implementation plan
====================================

The vertex compactor sits in the tiler of a mobile tile-based GPU, one instance for each geometry pipe. It takes shaded
vertex varyings from the geometry pipe, codes them block by block, writes them to the parameter buffer in DRAM over AXI4
and tells the tiler where each block landed. We implement one instance as a single flat level, ``vertex_compactor``, in
ASAP7 at 1.0 GHz. The estimate is 50,000 cells and 12 SRAM macros as placed.

We keep the block flat. A partition would add abstracts, flat timing and a split IR budget without removing any critical
path, so no flat timing across levels is needed.

What is seen at the ports and registers is specified in the interface specification. This note covers the inside.

Data flow
---------

A block is 16 vertices of 8, 16, 24 or 32 FP32 components. A vertex arrives as ``B`` beats (1 to 4) of eight components on
the 256-bit stream. A plane is one component of all 16 vertices, 512 bits, which the SRAM banks hold as eight 64-bit words
of two vertices each. A block has ``8B`` planes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Does
   * - Vertex input
     - ``vertex_input``
     - Registered-ready skid buffer, beat and vertex counters, granule allocation, block records, written flags
   * - Transpose writer
     - ``transpose_writer``
     - Steers the eight components of a beat to the eight banks with a half-word mask
   * - Plane store
     - ``plane_store``
     - Eight ``bank_ram`` wrappers around ``fakeregfile_64x64``, a ring of eight granules
   * - Plane sequencer
     - ``plane_sequencer``
     - Schedules analyzer and lane reads of each plane half, bank group choice, granule release
   * - Read crossbar
     - ``bank_read_crossbar``
     - Gives the analyzer and the lanes four banks each per cycle and puts words back in vertex order
   * - Plane analyzer
     - ``plane_analyzer``
     - Order-preserving map, minimum, bit length under each predictor, shared sign and exponent, predictor choice
   * - Residual lanes
     - ``residual_lane`` x LANES
     - Reread the plane and form each vertex residual under the chosen predictor
   * - Lane merge
     - ``lane_merge``
     - Concatenates a plane's header and residuals at its bit length and cuts the plane into two equal chunks
   * - Bit packer
     - ``bit_packer``
     - Fill count, rotate into the staging register, 256-bit word emit, block flush, lane hold
   * - Output queue
     - ``output_queue``
     - Four ``queue_ram`` wrappers around ``fakeregfile_128x64`` as a 128 x 256-bit FIFO, block record FIFO
   * - AXI write master
     - ``axi_write_master``
     - Bursts, 64-byte block padding, address increment, LIMIT check, write responses, drain after a core reset
   * - Descriptor
     - ``descriptor_out``
     - One 64-bit descriptor for each block, sent after the block's last write response
   * - Registers
     - ``ahb_registers``
     - AHB-Lite slave and register file on the fabric clock
   * - Core control
     - ``core_control``
     - Enable arming, shadow copy of the configuration, stop and clear sequence, status snapshot source
   * - Domain crossing
     - ``config_crossing``, ``status_crossing``
     - Configuration and enable into the core domain, status snapshot and error events back to the fabric domain
   * - Cells behind wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``bank_ram``, ``queue_ram``
     - ICG, two-flop synchronizer, reset synchronizer, SRAMs

LANES is 8, set from the first synthesis count (see the run records). The lane count is readable in the ID register. With
eight lanes a plane is coded in two cycles, one half of eight vertices in each, so a 32-component block takes 64 cycles,
the input's own rate.

Coded format
------------

Each FP32 value ``x`` is first mapped to an order-preserving unsigned integer ``u``: ``u = ~x`` when ``x[31]`` is set, and
``u = x ^ 32'h8000_0000`` otherwise. The map is its own kind of inverse (``x = ~u`` when ``u[31]`` is clear, else
``u ^ 32'h8000_0000``), so every bit pattern, NaNs included, codes and decodes exactly.

The bit length ``bitlen(r)`` of a 32-bit value is the position of its highest set bit plus one, and 0 for zero.

For each plane two predictors are measured over the 16 vertices:

- Block minimum (predictor 0): ``r[v] = u[v] - min(u)``, and ``L0 = bitlen(max(u) - min(u))``.
- Previous vertex (predictor 1): ``r[0] = 0`` and ``r[v] = zigzag(u[v] - u[v-1])`` for ``v`` from 1 to 15, where the
  difference is taken modulo 2^32 and ``zigzag(d) = (d << 1) ^ (d[31] ? 32'hFFFF_FFFF : 0)``. ``L1`` is the bit length of
  the largest of these residuals.

Predictor 1 is chosen when ``L1 < L0``. On a tie the block minimum is used. The plane's bit length ``L`` (0 to 32) is the
chosen predictor's.

The shared flag is set when all 16 values have the same sign and exponent (``x[31:23]`` equal). It does not change the
coding. It tells a reader that only mantissa bits vary, so a reader can skip the exponent path.

A coded plane is a 40-bit header followed by 16 residuals of ``L`` bits each, vertex 0 first, least significant bit
first:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 0
     - Predictor (0 block minimum, 1 previous vertex)
   * - 6 to 1
     - Bit length ``L``, 0 to 32
   * - 7
     - Shared sign and exponent flag
   * - 39 to 8
     - Base: ``min(u)`` for predictor 0, ``u[0]`` for predictor 1

A plane therefore takes ``40 + 16L`` bits, from 40 to 552. A block is its ``8B`` coded planes, plane 0 first, packed
without gaps into 256-bit words from bit 0 of the first word upward. The last word is filled with zeros. In this revision
the AXI master adds one zero word when the block has an odd word count, so that every block is a multiple of 64 bytes in
memory. The decoder finds each plane's length from its header, so no index is stored.

A short block (the draw ended with ``vtx_last`` before vertex 15) is still coded with 16 residuals in each plane. Vertices
from the vertex count up to 15 are treated as copies of the last present vertex, and the descriptor carries the count.
The analyzer leaves absent vertices out of the minimum, maximum and shared flag, and the lanes substitute the last present
vertex's value.

The reference model in ``model/`` implements the encoder and the decoder bit for bit.

Plane store and bank skew
-------------------------

The 64 rows of every bank form a ring of eight granules of eight rows. A block with ``B`` beats for each vertex takes ``B``
consecutive granules starting at granule ``g``. Component ``p`` (0 to 31) of vertex ``v`` (0 to 15) is word ``w = v >> 1``,
half ``v & 1``, stored in bank ``p[2:0] XOR w`` at address ``{(g + p[4:3]) mod 8, p[2:0]}``.

- Beat ``k`` of a vertex carries components ``8k`` to ``8k+7``, so its eight values go to eight different banks, all at
  row ``(g + k) mod 8`` of the ring. Every beat writes all eight banks, each with a 32-bit half-word mask.
- Half ``h`` of plane ``p`` (words ``4h`` to ``4h+3``, vertices ``8h`` to ``8h+7``) lies in the four banks whose bit 2
  equals ``p[2] XOR h``. These are the two bank groups.
- In every cycle the lanes may take one group and the analyzer the other. The lanes read a plane's halves in order. The
  analyzer takes whichever unread half of its plane lies in the free group, which is allowed because its results do not
  depend on the order of the halves. When the lanes slip a cycle they keep priority, and the analyzer waits a cycle to
  realign.
- Within a group the four words come back permuted by ``p[1:0]``, so each unit has a 2:1 group select and a 4:1 XOR
  permute for each of its 256 bits.

Schedule
--------

Cycle numbers below count from the handshake of beat 0 of vertex 0 of a 32-component block at cycle 0. A sequencer
decision in cycle ``c`` loads the SRAM address registers at the end of ``c``, the SRAM reads at the end of ``c+1`` and the
read data are registered after the crossbar at the end of ``c+2``. A writer that loads its bank registers at the end of
cycle ``w`` writes the SRAM at the end of ``w+1``.

- Beat 60 (vertex 15, beat 0) is accepted at cycle 60 and loads the writer's bank registers at the end of cycle 61. The
  written flag of granule ``g`` is visible in cycle 62, so the analyzer's first read of plane 0 is decided in cycle 62 and
  samples the SRAM at the end of cycle 63, one edge after the write.
- Planes ``8k`` to ``8k+7`` are read only once beat ``k`` of the block's last vertex is written. A pause in the stream
  inside vertex 15 therefore holds the analyzer back (review row R9).
- The analyzer reads plane ``p`` in cycles ``62 + 2p`` and ``63 + 2p``. Its minimum is ready four cycles after the plane's
  second half was read, and its bit length and predictor five cycles after. The lanes' first read of plane ``p`` is decided three cycles after the
  analyzer's second read of it, two planes behind in steady state, so that lanes and analyzer start their planes in the
  same cycles. The analyzer pushes a plane's results at the end of the fifth cycle after its second read is decided, and
  the lanes pop them with the plane's first half one cycle later. The offset must be odd: with an
  even one the two units fall out of step and the analyzer loses a cycle every four planes (72 cycles a block).
- The lanes' read of plane 31, half 1, is decided in cycle 129. Granule ``g + 3`` is released by a registered pulse in cycle
  131, after the read's SRAM edge at the end of 130. The next block but one writes that granule first with its beat 3 of
  vertex 0, accepted at cycle 131 and loaded into the writer's registers at the end of cycle 132, so the writer does not
  wait. The margin is one cycle, and any lost cycle in the lanes
  shows as a lost cycle at the input.

With 8-, 16- and 24-component blocks the same ring holds eight, four or two blocks (two for 24 components, with two
granules spare), so a change of draw does not stall the writer.

Coding and packing
------------------

The lanes deliver one half of a plane in each cycle: eight residuals already cut to ``L`` bits, and with the first half the
plane header. The lane merge concatenates them over two pipeline stages and cuts the plane's ``40 + 16L`` bits into two
equal chunks of ``20 + 8L`` bits. The first chunk is the header and residuals 0 to 7 less their top 20 bits. Those 20
bits are carried into the second chunk ahead of residuals 8 to 15. Chunks are therefore at most 276 bits, and at most 252
bits while ``L`` is 29 or less.

The packer keeps a 531-bit staging register and a 9-bit fill count ``F`` of 0 to 255 bits. In each cycle that it accepts a
chunk of length ``C`` it forms the 10-bit sum ``S = F + C`` (at most 531), rotates the chunk by ``F`` (eight mux levels,
since ``F`` is below 256) and merges it. It emits the low 256 bits as a word when ``S[9]`` or ``S[8]`` is set, and shifts
the rest down. When ``S`` is 512 or more a whole word still waits after the emit. The packer then asserts the lane hold for
the next cycle, in which it accepts nothing and emits that word. The hold freezes every register of the lane path, from the
sequencer's lane read address to the chunk register, for exactly that cycle. The SRAM between the address register and
the crossbar register is a pipeline stage that can't hold, since a held read address is read again at every edge. The
crossbar therefore keeps a skid copy of the lane data that arrive during the hold and hands them on when it ends, so no
half-plane is lost or repeated. A granule's release waits for the edge at which its last lane read samples the SRAM
with no hold pending. With chunks of at most 252 bits ``S`` stays
below 508, so a block of planes of at most 29 bits never holds.

A block's last chunk leaves a remainder of 0 to 255 bits. A remainder of 0 emits nothing more, and the block's record
goes with its last full word, so a block has exactly ``ceil(bits / 256)`` words. A remainder of 1 to 255 bits is marked
by a flush flag and emitted, zero-filled,
in the cycle that accepts the next block's first chunk, which then goes into the staging register at offset 0 (a chunk of
256 bits or more then holds once). With no next chunk waiting, the remainder is emitted on its own. In a cycle in which ``queue_nearly_full`` is 1 the
packer accepts no chunk and emits no remainder. It emits only the waiting word of a hold, so the hold still lasts
exactly one cycle. The flush therefore
costs no cycle in a stream of blocks. The packer sends the block record (word count, vertex count, beats, end of draw) to
the output queue with the block's last word.

This is the known critical loop. The lane merge is kept outside it (registered chunk and length). The emit decision comes
from the top two bits of one 10-bit add. The fill register is copied for each 64-bit slice of the staging register to keep
each select's fanout under 100. The hold comes from a register, so the lane path's enables do not depend on the loop in
the same cycle.

The lane path also holds while the output queue or its block record FIFO has fewer than four free entries. Both flags are
registered in the output queue and ORed straight into the hold. From the edge at which the flag rises, at most three
more words reach the queue (the word being emitted, a waiting whole word and a remainder), so four free entries are
enough.

Output, AXI and descriptor
--------------------------

The queue holds 128 words (4 KB). The AXI master issues INCR bursts of 32-byte beats (``AWSIZE = 5``) that end at 512-byte
address boundaries and at the block end, so no burst crosses 4 KB. It issues a burst's address only when all of the
burst's beats are in the queue or are the padding beat, so its write data never wait on the packer. Up to eight bursts are
outstanding, with one ID and responses in order. A block's descriptor goes out after the last write response of that
block. An error response sets the descriptor's error flag and sends an error event to the fabric domain.

A block is 2 KB before coding and at most 2,208 bytes after it (32 planes of 552 bits, 69 words), 70 words or 2,240 bytes
with padding. The descriptor carries the block address in 32-byte units and the size in 64-byte units in this revision.

A block is written only if it ends at or below LIMIT. Otherwise the master stops before its first burst, reports FULL and
waits until the core is disabled.

The 64-byte rule lives in three places, each a small piece of logic in ``axi_write_master`` with a named signal: the
padding beat (``pad_beat``), the address increment (``block_bytes``) and the descriptor size field (``block_size_units``).
The packer already flushes at 32-byte words. The change to 32-byte block ends touches these and nothing else. The ECO
revision at the end of this note makes that change.

Registers and domain crossing
-----------------------------

The register file and the AHB-Lite slave are on ``ahb_hclk``. CTRL.ENABLE crosses into the core domain through a
``sync_cell``. BASE, LIMIT and the AXI attributes are static while the core runs: they take a write only while
CTRL.ENABLE is 0, both as it is and as it will be after the transfer in its data phase, STATUS.CORE_ENABLED is 0, and
32 fabric cycles have passed since ENABLE was last 1 and since the fabric reset. The core copies them into shadow
registers at the third core edge after ENABLE rises, in the cycle its synchronized enable is seen rising, and uses only
the copy, so the crossing is qualified by the enable synchronizer. A fabric reset clears them only once ENABLE has been
0 for two fabric cycles (``clear_pending`` holds the clear until then), so a reset right after a short enable pulse
cannot change them under the core's copy.

``core_control`` arms the core only after it has seen the synchronized enable low for two cycles following a core reset.
A core reset alone, with CTRL.ENABLE still 1, therefore leaves the core disabled until software writes ENABLE to 0 and
back to 1 (second review, case 5). When the synchronized enable falls, the core stops taking vertices, lets the AXI master
finish the bursts that it has issued, then clears every datapath unit for one cycle and reports itself disabled. Blocks
whose descriptor has not been sent are dropped.

Status and counters return through a snapshot register and a four-phase handshake. The core loads the snapshot only
while its request and the returned acknowledge are both low, and no reset changes it. A core reset clears the request,
which the fabric can still see and copy up to three fabric cycles later, so after a core reset the core waits 15 core
cycles (``reset_cycles``) before it loads again, by which time the acknowledge of such a copy has returned. The fabric's
acknowledge follows the synchronized request in reset too, so it copies only a request that rises after its reset.
Error conditions are held in the core
as pending levels until a synchronized acknowledge returns (a four-phase handshake whose idle level is 0), and errors
that arrive while one is pending merge into it, kept for one further request after the handshake. An error raised while
the fabric domain is in reset is lost, since the sticky bits are being reset. A reset of either side returns the request or the acknowledge to 0 and
creates no event. The sticky STATUS bits live in the fabric domain, set by an event and cleared by a write of one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Setup / hold uncertainty
   * - Core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps / 8 ps
   * - Fabric
     - ``ahb_hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps / 8 ps

The two clocks are asynchronous. SDC clock names equal the port names. The modes are ``func`` and ``shift``. Shift
mode holds ``scan_en`` at 1 on the scan flops' SE pins and leaves it free at the clock gates' test enables, because
OpenSTA passes no clock through an ICG whose test enable is held at 1. Every scan flop is then clocked at the shift
period, and sign-off's setup and hold in shift cover every chain.

``ahb_hresetn`` is synchronous to ``ahb_hclk`` and resets the fabric domain directly, so the slave takes an access in the
first cycle after release. ``rst_n`` comes from outside the fabric's control. It reaches the core domain through a
``reset_sync``, two flops with synchronous assertion and release, so the core's own reset (``core_reset``) is a register
output and every port handshake output can be ANDed with it without an asynchronous path (second review, case 1). All
flops use synchronous reset. Every clock gate's enable includes its domain's reset, so gated flops see clock edges while
reset is asserted (review row R1).

While ``core_reset`` is asserted, ``vtx_ready`` and ``desc_valid`` are low. The AXI write channels are not: their
registers are cleared only while both domains are in reset (the fabric reset reaches the core domain through a
``sync_cell``), because AXI forbids withdrawing a raised valid. A raised AWVALID or WVALID keeps its payload until it is
accepted, an accepted burst's beats stay owed, and after a core reset alone the master sends the owed beats with
``axi_wstrb`` zero and ``axi_wlast`` in place, keeps ``axi_bready`` high and issues no new address until every owed beat
is sent and every response has returned.

Clock gating and idle power
---------------------------

Idle standard-cell power with clocks running must stay under 15% of full load, and it counts the clock tree. The core's
units therefore sit behind four root-level clock gates near the tree root, and synthesis adds leaf gates on register
enables:

.. list-table::
   :header-rows: 1

   * - Gate
     - Units
     - Enable
   * - Input
     - ``vertex_input``, ``transpose_writer``, bank write clocks
     - reset, the wake flop, or input busy
   * - Read
     - ``plane_sequencer``, ``bank_read_crossbar``, ``plane_analyzer``, ``residual_lane``, bank read clocks
     - reset, a block record waiting, or read busy
   * - Pack
     - ``lane_merge``, ``bit_packer``
     - reset, lane data valid, merge busy or pack busy
   * - Output
     - ``output_queue``, ``axi_write_master``, ``descriptor_out``, queue clocks
     - reset, a packed word or block record, or output busy (words queued, bursts or descriptors outstanding, drain)

Each unit's busy signal is a register that is 1 while the unit holds work, drives a valid or a hold that has not been
answered, or waits for a pulse from another unit (``vertex_input`` stays busy while any granule it has filled is not yet
released, and ``pack_busy`` includes ``lane_hold``). Each gate enable also includes every registered pulse and valid
that enters its units, so that no pulse reaches a sleeping unit. The enables
are ORs of registers, so the early clock at the gate costs only a short enable path. The start of an enable comes with a
one-cycle datapath clear, which opens every root gate, so that units behind closed gates take the new configuration. The packer's enable does not depend
combinationally on the loop state. ``core_control``, the wake flop, the synchronizers and the AHB front end stay ungated.

No port signal drives a root gate. While ``vertex_input`` sleeps, ``vtx_ready`` is low. ``vtx_valid`` sets the ungated
wake flop, and ``vtx_ready`` rises two cycles later (review row R2). The output gate stays open while any burst is
outstanding.

Scan
----

Full scan with ``SDFHx1`` cells swapped in by an odb script, because the flow's scan replacement fails on ASAP7. There are
eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location, seven on ``clk`` and one on ``ahb_hclk``, none
crossing a domain and none ending on a synchronizer's first stage. ``scan_en`` drives the ICG test enables.
``scan_mode`` bypasses the core reset synchronizer and blocks SRAM writes. The scan ports stand in the RTL with outputs tied
low.

Unit boundaries
---------------

The signals below cross between units. All are registered at their source unless marked.

Vertex input to plane sequencer:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``block_valid``, ``block_ready``
     - 1, 1
     - Block record handshake, one record for each block, in order
   * - ``block_granule``
     - 3
     - First granule ``g`` of the block
   * - ``block_beats``
     - 2
     - Beats for each vertex less one
   * - ``block_vertices``
     - 5
     - Vertex count, 1 to 16
   * - ``granule_written``
     - 8
     - Granule ``i`` holds its block's last vertex, and a read decided now samples after that write
   * - ``granule_release``
     - 8
     - Registered pulse in the cycle after granule ``i``'s last read sampled the banks for the last time. A held read
       samples again at every edge of the hold, so the pulse waits for the hold to end
   * - ``granule_end_of_draw``
     - 8
     - Set with the write of a block's last beat when the block ended with ``vtx_last``, on the block's last granule,
       and cleared when the granule is taken. The sequencer reads it when the lanes read the block's last plane

The block record is queued when the last vertex's first beat is written (vertex 15), or when a short block's last beat is
written. Six records can wait in ``vertex_input`` ahead of the sequencer's two slots, one place for each block that the
ring can hold, so the writer can wait for a granule but never for a record place. A full block's record is therefore offered before ``vtx_last`` can arrive, so every block takes its end of
draw from ``granule_end_of_draw`` and the record carries none. The flag sits on the last granule because the
first can be taken by the next block but one before the last plane is read. The written flag of granule ``g + k`` is
set with the write of beat ``k`` of the block's last vertex, and cleared when the writer takes the granule for a new
block.

Plane sequencer and crossbar to the analyzer and lanes: 256 bits of read data (value ``i`` at bits ``32i+31`` to ``32i``,
vertex ``8h + i``), a valid, the bank group, the permute, the half, the block's vertex count and a last-plane flag. The analyzer
has a fixed latency, so the sequencer gives the lanes a plane three cycles after the analyzer's second read of it. The
lanes pop the four-entry result FIFO with a plane's first half (``result_pop``), and the sequencer starts an analyzer
plane only while fewer than four planes are started and not yet popped.

Residual lanes to lane merge:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_valid``
     - 1
     - One half of a plane
   * - ``lane_half``
     - 1
     - 0 for vertices 0 to 7 (the header goes with it), 1 for 8 to 15
   * - ``lane_residuals``
     - 256
     - Residual ``i`` at bits ``32i+31`` to ``32i``, bits at and above ``L`` zero
   * - ``lane_header``
     - 40
     - Plane header, valid with half 0
   * - ``lane_block_last``
     - 1
     - The last plane's half 1
   * - ``lane_block_vertices``, ``lane_block_beats``, ``lane_block_end_of_draw``
     - 5, 2, 1
     - Block record fields, valid with ``lane_block_last``

Lane merge to bit packer: ``chunk_valid``, ``chunk_bits[275:0]``, ``chunk_length[8:0]``,
``chunk_block_last`` and the block record fields. The packer finds a block's start from its own flush flag, so no
first-chunk flag is passed. The lane merge also gives ``merge_busy`` (registered), which is 1 while its stage or chunk
register holds a plane half. The packer returns ``lane_hold`` (registered). While it is high, every
register of the lane path holds, including the sequencer's lane read registers and the chunk register.

Bit packer to output queue: ``word_valid``, ``word_data[255:0]``; ``record_valid`` with ``record_words[7:0]``,
``record_vertices[4:0]``, ``record_beats[1:0]``, ``record_end_of_draw``, given with the block's last word. The queue
returns ``queue_nearly_full`` (registered, fewer than four free word or record entries).

Main sizes and margins
----------------------

- Staging register: fill below 256 at accept plus a 276-bit chunk gives at most 531 bits, so the register is 531 bits and
  the sum is 10 bits (second review, case 2).
- Coded block: at most 32 x 552 = 17,664 bits, 69 words, so an 8-bit word count and an 8-bit size field in 64-byte units
  (35) or 32-byte units (69) both fit.
- Queue: 128 words hold at least one largest block and a half, and the AXI master needs 16 beats queued to issue a full
  burst.
- Stage budget at SS (0.63 V, 100 C): a flop costs about 90 ps clock to output and 25 ps setup. With 30 ps uncertainty and
  5% late derate on about 900 ps of path, a register-to-register stage has about 790 ps of logic, roughly 28 RVT or 34 LVT
  gates.
- SRAM read: the SRAMs have typical views only and carry a 10% derate, so the 218 ps read becomes 240 ps and leaves about
  650 ps for the crossbar before a register.
- SRAM hold: each SRAM input needs 50 ps of hold at every corner, so the SRAM clocks are advanced by at least 45 ps at FF
  (about 80 ps at SS), which leaves about 705 ps at SS for registered SRAM addresses and write data once the SRAM's 50 ps setup is derated
(review row R12).
- Port budgets: every port is registered inside, so a 400 ps input budget leaves about 520 ps for one short hop.

Floorplan
---------

The die is a 1.4:1 rectangle, wider than tall, sized at 46% starting utilization (cells, taps and macros over the core).
The core size is taken from the first synthesis (see the run records). Data flow west to east.

- The eight banks (8.36 x 28 um, pins on their west side on M4) form two rows of four against the north and south core
  edges in the western half. They are mirrored in pairs so that each pair's pins face a shared channel of about 12 um.
  The writer and the read crossbar sit in the band between the rows at the channel mouths.
- Analyzer, lanes and lane merge fill the centre. The lane merge is a dense mux cone, so it gets a lower placement density.
- The packer is a compact region just west of the queue.
- The four queue SRAMs (8.36 x 33.6 um) form two mirrored pairs at the north and south edges in the eastern third. The
  packer writes from the west side of each channel and the AXI master reads from the east side.
- AXI master and descriptor sit against the east edge, AHB slave and crossings against the south edge.
- Pins are on M4 and M6 for west and east, on M5 and M7 for south, with W data in the middle of the east edge. ``clk``
  enters at the middle of the south edge.

Macros sit flush with the core edges so that no short rows lose their taps, and each is on the placement grid with a halo.

Power grid and IR
-----------------

Rails on M1 and M2, straps on M5 and M6, and M7 and M8 straps that form the block's supply pins for the chip grid. Each
SRAM's M4 supply stripes get M5 straps across the macro. Static IR drop must stay under 3% for each rail with each SRAM
counted at 3 mW. We size the strap pitch from the first power figure for a 2% drop, leaving 1% margin. The chip grid's
own drop adds to the block's, and the 3% is the block's share.

ECO revision: 32-byte block ends
--------------------------------

The second revision, ``vertex_compactor-eco``, ends every block on its last coded word and counts the descriptor's size
in 32-byte units. Its RTL differs from the base in three lines of ``axi_write_master``. ``pad_beat`` is 0,
``block_beats`` is the word count, and ``block_size_units`` is the word count with its top bit held at zero (a block
has at most 69 words). The padding beat was the block end's flush on the write side, and ``block_beats`` sets both the
burst lengths and the address increment, so the change reaches the flush, the burst length, the increment and the size
field. The packer is untouched. The ports and their timing are the same in both revisions.

The base RTL, model, testbench and scripts stay as they are, so ``make`` still builds the base database unchanged. The
revision is a set of patches in ``eco/`` (RTL, testbench expectations and the model's case writer), which ``make
eco-source`` applies to a copy under ``build/eco/source``. The reference netlist is that copy's RTL through the base's
own synthesis script (flow variant ``eco``).

The ECO is made on the signed-off routed database, not by a new run of the flow.

- ``scripts/eco/make_patch.py`` finds what differs. Registers are paired by name. Where synthesis named a register
  after another of the signals that carry it, the pair is found through the elaborated RTL of both revisions. A
  register that the changed RTL makes constant is removed. Only the points (register inputs, outputs, SRAM inputs)
  whose structure differs between the two elaborated RTLs can have changed, and each of those that random words find
  equal is proved equal with Yosys.
- The changed points' logic is mapped again by ABC for delay, because the whole block's mapping left a 24-level chain
  in the new ``check_end`` adder that the routed database cannot absorb. Each net of that logic that a net of the
  database already computes, proved equal with Yosys, is taken from the database instead of being copied.
- ``flow/eco_edit.tcl`` applies the patch inside the post-route repair stage. A new cell of the same kind as a spare
  gate within 60 um takes the spare. A new flop takes the clock leaf and scan enable of a register on the same clock
  gate and follows it in the scan chain. A removed flop's scan input net takes its place in the chain and its other
  loads are tied. Gates left without loads are removed.
- The repair stage then repairs timing, legalizes only the new cells and routes the changed nets and their neighbours
  incrementally, as for any repair.

Macros, pins, the power grid and the clock tree's cells stay as they are. The sign-off configuration of the revision
holds ports, pins, pin order, outline, the clock tree and the M8 grid frozen against the base database, and bounds the
added and resized cells at 200 and the moved cells at 400. The clock tree's sinks change by the flops that the RTL change
removes, adds or renames, which the configuration names.

ID revision: its own ID value by a metal-only change
----------------------------------------------------

The third revision, ``vertex_compactor-eco-id``, is the ECO revision with field [19:16] of the ID register set to 1,
so that software can tell 32-byte size units from the base's 64-byte ones. Its RTL differs from the ECO revision's
in the ID arm of ``ahb_registers``'s read multiplexer. The change is a patch set of its own in ``eco_id/`` (RTL,
testbench expectations and new directed cases), applied by ``make eco-id-source`` to a copy of the 32-byte sources
under ``build/eco_id/source`` and synthesized into the flow variant ``eco_id``. ``eco/`` is unchanged, so ``make``
rebuilds the 1.0 ECO database as released, and that database is the start of the change.

The 1.0 ECO layout was handed over, so its base layers stand and the change goes into metal only.

- The ID is a constant arm that synthesis folds into the read data logic, so no tie cell carries it. Bit 16 of the
  read data register is ``S & B``, where the load select ``S`` is high on a read in the window outside reset. We set
  the new bit as ``S & (B | index == 0)``. The index decode takes one net that the database already has
  (``haddr[2]`` and ``haddr[5]`` low), the two other address bits' buffered nets, and two spare gates (NOR2 and
  AO22). Setting any other bit that reads 0 needs the same decode and an OR, and clearing bit 0 or 11 would change
  the version or lane count that drivers already read.
- ``scripts/eco_id/plan_edit.py`` finds these nets by their function over every combination of the AHB inputs and
  proves each, and the changed bit as a whole, with Yosys's SAT solver. It takes the unused NOR2 and AO22 with the
  least wire (73 and 85 um from the registers' centre on the south edge).
- ``scripts/eco_id/metal_route.py`` reconnects the placed cells, turns every other net into special wiring in a
  scratch session read from DEF, routes the changed nets alone and copies their wires back into the edited database.
  The router keeps special wiring but does not hold new wires to its corner spacing, so the router's rule check runs
  on the spliced database. The nets that it finds against a new wire keep their own wires as signal nets in the next
  pass, and only those that the router then moves are copied back too. In run eco_id_1 three passes were needed,
  and two nearby nets were moved.
- No cell is added, removed, moved or resized, the spares' tie cells stay in place, and fill, the clock tree and the
  power grid are untouched. The ECO and repair stages are not used, since each of them places, repairs or sweeps.

The sign-off configuration of the ID revision holds the base layers, ports, pins, pin order, outline, clock tree and
the M8 grid frozen against the 1.0 ECO database. Since no cell changes, the ECO revision's figures against the base
(cells added, resized and moved) are also the ID revision's.

Speed grade at 1.1 GHz
----------------------

The fourth revision, ``vertex_compactor-1100``, is the base revision for the tiler's faster part. It has the base's
RTL, function and port behaviour, and it is implemented again at a core clock of 908 ps (a 454 ps half period, since
the testbench's clock has 1 ps resolution) against the specification's 0.909 ns. The outline, ports, pin shapes and
order and the M7 and M8 straps are the base's, so the chip swaps views without a floorplan change. Everything inside
is built again in the flow variant ``speed``: synthesis, macros, the grid below M7, clock tree, scan, spares and
routing. The fabric clock, scan shift, the port budgets in picoseconds and every other limit stay as for the base.
Each SRAM is counted at 3.3 mW.

A stage has about 710 ps of logic at SS instead of about 790, so every path with less than about 92 ps of slack in
the base had to get faster. Timed at 908 ps, the signed-off base database reads -76.3 ps on the analyzer's minimum,
-63.6 ps in the packer, -51.1 ps in the lane merge, -38.9 ps in the read crossbar and -66.4, -57.4 and -49.0 ps from
``axi_awready``, ``axi_wready`` and ``desc_ready``. The levers were taken in order of cost and judged after the clock
tree's setup repair at SS (runs speed_1 to speed_6):

- SLVT. Before the tree's repair, cells on paths with less than 25 ps of slack take their SLVT twin, worst first in
  rounds of 2,500, up to 20% of the cells (``flow/vt_swap.tcl``). A swap costs no area. It closed every path inside
  the block to within a few picoseconds, and left the ready inputs.
- Ready input buffers. ``axi_awready`` enters at the north end of the east edge, 77 um from its logic, and its pin
  saw 50 ps of wire and 75 ps of slew. Each ready input's buffer now stands at its pin as a BUFx16f (18 ps gained).
- Clock gates. Every register whose enable depends on ``axi_awready`` or ``axi_wready`` (736 registers, among them
  the AW payload, the burst address and the W data) had its enable on a clock gate. A gate's enable must settle a
  setup time (69 ps) ahead of the gate's own clock, which runs up to 185 ps ahead of its registers' clock. These
  registers now stay out of the gates, and the ready is the last 2:1 select into them. Mapped with the rest, the
  select went into the adders of the burst address and the byte counter (-265 ps), so the feedback multiplexers are
  mapped on their own. This adds about 165 um2 of cells, and the starting utilization is 46.9%.

No RTL change was needed. The root gates' enable paths were not changed, since the reports showed no path that
needed them; the ready registers' places are set as described below.

The first routed attempt (speed_7) missed by 18.8 ps at sign-off, with the misses spread over the packer, the read
crossbar, the analyzer and both ready inputs, and with SLVT at the swap script's cap of 20%. The second attempt
(speed_8, built in run release_3) takes SLVT onto the cells of paths under 50 ps, up to 26% of the cells, leaving
two points of the 28% limit to the repairs; idle power had read 5.0% against 15%. It also maps the ready registers'
multiplexers for area, since the delay script's x2 and SLVT picks had put the starting utilization at 47.02%, over
its band. After the tree's repair no path inside the block was under +10 ps and one ready path read -6.5 ps. After
routing the block met inside, but the ready inputs missed by 17.8 ps (``axi_wready``) and 9.7 ps (``axi_awready``),
and the repair stage stopped in its incremental global route (GRT-0116).

The port budgets count from the registers' mean clock arrival, and port skew holds every register with a port path
within 45.4 ps of it, so a ready path can't be mended by clocking its registers later. In release 1.2 (speed_9)
every clock leaf of the registers behind the ready inputs had two BUFx12 delay buffers, set for a tree that clocked
them up to 75 ps early; on the placement of release 1.3 the tree clocks them near the mean, and the same buffers made
them late (port skew 61.7 ps at SS in run release_5). The ready paths themselves therefore got shorter. Global
placement had put the cone behind ``axi_awready`` (152 registers and 435 gates: the issue logic, burst address and
length, the AW payload, the accepted-burst queue and ``master_busy``) some 90 um from its pin, beside the W channel,
so its path crossed the core twice and its issue enable ran through 150 ps of buffers. After global placement,
``speed/ready_cone.tcl`` moves every cell of that cone, in order, into the box between the eastern queue SRAM's halo
and the east edge beside the address pins (161.0 to 172.2 um by 92.5 to 123.4 um, which placement had left almost
empty), before the scan chains are stitched; the detailed placer legalizes them. No register is clocked later than
the tree leaves it. In the trial speed_aw the worst path after the tree's repair read +1.2 ps (``axi_awready`` into
``master.master_busy``), against -45.5 ps without the move, and the W channel's port registers sat 17 to 33 ps after
the mean arrival. Routed in run release_6, the database missed by 9.7 ps at SS on one endpoint, ``axi_awready`` into
``master.master_busy``, after 13 gates of the busy term. The repair stage's ECO edit (``speed/clock_delay.tcl``)
therefore puts one BUFx3 on that register's clock pin, which the incremental route joins to its leaf: sign-off then
read setup +3.9 ps at SS, hold +1.2 ps at FF and port skew 40.8 ps (a BUFx12 had given 46.6 ps). The repair stage of
the speed grade sizes and swaps Vt only and passes ``-allow_congestion`` to its incremental global route, so that
such overflow goes to the detailed route.

Spares form 20 small clusters of eight gates (NAND2, NOR2, INV, AO22 and AOI21) on a grid of 5 by 4 over the core, so
that every register has a cluster within 30 um (``flow/spare_clusters.tcl``). The own checks report the largest
distance.

``make signoff`` builds the speed grade beside the base chain as a second make on seven threads, so that both use
the 15 cores and at most two detailed routes run at once. Its sign-off follows once both have finished, since its
frozen items are compared with the base database. In the release run of 1.2 (run release_4, 200 minutes) this make
built the speed grade from a clean checkout byte for byte as speed_9 and signed off all four revisions. Its configuration keeps ``ports``, ``pins``, ``pin_order``,
``outline`` and the M8 and V7 layers frozen against the base, which proves the drop-in. With V7 frozen the M7 straps
cannot move either, so the grid script keeps its M7 and M8 stripes.
