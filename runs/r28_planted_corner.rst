R28: ``make signoff`` on a finished layout with a planted M4 corner-spacing marker
==================================================================================

R28 is R27's finished layout (a clean build of d92a32f on this machine, `R27 <r27_route_eco.rst>`_) with one M4 corner-spacing marker planted between two routed signal nets, taken through ``make signoff`` of 809ab0c as it stands, with no step by hand after the plant.

Why
---

Clean builds of d92a32f on two other machines failed the sign-off's routing check on one marker that no pending row covers::

   rajah_fha:routing:rules/Corner_Spacing/M4: 1 ... net2610 and u_control/access_address[1] at 52.422 262.788 um

Those builds were not available here, and R27's routes have no such marker. The routed ECO that ``make signoff`` runs for the sign-off's routing markers had been tried only on a different fault (a cell moved one site, giving M1 markers and opens), with its two attempts run by hand. This run puts a marker of the reported kind through the whole make path.

The plant
---------

``tests/route_marker/corner_sites.py`` reads a finished database and lists places where a routed signal net's M4 wire can be lengthened along its track so that its end comes 28 nm along and 24 nm across from the convex corner of another routed signal net's M4 shape on the next track, with nothing else on the wire's track over the lengthened part and 60 nm beyond, and nothing else on either next track beside it. At those distances the two corners are 36.9 nm apart, inside the 40 nm of the technology LEF's M4 ``CORNERSPACING CONVEXCORNER`` rule, while the other shape lies beyond the 24 nm of the end-of-line spacing rule. Sorted by distance from the reported place (``CORNER_NEAR_X=52.422 CORNER_NEAR_Y=262.788``), its first place on R27 is in the same rows of ``u_control``, beside the reported net ``u_control/access_address[1]``::

   u_control/_0083_ 51797 51981 262860 u_control/access_address\[1\] 52009 262812

``tests/route_marker/plant_corner.tcl`` (with ``CORNER_SAVE=1``, on the build folder ``build/rajah_fha`` after R27's finished files were copied aside) added one M4 path to that net's wire and ran the router's checker in a 2 um box around it, then saved ``6_final.odb`` and wrote the DEF, netlist and extraction again (``write_final_views``, as the finish stage does)::

   plant: net u_control/_0083_ M4 at y 262.86 um lengthened from 51.797 to 51.981 um, next to u_control/access_address[1] at 52.009 262.812 um
   plant: the router's checker in the box 49.981 260.86 53.981 264.86 um:
   violation type: Corner Spacing
           srcs: net:u_control/_0083_ net:u_control/access_address\[1\]
           bbox = (51.9810, 262.8240) - (52.0090, 262.8480) on Layer M4

The new DEF holds the one added segment (``NEW M4 ( 51785 262860 ) ( 51969 * )`` of ``u_control/_0083_``) and nothing else changed in the routing. The flow's stamps of every stage up to the finish were unchanged, so ``make`` took the planted database as the finished one and made only the GDS again. The plant script stops on a line of its list that it cannot read (seen on a list line of four fields: ``plant: unread line u_control/_0083_ 51797 51981 262860``).

The make run
------------

``make signoff NUM_CORES=8`` at 08:44, with nothing else running on the machine; its log is the source of the lines below.

1. ``make gds``: the GDS from the planted DEF, 21 s.
2. ``make route-check``: the sign-off's routing check alone, 1,238 s::

      FAIL  routing      5 of 6 items passed, 1238 s
              fail rules/Corner_Spacing/M4: 1 in .../route_check/routing/violations.txt: u_control/_0083_ and u_control/access_address[1] at 51.995 262.836 um

   ``violations.txt``: ``Corner Spacing/M4: u_control/_0083_ and u_control/access_address[1] at 51.995 262.836 um``

3. ``make route-eco`` on that list:

   - Attempt 1 (09:05): the checker's box found the one marker, 2 nets were routed again, and the detailed route stopped with ``[ERROR DRT-1231] Pin u_record_out/symbol_fifo\[698\]$_DFF_P_/SE does not have access point``, the same scan-enable pin as in R27's planted-cell test, far from both nets.
   - Attempt 2 (09:19): ``route eco: pin u_record_out/symbol_fifo\[698\]$_DFF_P_/SE without an access point, net net2090``; 3 nets routed again; the detailed router went from 20 violations to 10 and then 0; ``== 6_route_eco done in 1549 s`` (peak 26.0 GB). Wire 926,010 um and 1,593,587 vias (R27: 926,010 um, 1,593,617 vias). The flow's extraction of the result: setup +1.8 ps at SS and hold +1.5 ps at FF with the stage window counted, as R27.
   - ``make gds`` again, 22 s.

4. ``make bumps``: the four copies' feed points from the mended database.
5. The whole run, ``signoff run signoff/rajah_fha.toml -j 8`` (09:46 to 10:38)::

      PASS  rtl          7 of 7 items passed, 1851 s
      PASS  routing      6 of 6 items passed, 3155 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS rajah_fha: 30 passed; not applicable: frozen, antenna, levels, faults

   Setup +6.4 ps at SS in mode func, hold +4.1 ps at FF, as R27's whole run; routing: 0 of 152,273 signal nets open, 0 rule violations, 0 shorts, 926,010 um, 1,593,587 vias; clock-pin slew 43.6 ps at TT, core_clk port skew 18.9 ps at SS; IR drop at copy 2 1.47% on VDD and 1.32% on VSS. The ``record`` check compared the figures with ``runs/signoff.csv`` (R26's record) and passed; the run was made without ``--record``, so that file is unchanged.

6. IR drop at the other copies, ``--only power,ir -D copy=N``: copy 0 1.45% VDD, 1.35% VSS; copy 1 1.41% VDD, 1.25% VSS; copy 3 1.45% VDD, 1.25% VSS (each ``SIGNOFF PARTIAL ... 2 passed``, about 18 to 21 minutes each).
7. ``make handoff``: views at 11:36 to 11:41; ``PASS abstract`` (outline, every pin, M1 to M7 closed outside the pins), ``PASS timing_model`` at SS and at FF (2,376 arcs each within 1% of sign-off timing once the listed reasons are removed), ``PASS clones`` and ``PASS stage_balance`` reports.
8. ``make own-checks``: ``PASS`` floorplan, cells (139,986 placed, 152,644 routed, SLVT 18.25%), fanout (worst 24, limit 24), clones, stage_balance (spread 80.7 ps within 162.8 ps), clock_tree (worst clock-pin slew 58.3 ps at TT, limit 60), latency (13 and 16 cycles), scan_flush (16 chains, 207 s) and xcheck.

``make`` printed no error line, and the log ends with the own checks' summary at 12:06; the whole ``make signoff`` took 3 hours 22 minutes.

Result
------

``make signoff`` as it stands took a finished layout carrying one M4 corner-spacing marker between two routed signal nets, the kind of the reported marker and beside one of its nets, through the routing check, the routed ECO with its restart after DRT-1231, the GDS, the bump files, the whole run, IR drop at every copy, the hand-off views and the own checks, and every one of them passed. Against R27 the mended layout has 30 fewer vias and the same wire length to the micron, and the same setup and hold slack.

What this run does not show: the reported marker itself on the builds that gave it (not available here), and a routing failure that the sign-off does not list in ``violations.txt`` (opens), which ``make route-check`` still stops on. The DRT-1231 pin is the same in both planted tests on R27 (``u_record_out/symbol_fifo\[698\]$_DFF_P_/SE``, net ``net2090``), so on R27 the first attempt of ``make route-eco`` was spent on that pin in both (14 minutes in this run).

To repeat: copy R27's finished build folder aside, run ``CORNER_NEAR_X=52.422 CORNER_NEAR_Y=262.788 openroad -python -no_init -no_splash -exit tests/route_marker/corner_sites.py build/rajah_fha/6_final.odb 1 > sites.txt``, then ``BUILD_DIR=build/rajah_fha FLOW_DIR=$PWD/flow CORNER_SITES=sites.txt CORNER_SAVE=1 openroad -no_init -no_splash -exit -threads 8 tests/route_marker/plant_corner.tcl`` (205 s), then ``make signoff NUM_CORES=8``.
