R16: hand-off view checks on R08
================================

R16 ran the two view checks of ``make handoff`` on the views that ``make handoff`` had written from R08's final database, from commit 51d7303. The views, the database and the constraints that wrote the models were read where R08 left them, through a build folder of links, with ``make -o`` on each view so that none was written again. Each corner ran in a session of its own with one thread, and both took about 3 minutes. The abstract check took 4 s.

Before R16, ``make handoff`` wrote the abstract and the models and stopped only on a missing input. The sign-off command's lef check judges the LEF of cell libraries and does not apply to a block, so the abstract needs a check of the project's own.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View of R08
     - Before R16
     - After
   * - LEF
     - written, not checked
     - read back against the database, passes
   * - Liberty, SS
     - written, not checked
     - 2,376 arc values compared, passes
   * - Liberty, FF
     - written, not checked
     - 2,376 arc values compared, passes
   * - SPEF
     - copied, not checked
     - every driver with a load annotated

Abstract
--------

.. code-block:: text

   abstract: die 196.398 x 273.24 um, 792 block terminals
   abstract: 792 pins, by edge: west 288, east 288, south 78, north 136
   abstract: M3 is open over 0.000 um2, 0.000 um2 of it outside the pins
   PASS abstract: .../rajah_fha.lef has the outline and every pin of .../6_final.odb, and M1 to M7 are closed outside the pins

Every layer from M1 to M9 is closed over the whole outline, pins included. The die is 0.054 um wider than the outline frozen at RTL freeze (see R10), and the abstract has the die's width.

Timing models
-------------

Each model was compared with OpenSTA on R08's hand-off netlist and SPEF, with the SDC that wrote it (the functional constraints without their driving cell). All 2,376 arc values of each model agree with the timing once the clock uncertainty, the derates and the output load are removed. The worst residual is 0.001 ps, at ``ring_in_valid``.

.. code-block:: text

   timing_model: 1045 unannotated drivers have no load
   timing_model: 400 inputs in 9 groups, 0 timed again alone
   timing_model: worst setup difference from sign-off -58.912 ps at record_tready core_clk setup rise
   timing_model: largest derate part of setup 33.912 ps at record_tready core_clk setup rise
   timing_model: largest load part of clock_to_output 30.148 ps at pass_out_data[10] core_clk clock_to_output rise
   timing_model: 0 arcs start or end on a memory and are estimates
   timing_model: the earliest arrival lies up to 51.638 ps before the model's clock-to-output, at ingest_tready fall
   PASS timing_model: 2376 arcs of .../rajah_fha_SS.lib match sign-off timing at slow within 1% once the listed reasons are removed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Arc values compared
     - 2,376
     - 2,376
   * - Worst residual
     - 0.001 ps
     - 0.001 ps
   * - Worst setup, model less sign-off
     - -58.9 ps (``record_tready``)
     - -46.4 ps (``record_tready``)
   * - Worst hold, model less sign-off
     - -38.5 ps (``scan_in[14]``)
     - -28.2 ps (``scan_in[14]``)
   * - Worst clock to output, model less sign-off
     - -65.2 ps (``scan_out[1]``)
     - -37.1 ps (``scan_out[1]``)
   * - Insertion of ``core_clk``, minimum and maximum less sign-off
     - +14.4 ps, -21.4 ps
     - +9.9 ps, -14.2 ps
   * - Largest share of the 10 fF output load
     - 30.1 ps
     - 17.0 ps
   * - Earliest arrival before the model's clock to output
     - 51.6 ps
     - 24.8 ps
   * - Arcs on a memory
     - 0
     - 0

A first version of the comparison timed each input alone, and it had not finished its first pass over the 400 inputs after 15 minutes. The inputs are now timed in groups that share no endpoint, 9 groups for 400 inputs, and an input whose paths reach an endpoint of another input of its group is timed again alone. None was in R16.

The first trial of the output arcs left the 10 fF load of the constraints in place after ``set_load 0``, and every clock-to-output value then missed the model by 22 to 30 ps. The load is now set to 0 before the SPEF is read again.

Bad inputs
----------

Each check was seen to fail on a bad input, through ``make -k`` on a build folder in which one view was replaced by an edited copy.

- A LEF without the M3 obstruction fails the abstract check (``M3 is open over 53663.790 um2 outside the pins``), and ``make`` stops with an error. Run directly on the check, a LEF without the pin ``ingest_tdata[5]``, one with ``pass_in_data[0]`` moved 0.2 um along its edge, and one with ``core_clk`` on M4 fail too.
- An SS model with the rise setup value of ``pass_in_data[100]`` raised by 2% in magnitude (-232.731 to -237.386 ps) and without the hold arc of ``ring_in_valid`` fails the model check, and ``make`` stops with an error:

  .. code-block:: text

     timing_model: ring_in_valid has no hold arc to ring_clk (rise) in the model, and sign-off times one
     timing_model: ring_in_valid has no hold arc to ring_clk (fall) in the model, and sign-off times one
     timing_model: pass_in_data[100] core_clk setup rise: model -237.386 ps, timing without the listed reasons -232.731 ps, -4.655 ps apart (limit 2.327)
     FAIL timing_model: 3 of the model's arcs do not match sign-off timing at slow

- A SPEF without the net of ``pass_out_data[0]``, which drives only that output port, fails the model check (``1 drivers with loads have no parasitics``), and ``make`` stops with an error. Before commit 51d7303 the check counted such a net as loadless.
- A model with a line that the check does not read, and a model cut off in the middle, fail before the design is read.

What failed or was not checked
------------------------------

- R08's GDS fails drc and lvs in R08's whole run, from its finish stage. R09's GDS of the same routes passes both. No view was built from R09's database in R16.
- The hand-off netlist is not compared with the database gate by gate, and the SPEF is not compared with the sign-off command's extraction. R16 shows only that together they reproduce every arc of the models written from the database.
- The scan shift mode has no timing model, and no check covers the shift constraints at the chip level.
- Each model holds only the latest clock-to-output path, so a hold check at the chip level with the FF model is up to 24.8 ps optimistic at an output.
- The abstract check does not hold a pin to the edge that the pin table gives, only to an edge on that edge's layer. The floorplan check holds the database's pins to their sides.
- The port arcs were compared in the functional mode only, as the models are written.
