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
database after a functional ECO in logic cells and signal routing (163 cells added, none resized or moved, 140
removed). The ID revision's database is the 1.0 ECO database after a metal-only change: two spare gates that were
already placed are connected into the ID register's read data, and only the six changed nets and the nets that the
router had to move near them are routed again. Its cells, places, fill, clock tree and power grid are the 1.0 ECO
database's, so its base layers are the 1.0 ECO layout's and a die built with that layout can take the ID revision by a
change of metal and via masks. All three are drop-in replacements at the layout level. Their timing views differ
slightly and must be taken from the same revision folder as the GDS and netlist.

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

``make handoff-speed-pins`` found the two abstracts equal on the database of run speed_9 (``compare_pins: 794 pins
with 836 shapes and the size 174.636 x 125.82 are equal``), and its test fails on a moved, relayered or missing pin
and on a changed size. ``make handoff-speed-arcs`` compares each corner's model with the base's
(``scripts/handoff/compare_arcs.py``: the worst of each kind of arc by port group, in ps, reference the base of
release_3's database, candidate the speed grade of speed_9). These are the figures that the chip re-times, at SS:

.. list-table::
   :header-rows: 1

   * - Port group, arc
     - Ports
     - Base, worst
     - Speed grade, worst
     - Largest change on one port
   * - ``axi`` clock to output
     - 338
     - 815.5
     - 834.1
     - +132.1 (``axi_wdata[26]``: the W data registers are clocked about 45 ps later)
   * - ``axi`` setup (``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp[1]``)
     - 4
     - -1.3
     - -81.2
     - -79.9
   * - ``vtx`` setup, hold
     - 260
     - 85.1, 254.0
     - -7.7, 260.9
     - -92.8, -32.6
   * - ``desc`` clock to output, setup
     - 52, 1
     - 870.4, 82.9
     - 842.8, 9.0
     - -78.5, -73.9
   * - ``ahb`` clock to output, setup, hold
     - 34, 50, 50
     - 483.1, 558.4, 308.0
     - 480.6, 504.4, 233.9
     - -19.6, -103.1, -74.1
   * - ``scan`` setup, hold; ``rst_n`` setup
     - 8, 8; 1
     - -25.3, 275.3; -50.2
     - -21.6, 259.4; -56.1
     - +29.2, -27.4; -5.9

At TT the largest changes are +91.4 ps (``axi`` clock to output) and -71.8 ps (``ahb`` setup), and at FF +70.0 and
-57.8 ps (``axi`` setup). ``make handoff-speed-arcs`` writes the full lists into ``build/handoff/speed``.

In the speed grade the earliest sink of ``clk`` is an SRAM write clock (``store.banks[5].ram.macro/wclk``), which
``write_timing_model`` does not count, since it takes the clock insertion from register clock pins only. The model
that it writes gives an earliest insertion 22.0 ps (SS), 14.8 ps (TT) and 11.1 ps (FF) later than that sink, which
the hand-off's insertion check (see Clock insertion) failed at every corner. The hand-off step therefore sets the
model's ``min_clock_tree_path`` to that sink's arrival where the earliest sink is no register clock pin, and logs
each figure it sets (``make handoff-speed`` on the database of run speed_9):

.. list-table::
   :header-rows: 1

   * - ``clk`` earliest insertion (ps), rising edge / falling edge
     - SS
     - TT
     - FF
   * - As ``write_timing_model`` wrote it
     - 241.33 / 255.67
     - 179.11 / 184.29
     - 144.02 / 144.98
   * - Set from ``store.banks[5].ram.macro/wclk``
     - 219.33 / 239.25
     - 164.29 / 172.07
     - 132.87 / 135.52

Every other insertion figure of the speed grade's models is ``write_timing_model``'s own and agreed with the sinks
within 0.01 ps. No port arc passes through an SRAM, so the arcs above are not affected. The arcs in the table above
were read from models written before this step; the step changes only the ``clk`` pin's ``min_clock_tree_path``
groups, which ``compare_arcs.py`` does not read.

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

The base revision's views come from run handoff_1: ``make handoff-base`` on the routed database of clean_2 (the
routed database of clean_1, which the repair stage left unchanged), 8.2 minutes from an empty ``build/handoff`` on four
threads. The ECO revision's views come from ``make handoff-eco`` on the database of run eco32_4, 7 minutes on four threads.
The ID revision's views come from ``make handoff-eco_id`` on its database in run release_2.

Timing models
-------------

Each corner's model is written in an OpenROAD session of its own with only that corner's Liberty and SPEF loaded. With
several corners in one session the fast model takes the slow corner's clock-to-output, which would hide hold misses at
the top. The models come from the functional SDC without ``set_driving_cell`` and ``set_load``:

- A driving cell on the clock port is counted into every arc of the model.
- With extracted parasitics, a ``set_load`` stays in the arrivals that the model starts from, and the model's load
  tables then add the chip's load a second time. With the 10 fF of the AXI budget, ``axi_awvalid`` at SS read 634.9 ps
  that way in place of 605.6 ps.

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
     - 580.3
     - 420.7
     - 331.2
     - handoff_1
   * - ``axi_awvalid`` clock to output, rising, 10 fF outside
     - 605.6
     - 437.2
     - 342.7
     - handoff_1
   * - ``axi_awready`` setup, rising and falling
     - -1.3, -25.6
     - -2.3, -13.4
     - 8.9, 1.8
     - handoff_1
   * - Difference from ``report_checks``, all four figures
     - 0.00
     - 0.00
     - 0.00
     - handoff_1
   * - ECO revision: ``axi_awvalid`` with no load and 10 fF, ``axi_awready`` rising and falling
     - 581.1, 606.5; -2.7, -27.0
     - 421.3, 437.8; -3.3, -14.3
     - 331.6, 343.2; 8.1, 1.1
     - eco32_4

Every port is registered inside, so no arc of the models passes through an SRAM. The block's own paths through the
SRAMs, which sign-off times with their typical-only views and a 10% derate at every corner, are estimates at SS and FF.

Parasitics
----------

The platform offers one set of extraction rules (``rcx_patterns.rules``, a single process corner), so each corner's SPEF
is extracted with the same rules. The SS, TT and FF files of handoff_1 differ only in their date line, and equal the
flow's own ``6_final.spef`` apart from it. The corners differ in their Liberty only, and no RC spread is modelled.

Constraints
-----------

The mode SDC files are written by ``write_sdc`` from the mode's own constraints and need no other file. Each is read
back alone at TT and must give the same worst path and slack in every path group as the mode's own files, and the step
fails on any constraint that matches nothing.

Port budgets count from the mean clock arrival at the block's registers. The SDC names a register clock pin as
``-reference_pin`` for this, chosen as the one nearest the mean at SS, TT and FF together, since one file serves all
three corners. Sign-off picks that pin for each corner alone. With the common pin the worst functional hold at FF reads
+2.4 ps (``scan_in[0]`` into ``input_stage.skid_data[30]``) where the FF-only pin gives +3.4 ps on the same path
(handoff_1).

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
- The abstract of handoff_1 has 794 pins: 792 signal pins (261 west, 423 east, 108 south) and VDD and VSS.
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
     - 195.9
     - 146.5
     - 118.6
   * - ``clk`` latest (``analyzer.half_maximum[15]``)
     - 413.5
     - 304.0
     - 242.4
   * - ``ahb_hclk`` earliest
     - 118.6
     - 87.0
     - 69.3
   * - ``ahb_hclk`` latest
     - 147.2
     - 108.5
     - 87.0
   * - ECO revision, ``clk`` earliest and latest
     - 195.9, 413.5
     - 146.5, 304.0
     - 118.6, 242.4
   * - ECO revision, ``ahb_hclk`` earliest and latest
     - 118.8, 148.0
     - 87.1, 109.0
     - 69.4, 87.3

These are the models that ``make handoff`` wrote from the release_1 databases (the repair stage's database for the base,
the ECO repair stage's for the ECO revision). The groups' falling-edge values are the arrivals of the falling clock
edge, which no register of the block uses (``clk`` 203.7 to 446.3 ps at SS).

The own clock report reads the same sinks under the block's sign-off conditions, with the 5% late derate, a BUFx4
driving each clock pin and the late arrival at every sink. Its figures on the release_1 databases are those of
release_1's own checks, which the hand-off step's runs of the report gave again, and equal those of clean_2 for the base
and eco32_4 for the ECO revision:

.. list-table::
   :header-rows: 1

   * - Clock report, late arrival (ps)
     - SS mean (range)
     - TT mean (range)
     - FF mean (range)
   * - ``clk``, 6,294 flops
     - 417.3 (384.3 to 456.9)
     - 305.6 (281.7 to 332.9)
     - 243.3 (224.5 to 263.9)
   * - ``clk``, 24 SRAM clock pins
     - 288.8 (233.4 to 318.0)
     - 212.0 (171.1 to 232.1)
     - 169.3 (136.7 to 184.0)
   * - ``ahb_hclk``, 232 flops
     - 157.9 (146.9 to 170.1)
     - 114.9 (105.5 to 123.6)
     - 91.1 (82.5 to 98.1)
   * - ECO revision, ``clk``, 6,292 flops
     - 417.9 (384.3 to 456.9)
     - 306.0 (281.7 to 332.8)
     - 243.6 (224.5 to 263.8)
   * - ECO revision, ``clk``, 24 SRAM clock pins
     - 289.2 (233.4 to 318.0)
     - 212.3 (171.1 to 232.0)
     - 169.5 (136.7 to 183.9)
   * - ECO revision, ``ahb_hclk``, 232 flops
     - 158.5 (147.1 to 171.1)
     - 115.3 (105.6 to 124.2)
     - 91.4 (82.6 to 98.4)

The clock report's latest flop at SS (456.9 ps) is the same flop as the model's latest (413.5 ps). With the driver and
the derate added one at a time on the base database at SS, the BUFx4 adds 21.7 ps, of which 12.4 ps is its own delay
and the rest a slower root buffer under its 34 ps edge, and the derate adds 21.8 ps. The clock report's earliest flop
is no bound for the chip, since the SRAMs are clocked earlier.

``write_timing_model`` takes these figures from the timer's register clock pins, which hold each SRAM's ``rclk`` but
not its ``wclk``. No ``wclk`` is the earliest or latest sink in the base or the ECO revision's database; in the speed
grade's, one is the earliest sink of ``clk``, and the hand-off step sets the model's figure from it (see Speed grade
above). Where a register clock pin is the bound, the figure stays as ``write_timing_model`` wrote it. The hand-off
step runs the clock report on the revision's database at each corner and holds the model to it in the model's
session:

- The model's earliest and latest figure of each clock, rising and falling edge, must equal the sinks' arrivals in
  the same session within 0.5 ps.
- The same sinks, read again with the derates and drivers of the functional SDC, must give the clock report's count,
  minimum, mean and maximum within 0.1 ps, which is the report's resolution.

On the release_1 databases every model figure equalled the sinks' within 0.01 ps, and the sinks differed from the clock
report by at most 0.05 ps at every corner. ``make handoff-test`` shows the step failing on a model whose latest ``clk``
insertion at SS is 5 ps late and on a clock report whose latest flop is 1 ps later.

Left open:

- The groups are scalars, so the figures hold for a sharp edge at the clock pin. With a BUFx4 edge at the pin (34 ps
  at SS, 23 ps at TT, 17 ps at FF), the latest flop arrives 9.3, 5.4 and 3.4 ps after its figure and the earliest SRAM
  7.6, 4.5 and 2.8 ps after its figure (base database, measured from the pin). The chip must allow for the edge that
  its own tree delivers.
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
     - 1.428 mW (clean_2 own checks, taken by handoff_1)
     - 1.429 mW (eco32_4 own checks, taken by its hand-off run)
   * - Standard-cell power under the sustained workload (TT)
     - 27.864 mW (clean_2 own checks)
     - 27.857 mW (eco32_4)
   * - Idle against load, at most 15%
     - 5.1% (clean_2 own checks)
     - 5.1% (eco32_4)
   * - Static IR drop, VDD and VSS, fed over the block's pins
     - 8.1 mV (1.16%) and 7.0 mV (1.00%) (handoff_1)
     - 8.1 mV (1.16%) and 7.0 mV (1.00%) (eco32_4)

The IR drop of the hand-off report takes the workload activity of the idle power run at TT, counts each SRAM at 3 mW
(36 mW in all beside 27.9 mW of standard cells, an estimate since the SRAMs have no power view of their own) and feeds
each net over all of the block's supply pins. Sign-off feeds the grid over the M8 straps alone with its own power
figures and reads 1.84% on VSS (clean_1), which is the figure held to the limit. M8 and M9 have no resistance in the
platform's LEF. The hand-off analysis gives them the extraction rules' values (8.4e-3 and 8.9e-3 ohm/um), as the
flow's final report does.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, seven on ``clk`` and one on ``ahb_hclk``, shifted at
100 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` also bypasses the core reset synchronizer and blocks SRAM
writes. The SRAMs have no built-in self-test in this block.
