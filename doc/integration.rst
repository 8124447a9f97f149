Integration notes
=================

Rajah-FHA is hardened once and placed four times in a row from west to east, one copy per 50 Gb/s fronthaul port. This page gives what you need to place, connect and time the copies at the chip level.

Placement and abutment
----------------------

The outline was fixed at RTL freeze and does not change with later cell counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 196.344 x 273.240 um (53,650 um2), origin at the lower left corner
   * - Core
     - 192.024 x 268.920 um, 2.16 um inside the die on every side
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges
   * - Supply pins
     - VDD and VSS straps on M9
   * - Routing
     - M1 to M7 for signals; M8 and M9 carry the supply

The copies abut west to east without a gap. The pass-through bus enters each copy on its west edge and leaves on its east edge, and bit *i* of ``pass_in_data`` and ``pass_out_data`` (and of ``pass_in_ctrl`` and ``pass_out_ctrl``) sits at the same height, so the east pins of one copy meet the west pins of the next. All four copies have the same orientation. Mirrored copies would reverse the pin order and are not supported.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, in order
   * - South
     - M5
     - From west to east: ``ingest_tdata[0]`` to ``[63]``, ``ingest_tkeep[0]`` to ``[7]``, ``ingest_tlast``, ``ingest_tuser``, ``ingest_tvalid``, ``ingest_tready``, ``core_rst_n``, ``core_clk``, centred on the edge at a 0.48 um pitch
   * - North
     - M5
     - From west to east: ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``record_tdata[0]`` to ``[63]``, ``record_tlast``, ``record_tvalid``, ``record_tready``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[15]``, ``ring_in_valid``, ``ring_out_data[0]`` to ``[15]``, ``ring_out_valid``, centred on the edge at a 0.48 um pitch
   * - West
     - M4
     - From south to north: ``pass_in_data[0]`` to ``[255]``, then ``pass_in_ctrl[0]`` to ``[31]``, at a 0.576 um pitch, centred on the height of the coefficient banks
   * - East
     - M4
     - ``pass_out_data`` and ``pass_out_ctrl`` at the heights of the matching west pins

The ingest stream enters on the south edge from the port MAC, which abuts the block. The record stream, the control ring and the scan ports are on the north edge.

Pass-through
------------

The capture engine's 256-bit trace-memory write bus and its 32 control bits cross every copy with exactly two ``core_clk`` register stages, with no reset, enable or clock gate. In functional mode the bus is two cycles late at each copy in every state of the block, resets included, so after four copies it is eight cycles late.

The 576 pass-through flops are scan flops on the ``core_clk`` chains. While ``scan_en`` is high each of them loads its scan input, so ``pass_out_data`` and ``pass_out_ctrl`` carry the data of those chains and not the bus, and every copy downstream receives that data. The trace memory must therefore not take writes while any copy shifts. The bus is two cycles late again from the second ``core_clk`` edge after ``scan_en`` falls. The scan shift simulation checks both on the netlist.

The first stage sits just inside the west edge and the second just inside the east edge, so each boundary path is short: the 410 ps input and output budgets leave about 379 ps for the wire and the first or last flop after the 25 ps setup uncertainty.

Between two abutted copies the path runs from the second stage of the western copy to the first stage of the eastern one, with no wire outside the blocks. Each copy owns its side of that path: from the mean clock arrival at its registers, the western copy delivers the bit at its east pin within 813.8 - 410 - 25 = 379 ps, and the eastern copy captures a bit that arrives at its west pin 410 ps after that copy's own mean arrival. The path therefore closes when the two copies' mean clock arrivals lie within 410 - 379 = 31 ps of each other at the slow corner, less the chip's own uncertainty. The hold side needs the same balance, and the timing models give the clock-to-output and hold figures that the chip's timing uses. The bus enters the first copy from the capture engine and leaves the fourth toward the trace memory, and those two paths are the chip's, against the same 410 ps budgets.

Control ring
------------

The ring is a daisy chain on ``ring_clk`` (100 MHz). Connect ``ring_out_data`` and ``ring_out_valid`` of one copy to ``ring_in_data`` and ``ring_in_valid`` of the next. A frame addressed with hop count *n* is served by the *n*-th copy after the ring's entry point (0 for the first), so the four copies need no strap pins. Every copy delays every frame by four ``ring_clk`` cycles, so a frame that enters the first copy leaves the fourth 16 cycles later. The ring input and output budgets are 4.0 ns each against the 10 ns period. Between two copies that leaves 2.0 ns for the wire from the north edge of one copy to the north edge of the next and for the skew of ``ring_clk`` between them, which the chip's ring clock tree must keep.

Clocks and resets
-----------------

``core_clk`` (1228.8 MHz) enters on the south edge and ``ring_clk`` on the north edge. The two are asynchronous. Each copy synchronizes its own resets, so ``core_rst_n`` and ``ring_rst_n`` can be driven asynchronously and independently. The interface specification gives what each reset does. In short:

- A core reset alone stops the ingest and record ports (``ingest_tready`` and ``record_tvalid`` are low) from about 4 ``core_clk`` cycles after the pin falls. After the pin rises the core clears its memories for about 2,100 cycles with ``ingest_tready`` still low, and then drops the ingest beats up to the next ``ingest_tlast``. The ring keeps working, a commit returns status 1 meanwhile, and the settings staged on the ring survive. In functional mode the pass-through is not affected.
- A ring reset alone returns the staging registers to their reset values and holds ``ring_out_valid`` low. Frames that start during it are discarded whole. The core keeps running on the settings that it last took, and a commit that had not completed is abandoned without effect on the core.

Each reset pin can be driven from its own domain or from a chip-level reset controller, and must be held low for the minimum time that the interface specification gives (Resets). Neither pin needs a glitch filter beyond the chip's usual one, since both pass through two-stage synchronizers inside the block.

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

Signals route on M1 to M7. M8 and M9 carry the supply from the chip's bumps, and the block's supply pins are on M9. The IR-drop analysis assumes a bump array of 16 um square pads, each supply rail on a 50 um pitch in x and y, with VDD pads centred at (12.5 + 50 i, 12.5 + 50 j) um and VSS pads at (37.5 + 50 i, 37.5 + 50 j) um in chip coordinates, and the first copy's die origin at the chip origin. Each copy therefore sees the array shifted by its x position modulo 50 um. A pad feeds the block only where an M9 strap of its own net lies across its whole width under the pad. The four copies are checked separately, and the worst one signs off. The static drop limit is 2% of the supply per rail at full load, with 2.5 mW for each coefficient bank and 1.0 mW for each other memory, and the activity of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Copy
     - Array offset in x on R17's die
     - VDD drop
     - VSS drop
     - Run
   * - 0
     - 0
     - 1.45%
     - 1.36%
     - R17
   * - 1
     - 46.344 um
     - 1.41%
     - 1.26%
     - R17
   * - 2
     - 42.688 um
     - 1.47%
     - 1.32%
     - R17 (first whole run)
   * - 3
     - 39.032 um
     - 1.45%
     - 1.25%
     - R17

These figures take the bump points as ideal supplies, so they are the block's own share of the drop. The drops of the chip's grid and package, from the supply to the bump, add to them. At the worst copy the chip may therefore drop at most 0.53% of the supply on VDD and 0.64% on VSS (3.7 mV and 4.5 mV at the typical 0.7 V) for the sum to stay within 2% per rail (R17). If the chip's bumps lie elsewhere than the array above, the block's drop must be computed again with the chip's bump positions. The figures rest on the typical-only memory power and are estimates.

Scan
----

Each copy has 16 scan chains, with ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en`` on the north edge. In shift mode both clocks run at 100 MHz. A chain holds flops of one clock domain only: chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``ring_clk`` flops, so no lockup latch is needed. Chain lengths are in the plan. The scan ports are timed in the shift mode with 4.0 ns input and output delays against the 10 ns period of either clock, and ``scan_en`` must change only while both clocks are stopped, because the flow leaves the hold timing of its own net unrepaired. Connect the four copies' chains at the chip level as the chip's test plan needs. The pass-through carries chain data while ``scan_en`` is high (see above).

Hand-off views
--------------

You get the views of the routed block from ``make handoff``, which runs the flow to GDS where needed and collects the views in ``build/rajah_fha/handoff/``. A view is rebuilt only when the content of its inputs changes. The abstract and each timing view are written by ``flow/handoff.tcl``, each in an OpenROAD session of its own, from the final database and its extracted parasitics. ``make handoff`` then checks the abstract and both timing models, and it fails when a check fails or cannot run.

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

Each timing model holds setup and hold arcs from every input to its clock, a clock-to-output arc for every output, and the insertion delay of each clock tree as its minimum and maximum clock tree path. No input reaches an output without a register, so there is no combinational arc. The arcs count from the clock ports through the block's propagated tree, so balance the chip's tree against the insertion delay that the model gives. ``scan_en`` is held at 0 and has no arc. Time scan shift from the netlist, the SPEF and ``rajah_fha_shift.sdc``.

The models contain no derate, no clock uncertainty and no output load, and they assume an ideal driver at every input. Apply the chip's own OCV, uncertainty and drivers at the chip level. A clock-to-output table is indexed by the load on the chip's net. At the capacitance that the model gives for the output pin, the table equals the block's timing without an external load.

Each model holds one clock-to-output value for each edge, and it is the latest path to the output. A hold check at the chip level that uses the FF model therefore sees each output later than its earliest path. In R16 (R08's views) the earliest arrival lay up to 24.8 ps before the model's value at FF (``ingest_tready``, falling). In R17 the outputs' spread between earliest and latest arrival is up to 54.8 ps at SS and 29.8 ps at FF. Check hold into the next copy and into the chip's registers with flat timing, or allow that margin.

Each model is written with one corner loaded and from the functional constraints without their driving cell. With both corners in one session, the fast model takes the slow corner's clock-to-output, and the driving cell of the clock port is added to every arc. Both would hide hold misses at the chip level.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The views that you get now are built by ``make handoff`` from R17's final database (flow and RTL of commit b9aee94), the layout of the whole sign-off runs on R17, and ``make handoff`` ran its checks on them.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - View
     - Built in
     - Checked by
     - Result
   * - GDS
     - R17
     - the sign-off command's drc and lvs checks, on the same GDS
     - Passes in R17's whole runs (drc 3 of 3 items, lvs 7 of 7, no wire of the database missing from the GDS)
   * - LEF
     - R17
     - the abstract read-back (``scripts/check_abstract.tcl``)
     - Passes in R17
   * - Liberty, SS and FF
     - R17
     - the model comparison (``scripts/check_timing_model.tcl``)
     - Passes in R17 at both corners, 2,376 arc values each
   * - Netlist
     - R17
     - the model comparison, which links it and times it with the SPEF
     - Linked, and timed to the models' values at every port in R17. No check compares it gate by gate with the database. The sign-off logic checks read their own netlist from the database.
   * - SPEF
     - R17
     - the model comparison, for annotation
     - Every driver with a load is annotated in R17 (1,111 drivers without a load have none). Its timing is not compared with the sign-off command's own extraction.
   * - SDC
     - copies
     - the sign-off command's sdc, constrained and exceptions checks, on the files in ``constraints/``
     - Pass in R17's whole runs. The copies equal the committed files.
   * - Clone and stage-balance reports
     - R17
     - the own fan-out and stage-balance checks that write them
     - Written; both checks fail on R17 (592 flops over 24 loads, no clones; spread 237.1 ps), see the README

The sign-off command's lef check judges the LEF of a cell library against its layout and does not apply to a block. The abstract is therefore read back into OpenROAD beside the final database. The read-back fails unless the outline equals the die, every block terminal has a pin with the same direction, use and shapes (and no pin is extra), each signal pin touches exactly one edge on that edge's layer (M4 west and east, M5 north and south), the supply pins lie on M9, and M1 to M7 are closed by obstructions everywhere outside the pins. On R17 it read 792 pins for 792 terminals, 288 on the west edge, 288 on the east, 78 on the south and 136 on the north, with no open area on M1 to M9.

The model comparison times each model against OpenSTA on the handed-off netlist and SPEF, with the constraints that wrote the model and the same corner alone in the session. Each setup value is the data path from the input port less the capture clock latency plus the register's setup time, each hold value the latency less the data path plus the hold time, each clock-to-output value the latest arrival at the output from the clock edge, and each insertion value the earliest or latest arrival of the clock at its registers and memories. The comparison first takes each value as sign-off times it, with the clock uncertainty, the derates and the output load of the constraints. It then removes those three reasons one at a time, records what each changed, and requires that what is left agrees with the model within 1% (or 0.5 ps, whichever is larger). It also fails when sign-off times an arc that the model lacks, the model holds an arc that sign-off does not time, a port has no arc (``scan_en`` aside), a driver with a load has no parasitics, or a line of the model is not read. The parts and the residual of every arc are written to ``build/rajah_fha/reports/handoff_model_SS_arcs.txt`` and ``handoff_model_FF_arcs.txt``.

.. list-table:: Model against sign-off timing in R17, the worst arc of each kind
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arc
     - SS residual (ps)
     - SS model less sign-off (ps)
     - FF residual (ps)
     - FF model less sign-off (ps)
   * - Setup
     - 0.001
     - -52.6
     - 0.001
     - -45.6
   * - Hold
     - 0.000
     - -34.2
     - 0.000
     - -23.8
   * - Clock to output
     - 0.000
     - -63.0
     - 0.000
     - -33.4
   * - Minimum insertion
     - 0.000
     - +13.9
     - 0.000
     - +8.8
   * - Maximum insertion
     - 0.000
     - -21.2
     - 0.000
     - -13.5

Every difference between a model and sign-off timing is explained by the three reasons. The uncertainty accounts for 25.0 ps of each setup value and 8.0 ps of each hold value, except at the two reset inputs. Sign-off bounds those by a maximum delay, so their setup values are compared without a share for the uncertainty. The 10 fF output load adds up to 30.8 ps to a clock-to-output value at SS (R17). The derates account for the rest. No arc starts or ends on a memory, so no model figure rests on the memories' typical-only timing, except that their clock pins load the tree. No chip-level run has read these views yet.

Accepting the abstract
----------------------

Before you accept a copy of the abstract, check the following at the chip level:

#. The LEF's outline is 196.344 x 273.240 um, and the four copies abut without overlap in the same orientation.
#. Every signal pin of the LEF is on M4 or M5 at the edge that the pin table gives, and each ``pass_out`` pin of one copy lands on the ``pass_in`` pin of the same bit of the next copy.
#. The chip's M8 and M9 grid connects to the block's VDD and VSS straps on M9 over their whole length, and the bump array or the chip's grid gives each copy at most the share of drop above.
#. Nothing of the chip is routed over the block on M1 to M7, which the LEF obstructs.
#. With the SS and FF timing models, every port meets its budget against the chip's clock tree, and the pass-through and ring paths between copies close with the chip's clock skew (see above). Flat timing with the netlist and SPEF gives the same answer and is the reference.
#. The scan chains of the four copies are joined in the chip's test plan, and ``scan_en`` changes only with the clocks stopped.
#. The memories' own layout and models replace the black boxes of the GDS, and the memory timing, which is typical only here, is confirmed with their real views.

