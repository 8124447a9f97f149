Integration notes
=================

Rajah-FHA is hardened once and placed four times in a row from west to east, one copy per 50 Gb/s fronthaul port. This page gives what you need to place, connect and time the copies at the chip level.

Placement and abutment
----------------------

The copies abut west to east without a gap. The pass-through bus enters each copy on its west edge and leaves on its east edge, and bit *i* of ``pass_in_data`` and ``pass_out_data`` (and of ``pass_in_ctrl`` and ``pass_out_ctrl``) sits at the same height, so the east pins of one copy meet the west pins of the next. All four copies have the same orientation. Mirrored copies would reverse the pin order and are not supported.

The ingest stream enters on the south edge from the port MAC, which abuts the block. The record stream, the control ring and the scan ports are on the north edge. Pins are on M4 (west and east) and M5 (north and south).

Pass-through
------------

The capture engine's 256-bit trace-memory write bus and its 32 control bits cross every copy with exactly two ``core_clk`` register stages, with no reset, enable or clock gate. In functional mode the bus is two cycles late at each copy in every state of the block, resets included, so after four copies it is eight cycles late.

The 576 pass-through flops are scan flops on the ``core_clk`` chains. While ``scan_en`` is high each of them loads its scan input, so ``pass_out_data`` and ``pass_out_ctrl`` carry the data of those chains and not the bus, and every copy downstream receives that data. The trace memory must therefore not take writes while any copy shifts. The bus is two cycles late again from the second ``core_clk`` edge after ``scan_en`` falls. The scan shift simulation checks both on the netlist.

The first stage sits just inside the west edge and the second just inside the east edge, so each boundary path is short: the 410 ps input and output budgets leave about 379 ps for the wire and the first or last flop after the 25 ps setup uncertainty.

Control ring
------------

The ring is a daisy chain on ``ring_clk`` (100 MHz). Connect ``ring_out_data`` and ``ring_out_valid`` of one copy to ``ring_in_data`` and ``ring_in_valid`` of the next. A frame addressed with hop count *n* is served by the *n*-th copy after the ring's entry point (0 for the first), so the four copies need no strap pins. Every copy delays every frame by four ``ring_clk`` cycles. The ring input and output budgets are 4.0 ns each.

Clocks and resets
-----------------

``core_clk`` (1228.8 MHz) enters on the south edge and ``ring_clk`` on the north edge. The two are asynchronous. Each copy synchronizes its own resets, so ``core_rst_n`` and ``ring_rst_n`` can be driven asynchronously and independently. See the interface specification for what each reset does.

Port timing
-----------

Port budgets count from the mean clock arrival at the copy's registers. Every input is assumed driven by a BUFx4_ASAP7_75t_R and every output to see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``ingest_*``
     - 365 ps
     - 365 ps
     - core_clk
   * - ``record_*``
     - 325 ps
     - 325 ps
     - core_clk
   * - ``pass_in_*``, ``pass_out_*``
     - 410 ps
     - 410 ps
     - core_clk
   * - ``ring_in_*``, ``ring_out_*``
     - 4.0 ns
     - 4.0 ns
     - ring_clk
   * - Scan ports (shift mode)
     - 4.0 ns
     - 4.0 ns
     - both clocks at 100 MHz

Power
-----

Signals route on M1 to M7. M8 and M9 carry the supply from the chip's bumps, and the block's supply pins are on M9. The IR-drop analysis assumes a bump array of 16 um square pads, each supply rail on a 50 um pitch in x and y, with VDD pads centred at (12.5 + 50 i, 12.5 + 50 j) um and VSS pads at (37.5 + 50 i, 37.5 + 50 j) um in chip coordinates, and the first copy's die origin at the chip origin. Each copy therefore sees the array shifted by its x position modulo 50 um. A pad feeds the block only where an M9 strap of its own net lies across its whole width under the pad. The four copies are checked separately, and the worst one signs off. The static drop limit is 2% of the supply per rail at full load. It is shared with the chip's own grid, since the drops add.

Scan
----

Each copy has 16 scan chains, with ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en`` on the north edge. In shift mode both clocks run at 100 MHz. A chain holds flops of one clock domain only.

Hand-off views
--------------

You get the views of the routed block from ``make handoff``, which runs the flow to GDS where needed and collects the views in ``build/rajah_fha/handoff/``. A view is rebuilt only when the content of its inputs changes. The abstract and each timing view are written by ``flow/handoff.tcl``, each in an OpenROAD session of its own, from the final database and its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - File
     - Contents
     - Written by
   * - ``rajah_fha.gds``
     - Layout of the block, top cell ``rajah_fha``. The memories are empty cells, to be filled from their own layout.
     - ``make gds``
   * - ``rajah_fha.lef``
     - Abstract with the die outline, the signal pins on M4 (west and east edges) and M5 (north and south edges), and VDD and VSS on M9. Every layer from M1 to M9 is obstructed over the whole outline, so you reach a copy only through its pins.
     - ``make handoff``
   * - ``rajah_fha_SS.lib``, ``rajah_fha_FF.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each with the cell ``rajah_fha`` in the library ``rajah_fha_SS`` or ``rajah_fha_FF``. VDD and VSS are power pins, and the cell area is that of the outline.
     - ``make handoff``
   * - ``rajah_fha.v``
     - Routed netlist, without filler and tap cells.
     - ``make finish``
   * - ``rajah_fha.spef``
     - Parasitics extracted from the routed layout, for that netlist.
     - ``make finish``
   * - ``rajah_fha_func.sdc``, ``rajah_fha_shift.sdc``
     - Constraints of the functional and scan shift modes, as the block is signed off. They need the block's own netlist and clock tree, so use them for flat timing and not with the abstract.
     - copied from ``constraints/``

Each timing model holds setup and hold arcs from every input to its clock, a clock-to-output arc for every output, and the insertion delay of each clock tree as its minimum and maximum clock tree path. No input reaches an output without a register, so there is no combinational arc. The arcs count from the clock ports through the block's propagated tree, so balance the chip's tree against the insertion delay that the model gives. The models contain no derate and no clock uncertainty, and they assume an ideal driver at every input. Apply the chip's own OCV, uncertainty and drivers at the chip level. ``scan_en`` is held at 0 and has no arc. Time scan shift from the netlist, the SPEF and ``rajah_fha_shift.sdc``.

Each model is written with one corner loaded and from the functional constraints without their driving cell. With both corners in one session, the fast model takes the slow corner's clock-to-output, and the driving cell of the clock port is added to every arc. Both would hide hold misses at the chip level.

On the routed database of R06, the abstract read back into OpenROAD with 792 pins, as many as the database's block terminals, and every signal pin had the shape and position of the routed DEF's pin. Both models read back into OpenSTA and Yosys, with arcs at every port except ``scan_en``. The clock-to-output of ``pass_out_data`` was 305 to 361 ps at FF and 507 to 628 ps at SS. The GDS, netlist and SPEF copies equal the flow's files. No chip-level run has read these views yet.
