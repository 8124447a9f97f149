# Rajah-FHA

Rajah-FHA is the fronthaul IQ analyzer block of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of a 273-PRB carrier, decompresses their samples (block floating point, modulation compression or plain 16-bit), correlates the reference symbols into per-PRB equalizer coefficients, and measures the error and received power of every data resource element. The sums for each PRB over a slot leave as slot records, and each symbol's arrival counts and timing-slope and phase-drift sums leave as symbol records. It is one flat ASAP7 block, `rajah_fha`, at 1228.8 MHz with six SRAM macros, placed four times on the chip.

<img src="runs/r06_routed.png" width="240" alt="Routed Rajah-FHA, run R06">

**Status: not signed off.** The RTL, the model and the bench are complete and pass, and placement meets its timing target. The flow runs from RTL to a routed GDS without router violations (R06). Every check that misses stands in `signoff/pending` with its figure.

## Targets and results

The layout figures come from run R06, built by the flow of commit 40a9a07 from the RTL of 1537cdf. The function figures come from `signoff run --only lock,design,bench,coverage,mutants,size` on 40a9a07 and, for the newer RTL, on 80370be. Commit 80370be changed the issue unit and the scoreboard after R06 was built, so its RTL has not yet been through the flow. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all runs | pass | 15 of 15 items, 11 runs; also at LANES 4 (`make bench-lanes4`) | `signoff --only bench` (40a9a07, 80370be) | met |
| Sustained lane rate | at most 4.0 cycles a PRB | 4.00 | bench run `workload` | met |
| Coverage | 90% of lines and branches | 98.8% lines, 97.9% branches | `signoff --only coverage` (40a9a07, 80370be) | met |
| Mutants | the locked bars | 90% of all, 90% in control; 5 survivors, each explained below | `signoff --only mutants` (40a9a07, 80370be) | met, survivors open |
| Gate-level bench on the layout's netlist | pass | 22 of 22 items | `signoff --only gatesim` on R06's routed netlist before fill | met |
| Equivalence, crossings, structure | pass | pass | R06 | met |
| Placed cells | about 52,000 | 150,546 at placement (2.90 times), 168,588 after the clock tree and repair | R06, `scripts/check_cells.tcl` | open |
| Utilization (cells over core less memories) | 52% | 51.99% | R06 floorplan | met |
| Core and die | from 52% | core 192.024 x 268.920 um (51,639 um2), die 196.344 x 273.240 um (53,649 um2), aspect 1.400 | R06 | met |
| SLVT share | at most 28% | 19.9% | R06 | met |
| Setup at SS, placed, func | WNS at least -41 ps | -17.2 ps, TNS -0.10 ns (R04: -4.1 ps) | R06, R04 | met |
| Setup at SS after routing | met | -152.6 ps at SS in func (178 endpoints, TNS -7.64 ns), in the accumulator skid buffer; shift +38.0 ps | R06, `signoff run` whole | open |
| Hold | met | -66.6 ps at SS, -57.7 ps at FF, -60.8 ps at TT, in both modes, on scan paths between gated clock branches | R06, `signoff run` whole | open |
| Clock tree | port registers within 30 ps of the mean, pin slew at most 60 ps | core_clk skew 112.5 ps, port registers up to 50.3 ps from the mean; ring_clk within 14.3 ps; pin slew up to 108.7 ps | R06, `scripts/check_clock_tree.tcl` | open |
| Latency d0 to accumulator write | fixed, at most 16 | 16 | `scripts/check_latency.tcl` | met |
| Stage balance (slow corner) | spread at most 162.8 ps | 399.8 ps on the placed database | R06, `scripts/check_stage_balance.tcl` | open |
| Datapath register fan-out | at most 24 loads | 11 at the flop's own net; 770 flops above 24 counted through buffers | R06, `scripts/check_fanout.tcl`, `scripts/check_clones.tcl` | open |
| Scan | 16 chains, one domain each, within 10% | 15 core chains of 1,746 to 1,747 flops, ring chain 994; the shift flush passes on every chain of the routed netlist | R06, `scripts/check_floorplan.tcl`, `scripts/scan_flush.sh` | open (ring chain) |
| Routing | no violation | router: 0 violations after 7 passes (1,116,201 um, 1,837,517 vias); DRC passes on 112 of 560 windows; LVS passes; sign-off routing check not reported within the session | R06 | met except the routing check, not yet read |
| IR drop | 2% per rail at the worst copy | not reported within the session (copy 2 started in the whole run; copies 0, 1, 3 not run) |  | open |
| DRC, LVS, power, whole sign-off | pass | DRC, LVS, power, placement, grid, macros, antenna, corners, parasitics, gate-level bench, equivalence, crossings, structure pass; slack and electrical fail; rtl fails on the skid buffer; routing, IR, clocks, the constraint audits and the record were still running when the session ended (the early run's sdc, constrained and exceptions pass on the placed database) | | open |

## What is open

- **Setup after routing** misses by 152.6 ps at SS (R06). The worst paths run from the accumulator's skid count through its pop and slot decode to the selects of 260 skid flops, over a `BUFx2` on 34 fF and a `NAND2x2` on 26 fF that alone takes 313 ps. The same registers fail the sign-off command's register comparison of the netlist with the RTL (130 next states differ), so the skid buffer's RTL and its synthesis come first in the next round. Placement met its target (-17.2 ps in R06, -4.1 ps in R04); the routes and the clock tree took the rest.
- **Hold** misses by 57.7 to 66.6 ps at every corner in both modes, on scan paths between clock-gated branches. The tree builder balances the gated branches only coarsely (core_clk skew 112.5 ps), and hold repair at the clock tree stops with `RSZ-0064` after 14,378 buffers. The same skew puts core_clk port registers up to 50.3 ps from the mean (limit 30 ps), and clock-pin slew reaches 108.7 ps (limit 60 ps).
- **Electrical**: 256 pins over the 320 ps slew limit at SS (worst 599 ps in the counters' snapshot logic) and 5 outputs over their capacitance limit in the accumulator.
- **Size**: 168,588 cells after routing, about three times the planned 52,000. Flops and their output inverters make up most of it (R01). The core is sized from the measured area at 52%.
- **Stage balance**: 399.8 ps of spread on R06's placement against 162.8 ps. On the routed database the check stops, because 1,192 drivers have no parasitics in the project's own SPEF.
- **Fan-out**: 770 datapath flops drive more than 24 loads counted through buffers; the flow makes no register clones yet.
- **Not finished in this session**: the whole sign-off run on R06 had not reported routing, IR drop, clocks, sdc, constrained, exceptions and the record when the session ended. IR drop at copies 0, 1 and 3 was not run.
- **RTL after the layout**: commit 80370be registers the issue unit's hold query and recounts the arrival check's occupancy. Its function checks pass, and on global placement with repair_design its worst slack is -132.8 ps against -508.6 ps before, but it has not been through the flow. Its area differs from R06's netlist by under 0.1%, so the outline below stands.
- **Mutants**: five survive, none with a better test yet. Two (the ring register read of a counter's high half and the counters' snapshot bit 15) need 32,768 to 65,536 tracker restarts, beyond the bench's 40 s. Two (the symbol FIFO pop in the record output, the pattern load in the commit crossing) give identical port traces on every run, and the reasoning that they are equivalent is in the closing notes. One (the decompressor's `rest < 6`) only delays the next PRB by a cycle, which the specification does not time.
- **Kit notes**: the kit's fast-corner SIMPLE RVT library file is a link to a newer release whose XOR, XNOR and half-adder arcs differ in structure from the slow corner's (`STA-1111`), so those cells' fast-corner timing rests on the newer tables.
- The ring_clk scan chain is shorter than the core_clk chains, because chains keep to one domain.

The outline that 52% utilization gives with the current RTL is a core of 192.024 x 268.920 um (51,639 um2) in a die of 196.344 x 273.240 um (53,649 um2), aspect 1.400.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and jq, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage, mutants), the model's unit tests, the four-state reset simulation (`scripts/xcheck.sh`), and the flow through global placement with the floorplan check and `signoff run --early`.

| Command | What it does |
|---|---|
| `make ci` | The checks above |
| `make bench`, `make bench-lanes4` | All bench runs in Verilator at LANES 3, and at LANES 4 from a copy of the top |
| `make unit` | Unit benches at both lane settings |
| `make xcheck` | Four-state Icarus simulation: no control output unknown after reset |
| `make model-test` | Unit tests of the reference model |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `finish`, `gds` | Flow stages; each is redone when the content of its inputs changes |
| `make check-floorplan`, `make picture` | Floorplan and scan target check, layout picture |
| `make bumps` | Bump-pad feed points of the four copies from the final grid |
| `make own-checks` | The project's own checks on the final database |
| `make signoff` | The flow to GDS, then `signoff run` whole and the own checks |
| `signoff run signoff/rajah_fha.toml -D copy=N` | Sign-off with the IR drop fed at copy N's bump offset (0 to 3, default 2) |

Keep `build/` as a link to a folder under `/var/cache`; nothing under it is committed. Run the flow from a checkout whose RTL nobody edits meanwhile, because every stage follows the content of its inputs.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, packets, arithmetic, records, control ring, registers, resets
- [doc/plan.rst](doc/plan.rst) and [doc/units.rst](doc/units.rst): the design plan and the unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): model, cases and vector format
- [doc/integration.rst](doc/integration.rst): placement, abutment, ring chaining, port timing and the bump array for chip integration
