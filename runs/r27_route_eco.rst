R27: a clean build of d92a32f, and the routed ECO for the sign-off's routing markers
===================================================================================

R27 is a build of d92a32f (the RTL of f20cea2 and the flow of 315ffdb, as R26) from an empty build folder on a new machine of the same kind (15 cores, 47 GB), with 8 threads in every stage (``make gds NUM_CORES=8``).

Why
---

Builds of d92a32f from a clean checkout on two other machines failed ``make signoff`` on one routing marker that no pending row covers::

   rajah_fha:routing:rules/Corner_Spacing/M4: 1 in build/signoff/rajah_fha/routing/violations.txt: net2610 and u_control/access_address[1] at 52.422 262.788 um

Those builds' databases and logs were not available here.

The build
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (figures from ``reports/*.summary.txt`` and the logs)
     - R26 (other machine)
     - R27
     - Stage time R27
   * - Synthesis
     - 325 s
     - 433 s
     - 433 s
   * - Placement: setup WNS / hold WNS
     - -4.1 / -10.0 ps
     - -4.1 / -10.0 ps
     - 583 s
   * - Clock tree: setup / hold
     - -35.4 / +1.9 ps
     - -35.4 / +1.9 ps
     - 1,521 s
   * - Global routes: setup / hold
     - -17.5 / +11.6 ps
     - -16.9 / +11.6 ps
     - 1,755 s
   * - Detailed route: violations after the first iteration, wire, vias
     - 44,077; 925,848 um; 1,591,134
     - 44,188; 926,010 um; 1,593,617
     - 4,021 s (8 iterations to 0, peak 25.8 GB)
   * - Threshold swaps, hold buffers
     - 3, 0
     - 3 (and 12 hold slowings), 0
     - 246 + 301 + 171 s
   * - Finished database: setup / hold (flow's extraction, stage window counted)
     - -0.5 / +1.9 ps
     - +1.8 / +1.5 ps
     - 267 s, GDS 28 s

Placement and the clock tree repeat R26 to the picosecond; from the global routes on the two machines differ. So a clean build is not the same layout on every machine of this kind, and a router marker that one build leaves need not appear in another. In R27 a net of the same name, ``net2610``, is a net driven by two BUFx24 wire buffers with loads on the ring node's ``access_address`` and ``access_data`` registers, the ``staging_selector`` registers and others near (52, 263) um; R27's routing there has no marker.

The router's checker over the whole block
-----------------------------------------

The first design of the fix ran the router's own checker (``drt::check_drc``) over the whole finished block in the finish stage and routed the nets of its markers again. On R27's detailed routes that pass took 355 s at 4 threads (27.7 GB) and gave 648 markers (261 ``Lef58EolKeepOut`` on M3, 92 on M2, 72 ``Metal Spacing`` on M3 and others), every one within 0.05 um of a line x or y = (k + 0.5) x 3.99 um. A second pass with the box moved by 1.995 um gave the same 648; boxes of 20 x 20 um and 60 x 60 um gave those inside them again; and boxes of 4 um around each marker, which on the platform's ``gcd`` (routed for one detailed-route iteration) had told its 9 router markers from 2 such line markers, gave 644 of the 648 again on R27. So the bare checker cannot tell these markers from a real one here, while the sign-off's routing check counts none of them on R27 (below). That design was dropped before it was committed.

The routed ECO
--------------

``make signoff`` now runs the sign-off's routing check alone on the finished layout first (``make route-check``, into ``build/signoff/route_check``). Where it lists violations, ``make route-eco`` runs ``flow/route_eco.tcl`` on ``6_final.odb``: for each line of the list (``RULE/LAYER: NAME and NAME at X Y um``) it runs the router's checker in a box 2 um around the place, takes the signal nets of the markers there and the nets that the line names, destroys their wires, keeps their guides, and runs the detailed router, which routes them beside the untouched nets. It stops if a place gives no signal net or if the router ends with a violation, and otherwise saves ``6_final.odb`` and writes the DEF, netlist and extraction again (``flow/final_views.tcl``, shared with the finish stage); ``make gds`` and ``make bumps`` then follow. A detailed route on the routed block can stop with DRT-1231 at a pin the ECO did not touch; ``make route-eco`` then adds that pin's net and starts again, for up to four attempts.

Test on a planted marker
~~~~~~~~~~~~~~~~~~~~~~~~

R27 gave the reporting builds' marker no second life, so a fault was planted in a scratch copy of R27's finished database: the filler right of ``u_datapath/u_reference.u_correlator/_6198_`` (OA21x2, at 89.748, 120.150 um) was removed and the cell moved one site (0.054 um) to the right, so that its pins leave their wires. The sign-off's routing check on it, through a scratch configuration equal to ``signoff/rajah_fha.toml`` but for ``odb``, ``signoff run build/scratch/plant.toml --only routing -j 8 --out build/signoff/route_plant``::

   FAIL  routing      4 of 7 items passed, 1688 s
           fail opens: 2 of 152273 signal nets open: u_datapath/u_reference.u_correlator/_0193_ (...), u_datapath/u_reference.u_correlator/_3264_ (...)
           fail rules/Metal_Spacing/M1: 2 in .../routing/violations.txt: inst:u_datapath/u_reference.u_correlator/_6198_ and u_datapath/u_reference.u_correlator/term_im[16] at 90.081 120.209 um, ...
           fail rules/Min_Area/M1: 2 in .../routing/violations.txt: u_datapath/u_reference.u_correlator/_0193_ at 89.775 120.339 um, u_datapath/u_reference.u_correlator/_3264_ at 89.883 120.267 um

The list's reader stops on a line that it cannot read (``route eco: unread line in ...``, seen on a file of one such line).

The stage ran twice on the planted copy, with 8 threads, beside the whole run below (so its times are long):

- With a hand-written list of the moved cell's place, it found 4 markers of the router's checker there (two ``Metal Spacing`` on M1 against ``term_im[16]``, two ``Min Area`` on M1), took 3 nets, and its detailed route stopped after 21 minutes with ``[ERROR DRT-1231] Pin u_record_out/symbol_fifo\[698\]$_DFF_P_/SE does not have access point``, a scan-enable pin far from the change.
- With the sign-off's ``violations.txt`` above and that pin (``ROUTE_ECO_PINS``, as the second attempt of ``make route-eco`` gives it), it took 4 nets (the 3 and the pin's net ``net2090``); the detailed router went from 14 violations to 10 and then 0 in three iterations (19 min 39 s of routing, 39 min 16 s in all, peak 26.8 GB), leaving 926,009 um of wire and 1,593,593 vias, and the flow's extraction of the result gives the same +1.8 ps setup at SS and +1.5 ps hold at FF as before the plant.

The make loop itself (``make route-eco`` with its attempts) was not run; its DRT-1231 line reader was run by hand on the first attempt's log and gave the pin above.

The sign-off's routing check on the ECO's result (``signoff run build/scratch/plant_eco.toml --only routing -j 8 --out build/signoff/route_plant_eco``)::

   PASS  routing      6 of 6 items passed, 1006 s
   SIGNOFF PARTIAL plant_eco (not signed off): 1 passed; not run: ...

So the stage mends a rule marker and the opens of the same nets that the sign-off's routing check lists. The moved cell stays moved and its filler removed, so only the routing check was run on that copy.

Sign-off of R27
---------------

``signoff run signoff/rajah_fha.toml -j 8 --record --out build/signoff/whole27`` on R27's finished database (06:18 to 07:32, 4,424 s; the routed ECO of the planted copy ran beside it until 07:05, at up to 26.8 GB, with 2 GB of memory left at its peak)::

   SIGNOFF PASS rajah_fha: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +6.4 ps at SS in mode func (R26: +7.6 ps), hold +4.1 ps at FF (R26: +4.9 ps), clock-pin slew 43.6 ps, port skew 18.9 ps, routing 6 of 6 items (926,011 um, 1,593,617 vias) in 4,424 s, drc 3 of 3, lvs 7 of 7, rtl 7 of 7 (2,549 s), equiv 6 of 6, gatesim 22 of 22, mutants 2 of 2 items, power 96.04 mW, IR drop at copy 2 1.47%, 152,644 placed cells. The run wrote ``runs/signoff.csv``; that file was set back to R26's record, which the README's figures follow. IR drop at copies 0, 1 and 3, the own checks and the hand-off views were not run on R27. The finished database that this run read was written by the finish stage of a64ff6a (``write_final_views``), whose DEF has the same content stamp as the one the GDS was made from by the earlier finish stage.

So on this machine a clean build of d92a32f passes the routing check that failed on the two reporting machines, and the routed ECO was not needed.
