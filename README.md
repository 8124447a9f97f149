# Rajah-FHA

Rajah-FHA is the fronthaul IQ analyzer block of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of a 273-PRB carrier, decompresses their samples (block floating point, modulation compression or plain 16-bit), correlates the reference symbols into per-PRB equalizer coefficients, and measures the error and received power of every data resource element. The sums for each PRB over a slot leave as slot records, and each symbol's arrival counts and timing-slope and phase-drift sums leave as symbol records. It is one flat ASAP7 block, `rajah_fha`, at 1228.8 MHz with six SRAM macros, placed four times on the chip.

<img src="runs/r08_routed.png" width="240" alt="Routed Rajah-FHA, run R08">

**Status: not signed off.** The RTL, the model and the bench are complete and pass. The flow runs from RTL to a routed GDS without router violations, and the whole sign-off run on that layout (R08) reported misses in hold, slew, DRC and LVS. The DRC and LVS misses come from the finish stage, whose fix passes both on the same routes (R09). When this was written the R08 run had not yet reported its routing, clocks, macros, constraint-audit, levels, goals and faults checks or its record; on R06 all of them passed or did not apply, except clocks. Every check that misses stands in `signoff/pending` with its figure.

## Targets and results

The layout figures come from run R08, built by the flow files of commit ab97985 from the RTL of 1d04107, and from `signoff run` whole on it (started at commit 14f275b, with `--record`). R09 is R08's routed database finished again by the corrected finish stage of 29bc561, on which only the DRC and LVS checks ran. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all runs | pass | 15 of 15 items, 11 runs; also at LANES 4 (`make bench-lanes4`) | R08 whole run | met |
| Sustained lane rate | at most 4.0 cycles a PRB | 4.00 | bench run `workload` | met |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.9% of branches (the same RTL in a `--only` run) | R08 whole run | met |
| Mutants | the locked bars | 27 of 30 killed (90%), 18 of 20 in control (90%); 5 survivors, argued in [doc/verification.rst](doc/verification.rst) | R08 whole run | met, survivors listed |
| Gate-level bench on the layout's netlist | pass | 22 of 22 items | R08 whole run | met |
| Equivalence, RTL against the final netlist, crossings, structure | pass | pass (rtl 7 of 7 items) | R08 whole run | met |
| Placed cells | about 52,000 | 150,494 at placement (2.89 times), 176,144 after the clock tree, hold repair and routing (3.39 times) | R08, `scripts/check_cells.tcl` | open |
| Utilization (cells over core less memories) | 52% | 51.99% | R08 floorplan | met |
| Core and die | from 52% | core 192.024 x 268.920 um (51,639 um2), die 196.344 x 273.240 um (53,649 um2), aspect 1.400 | R08 | met |
| SLVT share | at most 28% | 19.3% after the ECO swaps | R08, `scripts/check_floorplan.tcl` | met |
| Setup at SS, placed, func | WNS at least -41 ps | -7.4 ps, TNS -0.01 ns | R08 | met |
| Setup after routing | met | met at every corner in both modes; +6.5 ps at SS in the flow's own extraction after 97 SLVT swaps | R08 whole run | met |
| Hold | met | -3.8 ps at FF in both modes on 29 endpoints (TNS -0.06 ns), counter snapshot paths; SS and TT met | R08 whole run | open |
| Slew, capacitance, fanout | within the limits | capacitance and fanout pass; slew over 320 ps on 89 pins at SS (worst 421 ps, a counter snapshot net) | R08 whole run | open |
| Clock tree | port skew and clock-pin slew within the limits | own check: core_clk skew 116.6 ps at SS, port registers within 22.9 ps of the mean; ring_clk port register +42.1 ps; clock-pin slew up to 68.2 ps at TT (limit 60 ps) | R08 whole run, `scripts/check_clock_tree.tcl` | open |
| Latency d0 to accumulator write | fixed, at most 16 | 16 | R08, `scripts/check_latency.tcl` | met |
| Stage balance (slow corner) | spread at most 162.8 ps | 413.7 ps on the routed database (longest 772.6 ps, shortest 358.9 ps) | R08, `scripts/check_stage_balance.tcl` | open |
| Datapath register fan-out | at most 24 loads | 15 at the flop's own net; 770 flops above 24 counted through buffers | R08, `scripts/check_fanout.tcl`, `scripts/check_clones.tcl` | open |
| Scan | 16 chains, one domain each, within 10% | 15 core chains of 1,749 to 1,750 flops, ring chain 994; the shift flush passes on every chain of the routed netlist | R08, `scripts/scan_flush.sh` | open (ring chain) |
| Routing | no violation | router: 0 violations (1,105,338 um, 1,874,856 vias); the sign-off routing check had not reported on R08 when this was written, and passed on R06 | R08, R06 | met by the router |
| DRC, LVS | pass | R08: DRC fails, 35,255 V1 enclosures and 4,009 corner spacings on M2 and M3, from a DEF written after an extraction; R09: DRC passes (3 of 3 items, 112 of 560 windows) and LVS passes (7 of 7 items) | R08 whole run, R09 `--only drc,lvs` | open |
| IR drop | 2% per rail at the worst copy | passes at every copy: worst 1.49% on VDD and 1.36% on VSS (copy 0: 1.46% and 1.36%, copy 1: 1.42% and 1.27%, copy 2: 1.49% and 1.33%, copy 3: 1.45% and 1.26%). R06 had 3.16% on VSS at copy 2 before the grid change | R08, each copy's bump offset | met |
| Whole sign-off | SIGNOFF PASS | not signed off: slack (hold), electrical (slew), drc and lvs fail on R08, each in `signoff/pending` | R08 whole run | open |

## What is open

- **DRC and LVS of R08** fail on its GDS, which was streamed from a DEF written after an extraction in the same session. The extractor reorders the routed wires, and the DEF then broke the V1 enclosure by M2 at 35,255 vias and the M2 and M3 corner spacing at 4,009 places, and lost 22 wires. The finish stage of 29bc561 finds the SLVT swaps in a session of its own and writes the routed database as loaded. R09 is R08's routed database finished that way: it passes DRC and LVS in `signoff run --only drc,lvs`, but the whole run has not been repeated on it.
- **Hold** misses by 3.8 ps at FF on 29 endpoints, counter snapshot paths that only the stages up to global routing repair. The flow's own extraction read -6.0 ps on the same paths.
- **Slew**: 89 pins over 320 ps at SS, most of them on counter snapshot nets, after repair_design ran at the clock tree and on the global routes.
- **Clock tree**: the own check finds clock-pin slew up to 68.2 ps at TT against 60 ps, and the ring_clk registers behind the commit crossing's gate 42.1 ps from the ring mean against its own 30 ps. core_clk port registers are within 22.9 ps.
- **Size**: 176,144 cells after routing, 3.39 times the planned 52,000. The hold repair alone adds about 22,000 buffers (17,981 at the scan inputs).
- **Stage balance**: 413.7 ps of spread on the routed database against 162.8 ps.
- **Fan-out**: 770 datapath flops drive more than 24 loads counted through buffers; the flow makes no register clones.
- **Floorplan check on the routed database**: the pass-through trace gives up after three buffers and finds none of the first-stage registers, which have four or five in front of them after hold repair. It passes on the placed database.
- **Mutants**: five survive. Two are equivalent at the ports, two need more than a million cycles of tracker restarts, and one moves only timing that the specification leaves free; [doc/verification.rst](doc/verification.rst) gives each argument.
- **Kit notes**: the kit's fast-corner SIMPLE RVT library file is a link to a newer release whose XOR, XNOR and half-adder arcs differ in structure from the slow corner's (`STA-1111`), so those cells' fast-corner timing rests on the newer tables. The memories have typical-only timing views, so paths through them are estimates.
- The ring_clk scan chain is shorter than the core_clk chains, because chains keep to one domain.

The outline that 52% utilization gives with the final RTL is a core of 192.024 x 268.920 um (51,639 um2) in a die of 196.344 x 273.240 um (53,649 um2), aspect 1.400.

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
| `make handoff` | Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | The flow to GDS, then `signoff run` whole (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), IR drop at the other three copies, the hand-off views and the own checks |
| `signoff run signoff/rajah_fha.toml -D copy=N` | Sign-off with the IR drop fed at copy N's bump offset (0 to 3, default 2) |

Keep `build/` as a link to a folder under `/var/cache`; nothing under it is committed. Run the flow from a checkout whose RTL nobody edits meanwhile, because every stage follows the content of its inputs.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, packets, arithmetic, records, control ring, registers, resets
- [doc/plan.rst](doc/plan.rst) and [doc/units.rst](doc/units.rst): the design plan and the unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): model, cases and vector format
- [doc/integration.rst](doc/integration.rst): placement, abutment, ring chaining, port timing and the bump array for chip integration
