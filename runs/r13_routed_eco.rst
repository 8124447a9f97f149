R13: hold and slew mended on the routed database
=================================================

R13 takes R09's routed database (R08's routes and 97 SLVT swaps, flow files of 29bc561) through the new ``5_3_eco`` stage (``flow/eco_route.tcl``) and the finish stage, with 4 threads in a separate worktree. The stages were first run by hand with the commands that make runs, and then by ``make finish`` at ac04405 on R09's databases, which redid only these two stages and gave the same 213 swaps and the same figures. On R08 the whole sign-off run had failed hold at FF by 3.8 ps on 29 endpoints and slew at 89 pins at SS, 31 at TT and 32 at FF.

Why the slew misses stayed
--------------------------

The 89 pins at SS lie on 15 nets. The flow's own extraction of R09 reads the same 421 ps at the worst pin as the sign-off extraction.

Thirty-one of them, and every miss at FF, are loads of one tie-low net, ``_1104_``. Synthesis maps the top module's constants onto a single ``TIELOx1`` (``hilomap -singleton``), which after flattening sits at the north edge, at (41, 270) um, and drives 84 pins spread over 114 um with 51 fF of wire. Its loads are 68 ``AND2x2`` gates in ``u_control/u_counters`` and 16 ``BUFx2`` cells that scan stitching left without a load. The gates clear the increment registers under reset, and their other input is a counter event that is tied low at the top. Because the counters module is kept as a module, synthesis never sees that constant, so the gates stay. A tie cell has no timing arc, so the timer holds the net constant, and ``repair_design`` skips constant drivers, so none of the stages ever buffered the net. No stage runs ``repair_tie_fanout`` either. The global-route estimate of the net is 217 to 299 ps, under the limit, and the extraction reads 320 to 421 ps.

The other 58 pins lie on 14 nets driven by x1 cells (``INVx1``, ``AO32x1``, ``OAI22x1``, ``AND3x1``) over long wires, for example ``u_unpack/_13262_``, with 10 loads and 18.8 fF of wire from an ``INVx1``. On R08's global-routed database, with the global-route estimate, these pins read 242 to 345 ps. The extraction reads most of them slower, by up to 39% (258 ps estimated against 360 ps extracted at ``u_ring_registers/_09286_/A``). The repair on the global routes aims at 288 ps (10% margin), so the nets that it left just under that target end over the limit once extracted. Two of the nets (``net721`` and ``u_ring_registers/_03065_``) were already over 320 ps at the end of the global-route stage, so a change after its ``repair_design`` made them: the setup repair, which removed 9 buffers and resized 92 cells, the hold buffers or the leaf buffer swaps. The nets that were looked at (the tie net and five logic nets) are neither special, dont_touch nor clock nets, and the logic nets are timed. Some of the nets are in the ``ring_clk`` logic (``u_ring_registers``, ``ring_out_data[0]``). That clock has no limit of its own, so the Liberty limit of 320 ps holds there as for ``core_clk``.

Why hold missed
---------------

The flow's extraction of R09 read -6.0 ps at FF on 58 endpoints: 31 SI pins, 25 D pins and 2 write-data pins of an accumulator bank. The largest groups are ``u_control/u_counters/snapshot`` (18) and ``u_record_out/slot_fifo_word`` (16). On the global routes the flow mends only SI pins and memory inputs, with a 10 ps margin on the estimate, and the D paths only in the clock tree stage, before routing. No stage after global routing repairs hold.

A routed ECO first
------------------

The first form of the stage added cells and routed their nets again. Inside an incremental global route it put a ``BUFx2_ASAP7_75t_R`` in front of each of the 250 endpoints under 3 ps of hold slack (294 buffers in two rounds), gave 64 loads of ``_1104_`` their own tie cells and let ``repair_design`` insert 66 buffers and resize 15 cells. It legalized the 439 new and resized cells with every other cell locked, took the wires off the 266 changed nets, and ran ``detailed_route``. The router did not keep the other routes. It read 1,627,731 guides and assigned tracks to every net, then began its first iteration over the whole die:

.. code-block:: text

   [INFO DRT-0184] Done with 778537 vertical wires in 7 frboxes and 552040 horizontal wires in 10 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 605 violations.
       elapsed time = 00:06:18, memory = 29008.05 (MB).

That is a full route, which took 89 minutes and 26.9 GB at 7 threads on R08, so the run was stopped 39 minutes into the detailed route. The stage now changes only threshold flavours, which keep every footprint and pin, so no wire changes and no routing is needed. The buffers and tie cells that need routing are left to the stages before routing (see below). An earlier try of the same form took the wires off 1,865 nets, because it counted every net of a cell with one changed connection, clock and scan enable nets among them. It was stopped before routing.

The ECO stage
-------------

The stage loads the routed database, applies the swaps of ``5_2_eco`` and reads the SPEF that ``5_2_eco`` extracted. Three rounds gave 200 cells the RVT flavour: 172 launching registers (``SDFHx1`` from LVT, about 7 ps more clock-to-output at FF), 24 ``BUFx2`` and 4 other gates. Every endpoint under the margin had a cell on its path with at least 40 ps of setup slack, so none was left. The drivers of 13 of the 14 slow logic nets took the SLVT flavour. The fourteenth driver (``u_control/_1586_``, an ``AND3x1`` to ``ring_out_data[0]``) is SLVT already.

.. code-block:: text

   eco: routed, extracted, fast: setup 207.1 ps, hold -6.0 ps on 58 endpoints
   eco hold: round 1, worst hold slack -6.0 ps, 250 endpoints under 3.0 ps, 193 cells to slow, 0 endpoints without a cell to slow
   eco hold: round 2, worst hold slack 0.2 ps, 15 endpoints under 3.0 ps, 6 cells to slow, 0 endpoints without a cell to slow
   eco hold: round 3, worst hold slack 3.0 ps, 1 endpoints under 3.0 ps, 1 cells to slow, 0 endpoints without a cell to slow
   eco hold: 200 cells slowed, worst hold slack 3.0 ps, worst setup slack 6.5 ps
   eco slew: u_control/u_ring_node.ring_out_data[0]$_SDFF_PP0_/D left, driver u_control/_1586_ is SLVT
   eco slew: 13 drivers sharpened, SLVT share 19.3%

The first run of this stage then printed -483.2 ps of setup at SS and -251.7 ps at FF. The same database read with the same SPEF in a new session gave +6.5 ps and +203.9 ps, so the session had timed the nets of the swapped drivers wrongly after ``replace_cell``. The stage now reads the SPEF again before it counts, and was run once more, with the same swaps.

Results
-------

The flow's figures after the ECO come from the finish stage's extraction, in a session of its own. ``signoff run signoff/rajah_fha.toml --only slack,electrical -j 4`` then ran on R13's final database in this worktree:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1128 s
           fail slew/func/SS: 32 pins over; worst u_control/u_counters/_4922_/B 0.4209 ns (at most 0.32)
           fail slew/func/TT: 31 pins over; worst u_control/u_counters/_4922_/B 0.4328 ns (at most 0.32)
           fail slew/func/FF: 32 pins over; worst u_control/u_counters/_4922_/B 0.45 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1133 s
           fail pending/*: nothing fails under the pending row rajah_fha:slack: remove the row
   figures: period_ns=0.8138 setup_slack_ns=0.006495 hold_slack_ns=0.002088

Every timing item passes, and slack fails only because its row in ``signoff/pending`` still stands. The shift mode gives the same slew counts as the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - R08, sign-off
     - R09, own extraction
     - R13, own extraction
     - R13, sign-off
   * - Setup WNS at SS
     - met
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
   * - Hold WNS at SS
     - met
     - +9.8 ps
     - +16.3 ps
     - +16.3 ps
   * - Hold WNS at TT
     - met
     - not timed
     - not timed
     - +9.0 ps
   * - Hold WNS at FF
     - -3.8 ps, 29 endpoints
     - -6.0 ps, 58 endpoints
     - +3.0 ps
     - +2.1 ps
   * - Pins over 320 ps at SS
     - 89
     - 89
     - 32
     - 32
   * - Pins over 320 ps at TT
     - 31
     - not timed
     - not timed
     - 31
   * - Pins over 320 ps at FF
     - 32
     - 31
     - 31
     - 32
   * - SLVT share
     - 19.3%
     - 19.3%
     - 19.3%
     - not checked

Hold is met at both corners in the flow's extraction, with setup unchanged. The slew misses left are the 31 loads of ``_1104_`` at every corner, up to 421 ps, and ``ring_out_data[0]`` at 320.9 ps at SS, whose driver has no faster flavour of its footprint.

The tie net needs new cells, and a routed change costs a full detailed route here. Its cause lies before routing: no stage runs ``repair_tie_fanout``, which gives each load a tie cell of its own, and ``repair_design`` skips constant nets. Run in placement before ``repair_design`` (``flow/place.tcl``), it would remove the net from the next flow run. The 16 buffers without a load come from scan stitching, which removes a scan-out port's old net and its tie cell but not the buffer that drove the port (``remove_dead_tie`` in ``flow/scan.tcl``). The 68 gates that compute a constant come from synthesis keeping the counters module whole (``flow/synth.tcl``). The logic nets call for a larger slew margin on the global routes, or a ``repair_design`` after the last change there (``flow/global_route.tcl``).

What was not run or checked
---------------------------

- Only the slack and electrical checks of the sign-off ran. DRC, LVS, the GDS and the equivalence and gate-level checks were not run on R13. The swaps keep every footprint and pin, as the 97 SLVT swaps of R09 did, and the finish stage placed its fill again.
- The own extraction times SS and FF only. TT was timed by the sign-off run alone.
- The routed form of the stage never finished a detailed route, so its buffers and tie cells were not measured.
