Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers who had only the requirements and the
plan. Each finding below has a failing case, its fix in the plan and the test or run that shows the fix. Runs named
``test=...`` are runs of the top-level testbench. The second review's cases were found by reading alone, and each was
checked against the plan before it was entered.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset in mid-traffic while root or write-strobe gates are closed: gated flops see no edge, so their synchronous
       reset never acts
     - high
     - Each domain's reset is ORed into every root, write-strobe and leaf gate enable
     - ``test=core_reset``, ``test=fabric_reset``, gate-level runs from random starts, four-state reset simulation
   * - R2
     - First draw after idle: ``vtx_ready`` is high while the input unit sleeps, and beat 0 is lost
     - high
     - ``vtx_ready`` is low while the unit sleeps and rises two cycles after ``vtx_valid``
     - ``test=idle_wake``
   * - R3
     - The first AHB access after ``ahb_hresetn`` rises meets a reset synchronizer still holding the slave, and a write
       is lost with OKAY
     - high
     - ``ahb_hresetn`` is synchronous to ``ahb_hclk`` and resets the fabric domain directly
     - ``test=fabric_reset``, ``test=core_reset``
   * - R4
     - CTRL.ENABLE then BASE written back to back: the shadow copy holds half of each address
     - high
     - Configuration takes writes only while disabled and reported disabled, others get ERROR
     - ``test=registers``
   * - R5
     - Core reset alone between an accepted AW and its WLAST: owed beats are abandoned and the fabric hangs
     - high
     - Owed beats and unanswered bursts survive a core reset alone and drain with zero strobes
     - ``test=core_reset``
   * - R6
     - A 256-bit chunk reads as length 0 in an 8-bit add, so no word is emitted
     - high
     - Chunk lengths are 9 bits and the packer's sum 10 bits (see S2)
     - ``test=cases`` (fill sweep), model tests
   * - R7
     - Zero-crossing planes of 31 or 32 bits exceed a 256-bit word with their header, and splitting them costs a third
       of the block rate
     - high
     - A wide staging register takes chunks of up to 276 bits while its fill is below 256 (see S4)
     - ``test=workload`` (FIGURE block_cycles), ``test=mixed`` (FIGURE mixed_block_cycles)
   * - R8
     - 8- and 16-component draws in two fixed slots stall the writer, and a draw switch stalls 48 cycles
     - medium
     - The bank rows form a ring of eight granules, one granule a beat
     - ``test=beats``
   * - R9
     - The stream pauses inside vertex 15 and the early analyzer reads planes not yet written
     - high
     - Planes ``8k`` to ``8k+7`` are read only after beat ``k`` of the last vertex is written
     - ``test=stalls``
   * - R10
     - A read right after a write returns the old value, so a read-modify-write of CTRL undoes the enable
     - high
     - Read data come from each register's next value
     - ``test=registers``
   * - R11
     - A sticky error can't be cleared while enabled, since the core copies it back
     - medium
     - Errors cross as events, and the sticky bits live in the fabric domain
     - ``test=errors``
   * - R12
     - A 40 ps SRAM clock advance at SS is only 23 ps at FF, short of the SRAMs' 50 ps hold
     - medium
     - Advance of at least 45 ps at FF, room for one hold buffer per SRAM input at the channel mouths
     - Run route_1: least SRAM clock advance 59.3 ps at FF (100.7 ps at SS), no hold buffer on an SRAM input

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Core reset alone: (a) AWVALID ANDed with the reset drops before AWREADY, which AXI forbids; (b) ``rst_n`` falls
       200 ps before an edge, the fabric takes the address, the master doesn't count the burst, and the port hangs
     - high
     - The core reset is a synchronizer output, so no port output depends on ``rst_n`` directly. The AXI channel
       registers are cleared only with both domains in reset, a raised AWVALID or WVALID keeps its payload until
       accepted, and owed beats drain with zero strobes
     - ``test=core_reset``
   * - S2
     - The packer's 9-bit sum wraps at 512: 29-bit planes from fill 0 reach 520, no word is emitted and 512 bits are lost
     - high
     - 10-bit sum, emit on bit 9 or bit 8, the fill keeps the sum less 256
     - ``test=cases`` (fill sweep and 29-bit planes), model tests
   * - S3
     - Two error responses one cycle apart cancel in an event toggle, and a reset of one side alone creates a false
       error
     - medium
     - Errors are pending levels in the core with a four-phase handshake whose idle level is 0, merged while pending
     - ``test=errors``, ``test=core_reset``, ``test=fabric_reset``
   * - S4
     - 29-bit planes take 66 cycles a block, not 64, because a whole word waits twice, and the flush at a block end has
       no cycle
     - high
     - The lane merge cuts each plane into two equal chunks (252 bits at 29 bits a residual), and the packer flushes a
       block's remainder in the cycle that takes the next block's first chunk
     - ``test=workload`` (FIGURE block_cycles), model's packer timing test
   * - S5
     - After a core reset alone with ENABLE still 1, the core restarts by itself in mid-vertex and overwrites blocks that
       the tiler still holds
     - high
     - The core is armed only after it has seen ENABLE low through a filled synchronizer
     - ``test=core_reset``

Third review
------------

The changed plan was reviewed again, with the requirements, the plan and the interface specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The lane hold freezes the address and crossbar registers while the SRAM between them reads again, so one
       half-plane is lost and the next repeated
     - high
     - The lane banks' read enable is ANDed with the hold at the SRAM pins, and a granule is released only at the edge
       that samples its last read
     - ``test=cases`` (fill sweep holds), ``test=desc_backpressure``
   * - T2
     - Lanes that start a plane four cycles after the analyzer fall out of step with it: 72 cycles a block
     - high
     - The lane lag is three cycles, odd, so both units start planes in the same cycles
     - ``test=workload`` (FIGURE block_cycles), ``test=beats``
   * - T3
     - A ``granule_release`` pulse reaches a sleeping ``vertex_input`` and is lost, and the input stalls for good two
       blocks later; a record or a hold can be taken twice or stick in the same way
     - high
     - Busy covers unanswered valids, holds and awaited pulses, and each gate enable includes the pulses entering it
     - ``test=idle_wake``, ``test=workload`` (idle window)
   * - T4
     - A disable withdraws a waiting ``desc_valid`` without a handshake, which the interface did not allow
     - medium
     - The interface states that the end of a disable withdraws descriptors not yet sent
     - ``test=idle_wake`` (enable dropped in mid-draw)
   * - T5
     - ENABLE written 0 and 1 while the core still stops has no defined outcome
     - medium
     - The start is level-based: after the clear the core starts when it sees ENABLE high and copies the configuration
       then
     - ``test=registers``
   * - T6
     - ENABLE 1 then BASE back to back passes a lock that reads the old ENABLE, and the shadow copy can be torn
     - medium
     - The lock reads ENABLE as it will be after the previous transfer and holds for 32 fabric cycles after ENABLE was
       last 1
     - ``test=registers``
   * - T7
     - With the queue flag registered again in the packer, five words can reach a queue with four free entries
     - medium
     - The flag is ORed straight into the hold, at most three words follow it
     - ``test=desc_backpressure``
   * - T8
     - A block of an exact multiple of 256 bits gets an extra zero word from its flush
     - medium
     - A zero remainder emits nothing, a block has ``ceil(bits / 256)`` words
     - ``test=cases``, model tests
   * - T9
     - A 550 ps output budget leaves 275 ps for the clock insertion delay
     - medium
     - None needed: port budgets count from the mean clock arrival at the registers, so insertion delay is outside them
     - Sign-off timing with ``at_mean_arrival``
   * - T10
     - The LIMIT check needs the block's end before its first burst
     - low
     - A block's first address waits for its record, and its end is the first byte after it
     - ``test=errors``
   * - T11
     - Stitched ``scan_out`` pins carry functional data, against the interface's "0 in functional use"
     - low
     - The stitch ANDs each ``scan_out`` with ``scan_mode``, so the pins stay 0 in functional use as the interface says
     - Four-state reset simulation, scan shift simulation
   * - T12
     - A fabric reset during an error handshake can report a pre-reset error afterward
     - low
     - Stated in the plan: an error raised while the fabric is in reset is lost, one pending before it may be reported
     - ``test=fabric_reset``
   * - T13
     - Gate enables that list only the core reset give no edge to an idle unit at the clear or the start
     - low
     - The start comes with a one-cycle clear, which is in every gate enable
     - ``test=registers`` (enable after disable starts at BASE)
   * - T14
     - An 80 ps SRAM clock advance uses the whole 80 ps skew target if it covers every sink
     - low
     - The skew target covers the core's registers, not the SRAM clock pins, whose advance is deliberate
     - Own skew script
   * - T15
     - A short block costs a full block's cycles inside
     - low
     - Stated in the interface
     - ``test=beats``
   * - T16
     - With one-beat blocks, eight outstanding bursts cover only 64 cycles of response latency
     - low
     - Stated in the interface as the response latency needed for full rate
     - Back-end throughput test
   * - T17
     - A memory fabric reset with the block running abandons owed beats
     - low
     - Stated in the integration notes: both block resets go with a fabric port reset
     - None (integration rule)
   * - T18
     - The SRAM input budget is about 705 ps once the SRAM's setup is derated, not 745
     - low
     - Figure corrected in the plan
     - Sign-off timing

Changes from the plan as first written
--------------------------------------

The fixes for S2 and S4 shrink the staging register from 552 to 531 bits and its chunks from 296 to 276 bits. The
fix for S1 replaces the reset synchronizer's asynchronous assertion with a synchronous one, so a core reset takes effect
two ``clk`` edges after ``rst_n`` falls. The plane sequencer and ``core_control`` are named units of their own. We worked
the cases above and rows R1 to R12 through the changed plan, and none reopens.

Review of release 1.1
---------------------

The plan of release 1.1, which gives the 32-byte revision its own ID value by a metal-only change of its 1.0
database, was reviewed once before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An ID change in the 32-byte patches would put the ID logic into the rebuilt 1.0 ECO database as new cells, so
       the metal-only change would start from the wrong database
     - high
     - The ID change has its own patch set, applied to a copy of the 32-byte sources, with its own synthesis,
       design file and flow variant (eco_id). The 32-byte patches are unchanged
     - Run release_2: the rebuilt 1.0 ECO database matches release_1 in cells, slack and patch
   * - M2
     - Two configurations under one name cannot both pass the record of figures
     - medium
     - The ID revision is a third configuration, vertex_compactor-eco-id, whose frozen items start at the 1.0 ECO
       database and keep the base layers, ports, pins, pin order, outline, clock tree and the M8/V7 grid. The 1.0 ECO
       configuration still proves its limits against the base
     - Sign-off of all three configurations in run release_2
   * - M3
     - The ID is a constant arm of the read multiplexer that synthesis folds, so no tie cell carries it, and the spare
       gates stand at the packer and the AXI master, away from the registers
     - high
     - The ID layout sets field [19:16] to 1, the encoding that takes the fewest gates on the database's nets. The
       load select, the pair of low index bits and the two other index bits are found by function and proved with
       Yosys, and the new bit is one NOR2 and one AO22 spare at 73 and 85 um from the registers, timed at SS and FF
     - Plan report and proofs of the metal-only stage, detour timing report, equivalence in sign-off
   * - M4
     - The repair and ECO scripts remove and place fill, repair, resize, place and sweep dead logic, each of which
       breaks the base layers
     - high
     - The metal-only stage is its own script: it reconnects placed cells and routes the changed nets with every
       other net held as special wiring, except the few that the router's rule check finds against a new wire, and
       does nothing else
     - Frozen base layers in sign-off of vertex_compactor-eco-id (runs eco_id_1 and release_2)
   * - M5
     - CI already took 21.1 minutes, so new bench cases would push it further over its aim
     - low
     - The ID revision's full bench runs in sign-off; CI runs one case of each new kind, and its time is recorded
     - CI rehearsal of release 1.1

Review of release 1.2
---------------------

The plan of the 1.1 GHz speed grade was reviewed once before the work started. Its rows are numbered S1 to S6
within this table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ready inputs feed deep enable cones with fixed outside budgets. ``axi_awready`` read -3.5 ps after
       placement at 1.0 GHz and ``axi_wready`` into ``axi_wdata`` +22.2 ps routed, so with 92 ps less they miss by
       about 95 and 70 ps
     - high
     - Registers whose enable depends on ``axi_awready`` or ``axi_wready`` stay out of the clock gates, with the
       ready as the last select into them and those multiplexers mapped on their own, and the ready inputs'
       buffers stand at their pins. After routing the ready paths still missed (speed_8: -17.8 ps), because the
       tree clocked their registers up to 75 ps before the mean arrival from which the port budgets count. Release
       1.2 gave their clock leaves two delay buffers; release 1.3 instead moves the cone behind ``axi_awready``
       beside its pin after global placement (``speed/ready_cone.tcl``), since port skew bounds how late those
       registers may be clocked. No RTL change was needed, so no proof at the ports is due
     - Runs speed_1 to speed_6 (``axi_awready`` from -90.8 to -17.9 ps after the tree's repair), speed_8 and
       speed_9 (ready inputs +26 ps after the tree's repair, +20.7 ps routed at sign-off), trial speed_aw (+1.2 ps
       after the tree's repair with the cone moved, -45.5 ps without it in run release_6); sign-off of
       vertex_compactor-1100, whose RTL check proves the netlist equal to the base RTL
   * - S2
     - The starting utilization must stay at 46 +/- 1% in the base's core, which leaves about 160 um2 of cells;
       the delay-mapping synthesis script costs about 28% of area
     - medium
     - The base's synthesis recipe is kept. SLVT swaps cost no area and come first. The ungated registers'
       multiplexers added about 165 um2 with the delay script (47.02% at the floorplan in speed_7, over the band);
       mapped for area they add about 145 um2 (46.92% in speed_8)
     - Floorplan reports of speed_7 and speed_8, and the cell report in the own checks of each
   * - S3
     - The locked testbench makes ``clk`` with 1 ps resolution, and its phase model assumes the stated period
     - medium
     - The speed grade's design file and SDC give 908 ps, a whole 454 ps half period. The bench at 908 ps also
       showed that our SRAM model took two edges in one nanosecond for one and poisoned a read one edge after a
       write, so the model now keeps edge times below the time unit
     - Bench of vertex_compactor-1100 (15 of 15 runs), ``make sram-model-test`` in CI, which fails on the old model
   * - S4
     - The flow repairs setup only from the clock tree stage on, so unrepaired placed slack says little
     - medium
     - Feasibility is judged after the tree's setup repair at SS, with scan flops, clock gates, OCV and uncertainty
       in, by unit and with each ready input on its own (``scripts/speed/unit_paths.tcl``). Routing started at
       -17.9 ps (speed_7), -6.5 ps (speed_8) and +17.9 ps (speed_9), each within the 45 ps asked for
     - Runs speed_1 to speed_6
   * - S5
     - Building the speed grade after the three released revisions would add about 106 minutes to the release run
     - medium
     - ``make signoff`` builds it beside the base chain as a second make on seven threads (eight and seven make
       15), with one detailed route in each chain. Its sign-off follows both builds, and the four sign-off runs go
       in two chains of six threads. Run release_4, the release run of 1.2, took 200 minutes in one make, and run
       release_7, that of 1.3, 204 minutes
     - Runs release_3, release_4 and release_7
   * - S6
     - With V7 frozen, moving the M7 straps breaks the drop-in
     - low
     - The grid script is the base's, so the M7 and M8 stripes and their vias are the base's; only the grid below M7
       sees the new macro places, and the macros were not moved
     - Frozen M8 and V7 in sign-off of vertex_compactor-1100
