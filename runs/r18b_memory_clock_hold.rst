R18a and R18b: memory clocks and hold buffers at the bank pins
================================================================

R18a and R18b take R18's placement (``3_place.odb`` of the flow at 4ce45d8, from an empty build folder) through the clock tree and the global routes, each with 4 threads in a worktree of its own. R18a adds only the earlier memory clock. R18b is the flow of f9d7e49, which also moves the memory-input hold buffers onto the short paths. Neither was routed in detail. R18b's detailed routing was started and ended with the machine, so no routed figure exists.

The logs of both runs were on a build folder that did not survive the machine, so this record gives the figures as they were read off the logs during the runs, without excerpts. R19 runs the same flow from an empty build folder and its record carries the tool's lines.

Cause
-----

R18 missed setup on its global routes by -67.4 ps at the write data of accumulator bank 0. The path from ``error_high_d12`` passes the saturation logic and then a stock hold buffer from the tree stage (``hold6316``) and an endpoint buffer from the global-route stage, both at the bank pin. The pin needs them because the bank's inputs need 50 ps of hold at every corner, and the low data bits arrive from a short path. The long saturation path and the short path meet only at the pin, so every buffer placed there delays both.

Two things add up at that pin. The memories were clocked by a buffer beside their nearest register leaf, so their clock arrived as late as the registers' (409.9 ps at SS), and the hold window that the short paths have to fill was as wide as the whole bank hold time. The hold repair then placed the buffers at the endpoint, the one pin that the long path shares.

Fix
---

The tree stage now connects each memory's clock buffer one tree level above its leaf (``macro_clock_lead_levels``), so the memory clock arrives earlier and part of the bank's hold time is met by the clock. The endpoint hold step (``repair_endpoint_hold``) lists the pins of each failing memory input's short path, endpoint first, and puts the buffer at the pin with the most setup slack that still leaves the guard and the buffer's cost (30 ps and 40 ps), which is usually the gate input of the low bit. It runs for the memory inputs in the tree stage ahead of the stock hold repair, and on the global routes as before.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - From R18's placement
     - R18
     - R18a
     - R18b
   * - Flow
     - 4ce45d8
     - memory clock one level up
     - f9d7e49
   * - Memory clock arrival, slow
     - 409.9 ps
     - 391.6 ps
     - 391.6 ps
   * - Tree stage: hold buffers at memory inputs (own step), stock hold buffers
     - 171 (stock), 4,217
     - 119 (stock), 3,207
     - 265, 3,071
   * - Tree stage setup WNS
     - 
     - +0.4 ps
     - 
   * - Global routes: setup WNS, TNS
     - -67.4 ps, -0.368 ns
     - -29.5 ps, -0.041 ns
     - -4.7 ps, -0.015 ns
   * - Global routes: hold WNS
     - +6.8 ps
     - -1.5 ps
     - -1.3 ps
   * - Global routes: endpoint hold buffers
     - 639
     - 
     - 633
   * - Worst leaf sink slew, slow
     - 
     - 
     - 69.7 ps

Empty cells were not read off the logs. Of R18b's 265 memory-input buffers in the tree stage, 196 were placed ahead of the endpoint, and of the 633 on the global routes 26. The earlier clock alone took 38 ps of the miss and 52 buffers at memory pins away. Moving the buffers off the pin took most of the rest.

Not run
-------

Detailed routing, extraction and sign-off were not run on R18a or R18b. The hold misses of -1.5 and -1.3 ps on the global routes are left to the routed-database hold step and the ECO stage, which did not run.
