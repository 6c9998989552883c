Integration notes
=================

The vertex compactor is one flat hard macro, ``vertex_compactor``, placed once for each geometry pipe in the tiler. It
ships as the base revision and the 32-byte revision, with the same pins, outline, supplies and clocking. These notes
give what chip integration needs beyond the interface specification. Figures name the run that made them. Figures that
rest on the SRAMs' typical-only views are marked as estimates.

Revisions
---------

The revisions differ in where a block of coded data ends in DRAM, in how the descriptor counts its size and in the ID
register. The interface specification gives the full list under its section on the ECO revision.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision (``vertex_compactor``)
     - 1.0 ECO revision (``vertex_compactor-eco``)
     - ID revision (``vertex_compactor-eco-id``)
   * - Block end in DRAM
     - Padded to a 64-byte boundary
     - On a 32-byte boundary, no padding beat
     - As the 1.0 ECO revision
   * - Descriptor size field (bits 42 to 35)
     - 64-byte units, 1 to 35
     - 32-byte units, 2 to 69
     - 32-byte units, 2 to 69
   * - ID register
     - 0x0000_0801 (block unit 0)
     - 0x0000_0801 (block unit 0, as the base)
     - 0x0001_0801 (block unit 1)
   * - Reader that can take the data
     - The current fragment-side reader, which needs 64 bytes
     - The next stepping's reader, which fetches 32-byte sectors
     - The next stepping's reader
   * - Released in
     - 1.0
     - 1.0
     - 1.1
   * - Pins, outline, supplies, clock tree, register map
     - Same in all
     - Same in all
     - Same in all

We pick the block end by the fragment-side reader on the die: the base revision for the current reader, a 32-byte
revision only where the next stepping's reader is present. Of the 32-byte revisions, integrate the ID revision. Its
driver reads ID[19:16] to take the descriptor's size unit (64 bytes when 0, 32 bytes when 1), so one driver serves
both block ends. The 1.0 ECO revision reads the base's ID, so a driver that takes 64-byte units places every later
block wrong on it. It stays only for a die that was already built with it, whose software must be told the unit by
other means.

The three databases are one line of descent. The base database is the flow's. The 1.0 ECO database is the base
database after a functional ECO in logic cells and signal routing (114 cells added, 5 resized, 1 moved and 138
removed in run release_6). The ID revision's database is the 1.0 ECO database after a metal-only change: two spare
gates that were already placed are connected into the ID register's read data, and only the six changed nets and the
nets that the router had to move near them are routed again. Its cells, places, fill, clock tree and power grid are
the 1.0 ECO database's, so its base layers are the 1.0 ECO layout's and a die built with that layout can take the ID
revision by a change of metal and via masks. All three are drop-in replacements at the layout level. Their timing
views differ slightly and must be taken from the same revision folder as the GDS and netlist.

Speed grade
~~~~~~~~~~~

The 1.1 GHz speed grade, ``vertex_compactor-1100`` (release 1.2), replaces the base revision on the tiler's faster
part. It has the base's RTL, function, ID (0x0000_0801) and port behaviour cycle for cycle, and the base's outline,
pins and M7 and M8 straps, so the chip swaps the base's views for the speed grade's (``make handoff-speed``, folder
``build/handoff/speed``) with no floorplan or grid change. ``make handoff-speed-pins`` compares the two abstracts'
size and pins and must find them equal. Inside the outline the speed grade is a new implementation, with its own
cells, macro grid below M7, clock tree, scan chains and spares, so it takes no ECO of the base and its timing
views, netlist, SPEF and GDS always come from its own folder.

The chip times it at a core period of 908 ps (0.909 ns is the limit). The port budgets in picoseconds are the base's,
so the adjacent logic's budget does not change. The chip must re-time the arcs of the new timing models, since every
clock-to-output and setup figure and the clock insertion differ from the base's, and its SRAMs are counted at 3.3 mW
each in the power budget.

``make handoff-speed-pins`` found the two abstracts equal on the databases of run release_6 (``compare_pins: 794
pins with 836 shapes and the size 174.636 x 125.82 are equal``), and its test fails on a moved, relayered or missing
pin and on a changed size. ``make handoff-speed-arcs`` compares each corner's model with the base's
(``scripts/handoff/compare_arcs.py``: the worst of each kind of arc by port group, in ps, reference the base's model
and candidate the speed grade's, both of run release_6). The run kept no listing, so the figures below were listed
again from its models. These are the figures that the chip re-times, at SS:

.. list-table::
   :header-rows: 1

   * - Port group, arc
     - Ports
     - Base, worst
     - Speed grade, worst
     - Largest change on one port
   * - ``axi`` clock to output
     - 338
     - 856.3
     - 853.9
     - +126.1 (``axi_wdata[36]``, whose register is clocked within 3 ps of the base's but reaches the pin's buffer
       through an x1 inverter driving 14.8 fF)
   * - ``axi`` setup, hold (``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp[1]``)
     - 4, 4
     - -10.2, 271.2
     - -68.8, 255.2
     - -64.1, +19.6
   * - ``vtx`` setup, hold; clock to output (``vtx_ready``)
     - 260, 260; 1
     - 82.7, 265.7; 842.6
     - 0.2, 256.7; 862.3
     - -82.4, -41.2; +19.7
   * - ``desc`` clock to output, setup, hold
     - 52, 1, 1
     - 812.6, 53.3, 278.4
     - 810.4, 13.6, 251.8
     - -71.7, -39.8, -26.6
   * - ``ahb`` clock to output, setup, hold
     - 34, 50, 50
     - 482.7, 459.4, 297.6
     - 492.3, 406.9, 290.3
     - +26.8, -52.6, -28.1
   * - ``scan`` setup, hold; ``rst_n`` setup
     - 8, 8; 1
     - -23.4, 278.6; -68.8
     - -23.5, 278.2; -64.0
     - +24.0, -18.8; +4.8

At TT the largest changes are +77.5 ps (``axi_wdata[36]``) and -78.2 ps (``axi_wstrb[9]``), and at FF +52.8 ps
(``axi_awaddr[27]``) and -54.5 ps (``axi_wstrb[9]``), all of them clock to output. ``make handoff-speed-arcs`` writes
the full lists into ``build/handoff/speed``.

In the speed grade, as in the base, the earliest sink of ``clk`` is an SRAM read clock, which ``write_timing_model``
counts, so every insertion figure of its models is the tool's own and the hand-off step set none (run release_6). The
latest sink at SS and TT is ``master.master_busy``, the register behind the clock delay buffer:

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion (ps), rising edge / falling edge
     - SS
     - TT
     - FF
   * - Earliest (``store.banks[6].ram.macro/rclk``)
     - 175.34 / 186.62
     - 131.82 / 136.32
     - 106.68 / 108.20
   * - Latest (``master.master_busy``, at FF ``master.accepted_length[3][3]``)
     - 413.77 / 456.66
     - 305.34 / 323.62
     - 244.85 / 252.98

Hand-off views
--------------

``make handoff`` writes the views of all four revisions, ``make handoff-base``, ``make handoff-eco``, ``make
handoff-eco_id`` or ``make handoff-speed`` one of them. The base revision reads the routed database of the repair stage, the 1.0 ECO revision
the database of the ECO repair stage, the ID revision the database of its metal-only stage and the speed grade the
database of its own repair stage. Nothing under
``build/handoff`` is committed. Each step stops on a missing input or a tool error, and the run uses four threads.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/REVISION``
     - Contents
   * - ``vertex_compactor.gds``
     - The routed GDS. The 12 SRAM cells (``fakeregfile_64x64``, ``fakeregfile_128x64``) are empty in it, because the
       kit has no layout for them, and must be merged at the chip level
   * - ``vertex_compactor.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``): every pin with its layout shapes, obstructions over
       the core on M1 to M8, M9 free
   * - ``vertex_compactor.v``
     - Netlist without taps, fill and decap, for timing and simulation
   * - ``vertex_compactor.pg.v``
     - Netlist with every cell and its VDD and VSS pins, for LVS
   * - ``vertex_compactor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``vertex_compactor_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed block for each corner
   * - ``vertex_compactor.func.sdc``, ``vertex_compactor.shift.sdc``
     - The block's constraints in functional and scan shift mode, each readable on its own
   * - ``idle_power.rpt``
     - Idle and full-load standard-cell power with their ratio
   * - ``ir_drop.rpt``
     - Static IR drop on VDD and VSS under the workload
   * - ``work/``
     - Logs of each step and the figures that the checks compared

The views of all four revisions come from run release_6: ``make handoff-base`` on the base's routed database (the
detailed route's database, which the repair stage left unchanged), then ``make handoff-eco``, ``make handoff-eco_id``
and ``make handoff-speed`` on theirs. Each took about 10 minutes on four threads from an empty revision folder, and
the speed grade 11 minutes.

Timing models
-------------

Each corner's model is written in an OpenROAD session of its own with only that corner's Liberty and SPEF loaded. With
several corners in one session the fast model takes the slow corner's clock-to-output, which would hide hold misses at
the top. The models come from the functional SDC without ``set_driving_cell`` and ``set_load``:

- A driving cell on the clock port is counted into every arc of the model.
- With extracted parasitics, a ``set_load`` larger than the routed net's own load takes its place in the arrivals
  that the model starts from, and the model's load tables then add the chip's load a second time. On the base
  database of release_6 the buffer of ``axi_awvalid`` already drives 16.8 fF, so the 10 fF of the AXI budget changes
  nothing there, but a ``set_load`` of 40 fF moves its arrival at SS from 589.0 to 638.6 ps (measured again on that
  database).

The models leave out the block's 5% derates and clock uncertainty, so the chip applies its own. Their arcs count from
the clock pins, and the clock pins carry the tree's insertion (see Clock insertion below). In each session the model's
clock-to-output of ``axi_awvalid`` and setup of ``axi_awready`` are compared with ``report_checks`` without derates,
and the step fails on a difference above 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``axi_awvalid`` clock to output, rising, no load outside
     - 589.0
     - 429.3
     - 339.6
     - release_6
   * - ``axi_awvalid`` clock to output, rising, 10 fF outside
     - 614.4
     - 445.9
     - 351.2
     - release_6
   * - ``axi_awready`` setup, rising and falling
     - -12.5, -20.7
     - -15.6, -14.9
     - -6.5, -12.2
     - release_6
   * - Difference from ``report_checks``, all four figures
     - 0.00
     - 0.00
     - 0.00
     - release_6
   * - ECO revision: ``axi_awvalid`` with no load and 10 fF, ``axi_awready`` rising and falling
     - 590.0, 615.4; -14.2, -21.7
     - 430.1, 446.6; -17.1, -15.6
     - 340.2, 351.8; -8.0, -12.6
     - release_6

Every port is registered inside, so no arc of the models passes through an SRAM. The block's own paths through the
SRAMs, which sign-off times with their typical-only views and a 10% derate at every corner, are estimates at SS and FF.

Parasitics
----------

The platform offers one set of extraction rules (``rcx_patterns.rules``, a single process corner), so each corner's SPEF
is extracted with the same rules. The SS, TT and FF files of release_6 differ only in their date line, and equal the
flow's own ``6_final.spef`` apart from it. The corners differ in their Liberty only, and no RC spread is modelled.

Constraints
-----------

The mode SDC files are written by ``write_sdc`` from the mode's own constraints and need no other file. Each is read
back alone at TT and must give the same worst path and slack in every path group as the mode's own files, and the step
fails on any constraint that matches nothing.

Port budgets count from the mean clock arrival at the block's registers. The SDC names a register clock pin as
``-reference_pin`` for this, chosen as the one nearest the mean at SS, TT and FF together, since one file serves all
three corners. Sign-off picks that pin for each corner alone. With the common pin the worst hold of a port path at FF
reads +8.0 ps (``scan_in[0]`` into ``input_stage.skid_data[14]``) where sign-off's FF-only pin gives +7.1 ps on the
same path (release_6, the hand-off SDC read again at FF on the base database).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, layers
     - Input budget
     - Output budget
     - Driver and load assumed
   * - ``vtx_``
     - west, M4 and M6
     - 400 ps
     - 450 ps
     - BUFx4, 4 fF
   * - ``desc_``
     - east, M4 and M6
     - 400 ps
     - 450 ps
     - BUFx4, 4 fF
   * - ``axi_``
     - east, M4 and M6
     - 500 ps
     - 550 ps
     - BUFx4, 10 fF
   * - ``ahb_``
     - south, M5 and M7
     - 1.25 ns
     - 1.25 ns
     - BUFx4, 4 fF
   * - ``clk``, ``rst_n``, ``scan_``
     - south, M5 and M7
     - 500 ps (4 ns in shift)
     - 550 ps (4 ns in shift)
     - BUFx4, 4 fF

Minimum delays are 0. In shift mode every port has 4 ns in and out of the 10 ns period. The budgets are the external
delays that the block allows, and the chip's paths to the neighbouring units must fit in them.

Placement and pins
------------------

- The block is 174.636 x 125.820 um. Vertex stream pins are on the west edge, descriptor and AXI pins on the east edge,
  and AHB, clocks, reset and scan on the south edge, so the block sits with its west edge toward the geometry pipe and
  its east edge toward the tiler and the memory fabric port.
- The abstract of release_6 has 794 pins: 792 signal pins (261 west, 423 east, 108 south) and VDD and VSS.
- The block routes signals on M1 to M7 and leaves M9 and above to the chip. M8 carries only the block's supply straps.
- The abstract carries no antenna data.

Supplies
--------

The block's supplies are VDD and VSS. Each is a pin made of the block's own straps:

- M8, six horizontal straps of 1.6 um for each net, 21.6 um apart, VSS 3.2 um below VDD, running from x = 2.16 to
  172.476 um.
- M7, 16 vertical straps of 0.544 um for each net, 10.8 um apart, across the core height.

The chip grid joins the M8 straps from M9. The static IR drop inside the block stays within the specification's 3% for
each rail with each SRAM counted at 3 mW. The chip's own drop adds to it.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz and ``ahb_hclk`` 400 MHz, asynchronous to each other. The block builds its own clock trees from its
  clock pins, and the chip's tree must deliver each clock to its pin early by the block's insertion delay, so that the
  block's registers are clocked with their neighbours.
- ``rst_n`` may be asserted and released at any time. It is synchronized inside, so the core reset acts two ``clk``
  edges after ``rst_n`` falls and ends two edges after it rises. ``clk`` must run while ``rst_n`` is low.
- ``ahb_hresetn`` must be synchronous to ``ahb_hclk``, as the AHB system provides it.
- The AXI write port is cleared only while both ``rst_n`` and ``ahb_hresetn`` are asserted. A core reset alone drains the
  owed beats to the fabric. When the memory fabric port itself is reset, both block resets must be asserted with it,
  because the block has no reset input from the memory fabric.

Clock insertion
~~~~~~~~~~~~~~~

The chip's tree balances its own registers against the earliest and the latest arrival of each clock at the block's
sinks. The sinks are the flops and both clock pins (``rclk`` and ``wclk``) of every SRAM. Each timing model gives these
two figures at its corner as the ``min_clock_tree_path`` and ``max_clock_tree_path`` groups of ``clk`` and ``ahb_hclk``,
measured from the clock pin like the arcs, with no derate and no driver at the pin. The earliest figure is the earliest
early arrival and the latest figure the latest late arrival. The earliest sink of ``clk`` is an SRAM's ``rclk``,
because the SRAMs are clocked ahead of the flops to cover their hold time, and the latest is a flop.

.. list-table::
   :header-rows: 1

   * - Model figure, rising edge (ps)
     - SS
     - TT
     - FF
   * - ``clk`` earliest (``store.banks[0].ram.macro/rclk``)
     - 196.6
     - 147.1
     - 119.0
   * - ``clk`` latest (``analyzer.half_minimum[29]``)
     - 420.9
     - 311.0
     - 249.4
   * - ``ahb_hclk`` earliest
     - 119.1
     - 87.4
     - 69.7
   * - ``ahb_hclk`` latest
     - 142.6
     - 105.2
     - 85.4
   * - ECO revision, ``clk`` earliest and latest
     - 196.7, 421.0
     - 147.1, 311.1
     - 119.1, 249.4
   * - ECO revision, ``ahb_hclk`` earliest and latest
     - 119.1, 142.7
     - 87.4, 105.2
     - 69.7, 85.4

These are the models that ``make handoff`` wrote from the release_6 databases (the repair stage's database for the base,
the ECO repair stage's for the ECO revision). The groups' falling-edge values are the arrivals of the falling clock
edge, which no register of the block uses (``clk`` 204.3 to 454.0 ps at SS).

The own clock report reads the same sinks under the block's sign-off conditions, with the 5% late derate, a BUFx4
driving each clock pin and the late arrival at every sink. Its figures on the release_6 databases are those of
release_6's own checks, which the hand-off step's runs of the report gave again:

.. list-table::
   :header-rows: 1

   * - Clock report, late arrival (ps)
     - SS mean (range)
     - TT mean (range)
     - FF mean (range)
   * - ``clk``, 6,298 flops
     - 423.0 (390.3 to 465.3)
     - 309.7 (285.3 to 340.5)
     - 246.4 (226.1 to 271.4)
   * - ``clk``, 24 SRAM clock pins
     - 290.6 (235.2 to 319.8)
     - 213.0 (172.3 to 233.1)
     - 169.8 (137.7 to 184.6)
   * - ``ahb_hclk``, 234 flops
     - 161.7 (147.9 to 165.2)
     - 116.8 (106.2 to 120.2)
     - 91.9 (83.1 to 96.5)
   * - ECO revision, ``clk``, 6,296 flops
     - 423.2 (389.8 to 465.3)
     - 309.8 (284.9 to 340.5)
     - 246.5 (225.8 to 271.4)
   * - ECO revision, ``clk``, 24 SRAM clock pins
     - 290.9 (235.3 to 319.9)
     - 213.2 (172.3 to 233.2)
     - 169.9 (137.8 to 184.7)
   * - ECO revision, ``ahb_hclk``, 234 flops
     - 161.7 (147.8 to 165.2)
     - 116.8 (106.1 to 120.2)
     - 91.8 (83.1 to 96.5)

The clock report's latest flop at SS (465.3 ps) is the same flop as the model's latest (420.9 ps). With the driver and
the derate added one at a time on the base database at SS, the BUFx4 adds 22.2 ps, of which 13.5 ps is its own delay
and the rest a slower root buffer under its 35 ps edge, and the derate adds 22.2 ps (release_6's base database,
measured again after the run). The clock report's earliest flop is no bound for the chip, since the SRAMs are clocked
earlier.

``write_timing_model`` takes these figures from the timer's register clock pins, which hold each SRAM's ``rclk`` but
not its ``wclk``. Where a ``wclk`` is the earliest or latest sink, the hand-off step sets the model's figure to that
sink's arrival and logs it. No ``wclk`` is a bound in any of release_6's four databases, so every figure of their
models stays as ``write_timing_model`` wrote it. The hand-off step runs the clock report on the revision's database at
each corner and holds the model to it in the model's session:

- The model's earliest and latest figure of each clock, rising and falling edge, must equal the sinks' arrivals in
  the same session within 0.5 ps.
- The same sinks, read again with the derates and drivers of the functional SDC, must give the clock report's count,
  minimum, mean and maximum within 0.1 ps, which is the report's resolution.

On the release_6 databases every model figure equalled the sinks' within 0.01 ps, and the sinks differed from the clock
report by at most 0.05 ps at every corner. ``make handoff-test`` shows the step failing on a model whose latest ``clk``
insertion at SS is 5 ps late and on a clock report whose latest flop is 1 ps later.

Left open:

- The groups are scalars, so the figures hold for a sharp edge at the clock pin. With a BUFx4 edge at the pin (35 ps
  at SS, 23 ps at TT, 17 ps at FF), the latest flop arrives 8.7, 4.7 and 2.8 ps after its figure and the earliest SRAM
  7.1, 3.8 and 2.2 ps after its figure (release_6's base database, measured from the pin again after the run). The
  chip must allow for the edge that its own tree delivers.
- The figures carry no on-chip variation. A chip that derates the block's tree must apply that derate itself.
- No chip-level tree has yet been built against the models, so it is not known how the chip's tools read the falling
  edge's values.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Standard-cell power idle, clocks running (TT)
     - 1.454 mW (release_6 own checks, taken by its hand-off step)
     - 1.454 mW (release_6 own checks, taken by its hand-off step)
   * - Standard-cell power under the sustained workload (TT)
     - 28.027 mW (release_6 own checks)
     - 28.018 mW (release_6)
   * - Idle against load, at most 15%
     - 5.2% (release_6 own checks)
     - 5.2% (release_6)
   * - Static IR drop, VDD and VSS, fed over the block's pins
     - 8.1 mV (1.16%) and 7.0 mV (1.00%) (release_6)
     - 8.1 mV (1.16%) and 7.0 mV (1.00%) (release_6)

The IR drop of the hand-off report takes the workload activity of the idle power run at TT, counts each SRAM at 3 mW
(36 mW in all beside 28.1 mW of standard cells, an estimate since the SRAMs have no power view of their own) and feeds
each net over all of the block's supply pins. Sign-off feeds the grid over the M8 straps alone with its own power
figures and reads 1.84% on VSS (release_6), which is the figure held to the limit. M8 and M9 have no resistance in the
platform's LEF. The hand-off analysis gives them the extraction rules' values (8.4e-3 and 8.9e-3 ohm/um), as the
flow's final report does.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, seven on ``clk`` and one on ``ahb_hclk``, shifted at
100 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` also bypasses the core reset synchronizer and blocks SRAM
writes. The SRAMs have no built-in self-test in this block.
