# Rajah-FHA

Rajah-FHA is the fronthaul IQ analyzer block of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of a 273-PRB carrier, decompresses their samples (block floating point, modulation compression or plain 16-bit), correlates the reference symbols into per-PRB equalizer coefficients, and measures the error and received power of every data resource element. The sums for each PRB over a slot leave as slot records, and each symbol's arrival counts and timing-slope and phase-drift sums leave as symbol records. It is one flat ASAP7 block, `rajah_fha`, at 1228.8 MHz with six SRAM macros, placed four times on the chip.

<img src="runs/r26_final.png" width="240" alt="Final layout of Rajah-FHA, run R26">

**Status: the layout of run R26 is signed off. `make signoff` mends a routing marker of the kind that clean builds of d92a32f on two other machines reported (run R28, a planted M4 corner-spacing marker, ended in SIGNOFF PASS with every own check passing), but the reported marker itself was not reproduced here, so a passing `make signoff` from a clean checkout on those machines is not yet shown.** A layout is signed off when one whole sign-off run gives SIGNOFF PASS and every own check of the specification's targets passes (`make own-checks`). R26 is the RTL of f20cea2 with the flow of 315ffdb, built from an empty build folder: its whole run `signoff run signoff/rajah_fha.toml -j 8 --record --out build/signoff/whole26` gave `SIGNOFF PASS rajah_fha: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and `make own-checks` on its final database passes every check, the stage balance at 78.3 ps against 162.8 ps among them. The flow's layouts differ between machines of the same kind from the global routes on, so a clean build is not one fixed layout, and `make signoff` runs the sign-off's routing check alone first and, where it lists violations, the routed ECO stage `flow/route_eco.tcl` ([doc/plan.rst](doc/plan.rst), Routing markers; runs [R27](runs/r27_route_eco.rst) and [R28](runs/r28_planted_corner.rst)). Release 1.0 (R17) stays the last release, and it is not signed off: the sign-off command passed it, but three own checks fail on it (see below). No release has been made from R26, R27 or R28. The RTL, the model and the bench are complete and pass at both lane settings.

## Targets and results

The figures come from run R26: the RTL of f20cea2 and the flow of 315ffdb from an empty build folder, with 8 threads in every stage (`make gds NUM_CORES=8`), and from its whole sign-off run above, which wrote `runs/signoff.csv`. IR drop at copies 0, 1 and 3 ran as `--only power,ir -D copy=N` once the RTL comparison of the whole run had ended, and the own checks as `make own-checks NUM_CORES=2` on R26's final database and extraction, beside the whole run. The flow's stages to the finished database are still those of 315ffdb: a64ff6a (the routed ECO) changes only how the finish stage writes its views (R27's DEF was the same by its content stamp) and adds the routing check and the ECO to `make signoff`. Runs are recorded in [runs/](runs/index.rst), R26 in [runs/r26_flow_time.rst](runs/r26_flow_time.rst), and the layout of release 1.0 in [runs/r17_whole_flow.rst](runs/r17_whole_flow.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all runs | pass | 15 of 15 items; also 11 of 11 at LANES 4 (`make bench-lanes4` on 5d954cb) | R26 whole run | met |
| Sustained lane rate | at most 4.0 cycles a PRB | 4.00 | bench run `workload` | met |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.0% of branches | R26 whole run | met |
| Mutants | the locked bars | 93.3% caught (28 of 30), control 95% (19 of 20); the 3 survivors of R21, argued in [doc/verification.rst](doc/verification.rst) | R26 whole run | met, survivors listed |
| Gate-level bench on the synthesized and final netlists | pass | 22 of 22 items | R26 whole run | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 6 of 6, crossings 8 of 8 | R26 whole run | met |
| RTL comparison of the final netlist | pass | 7 of 7 items (43 of 88,324 compare points rest on 64 random runs of 20,000 cycles, compared with scan_en = 0) | R26 whole run | met |
| Fixed latency, decompressor output register to accumulator write | fixed, at most 16 cycles | 13 after a PRB's last beat, 16 after its first at 3 lanes (15 at 4 lanes), through holds and sweeps | `scripts/check_latency.tcl` on R26's netlist; bench at LANES 3 and 4 on 5d954cb | met |
| Placed cells | about 52,000 (plan corrected to 150,500 from R08) | 139,986 placed (0.93 of the plan), of which 137,482 from synthesis; 152,668 routed, of which 7,311 hold and 2,154 repair buffers | R26, `scripts/check_cells.tcl` | met against the plan |
| Utilization (cells over core less memories) | 52% at RTL freeze | 55.70% routed before fill | R26, `scripts/check_floorplan.tcl` | met |
| Core and die | outline of the freeze, die at most 53,650 um2 | core 51,639 um2, die 196.344 x 273.240 um (53,649 um2) | R26 whole run (goals) | met |
| SLVT share | at most 28% | 18.24% | R26, `scripts/check_cells.tcl` | met |
| Setup | met at every corner in both modes | +7.6 ps at SS in mode func (`current_data[15]` of the parser to the beat FIFO's read-gate enable) | R26 whole run | met |
| Hold | met at every corner in both modes | +4.9 ps at FF in both modes (`pass_in_data[155]` to the pass-through's `stage1_data[155]`) | R26 whole run | met |
| Slew, capacitance, fanout | within the limits | 13 of 13 items | R26 whole run | met |
| Clock tree, sign-off | register clock-pin slew and port skew | clock-pin slew 42.3 ps at TT (limit 60), core_clk port skew 18.6 ps at SS (limit 40.7) | R26 whole run | met |
| Clock tree, own check | also the clock pins of clock gates, port registers within 30 ps of the mean | every port register within its limit at every corner (core_clk port skew 36.4 ps at SS), worst clock-pin slew 54.6 ps at TT | R26, `scripts/check_clock_tree.tcl` | met |
| Stage balance (slow corner) | spread at most 162.8 ps | 78.3 ps on the routed database (longest d9, 656.9 ps; shortest d8, 578.7 ps) | R26, `scripts/check_stage_balance.tcl` | met |
| Datapath register fan-out | at most 24 loads | worst 24 counted through buffers and inverters, no flop above | R26, `scripts/check_fanout.tcl` | met |
| Scan | 16 chains, one domain each, longest within 5% of an even split | chains of 994 to 1,848 flops (28,701 scan flops); shift and pass-through traced on the final netlist | R26, `scripts/check_floorplan.tcl` and `scripts/scan_flush.sh` | met |
| Routing | no violation | 0 opens, shorts or rule violations; 925,849 um, 1,591,134 vias | R26 whole run | met |
| DRC, LVS | pass | drc 3 of 3, lvs 7 of 7 | R26 whole run | met |
| IR drop | 2% per rail at the worst copy | worst 1.47% on VDD and 1.35% on VSS (copy 0: 1.45% and 1.35%, copy 1: 1.41% and 1.25%, copy 2: 1.47% and 1.32%, copy 3: 1.45% and 1.25%) | R26: copy 2 in the whole run, the others by `--only power,ir -D copy=N` | met |
| Power | recorded | 96.0 mW at TT on the saturated workload | R26 whole run | recorded |
| Whole sign-off | SIGNOFF PASS | `SIGNOFF PASS rajah_fha: 29 passed; not applicable: frozen, antenna, levels, faults, record` | R26 whole run | met |

## What is open

- **Routing marker of other machines' builds**: clean builds of d92a32f on two other machines failed `rajah_fha:routing` with `rules/Corner_Spacing/M4: 1 ... net2610 and u_control/access_address[1] at 52.422 262.788 um`, which the detailed router's own count had not given. Those builds were not available here and this machine's clean build of d92a32f (R27) has no such marker, so whether `make signoff` mends it on those machines is not shown. A marker of the same kind planted in R27's finished layout, beside the same net, was listed by the routing check, mended by `make route-eco` in its second attempt (after DRT-1231 at a scan-enable pin, whose net it then routed again too) and passed by the whole run (R28). A routing failure with nothing in the sign-off's `violations.txt` (an open, named only in the check's report) stops `make route-check` instead of being mended.
- **RTL comparison under load**: R25's whole run, with three IR-drop runs beside it, failed the RTL comparison (3 of 6 items in 4,629 s, 9,473 registers' next states and 232 memory inputs differing, registers without partners on both sides) while `equiv` proved its final netlist equal to its synthesized one. R26's synthesis of the same RTL passes the comparison alone on its floorplan database (7 of 7 in 753 s) and in R26's whole run. R25's netlist was gone with its build folder, so the cause is not established; it fits the fallback to Yosys's optimised reading seen once before under load (run R10). Whole runs are therefore made with nothing heavy beside them.
- **Routed hold stage**: it buffers only endpoints that miss hold. Its detailed route of five buffers for a 5 ps margin on R24 stopped with DRT-1231 at the SE pin of a flop that it had not touched; the routed ECO for routing markers starts again with such a pin's net routed too, the hold stage does not.
- **Clock-gate balance**: the balance still hoists gates in its late rounds (34 in the fifth on R26), and its latest gate ends 69.3 ps after the ungated mean on R26.
- **Register fan-out margin**: R26 meets the limit with a worst flop at exactly 24 loads. A change to one unit's RTL moves the loads of flops in units whose RTL did not change, so the next synthesis can fail the check. The place stage takes out only one kind of excess load (shared register products in AND-OR gates, `flow/shared_products.tcl`), and `make check-global` does not run the fan-out check, so a miss of another kind shows only in the own checks of a placed or later database.
- **Mutants**: three survive, each argued in [doc/verification.rst](doc/verification.rst). Two need more than a million cycles of tracker restarts and have no short bench run.
- **Review items**: the side keep-outs of the macros, the pass-through columns and the close command's record pacing have not had a case-by-case review (doc/design_review.rst).
- **Kit notes**: the kit's fast-corner SIMPLE RVT library file is a link to a newer release whose XOR, XNOR and half-adder arcs differ in structure from the slow corner's (`STA-1111`), so those cells' fast-corner timing rests on the newer tables. The memories have typical-only timing views, so paths through them are estimates.
- **Sign-off coverage of the abstract**: the sign-off command judges LEF abstracts only in its drawn-layout checks, for cell libraries and analog blocks on sky130 and IHP, so this block's abstract has no sign-off check (asked of version 1.6d). `scripts/check_abstract.tcl` reads it back beside the final database in `make handoff` and stands in (the `abstract` row in `signoff/pending`, reason starting with "tool:").
- **Hand-off views**: release 1.0's views are the hand-off. `make handoff` in R28's `make signoff` built every view from that layout (R27 with a planted marker mended), and its checks pass (abstract read-back; SS and FF models within 1% of sign-off timing on 2,376 arcs), but those views were not committed, and no `signoff run --release` was made on R26, R27 or R28.
- **ECO scripts**: no ECO or metal patch outside the flow was made on R26. The flow's routed stages (threshold swaps, their reroute and the hold stage) run in every build. The routed fan-out ECO (`flow/eco_fanout.tcl`, `make fanout-eco`) is outside the build and CI since 315ffdb, because the place stage takes the same products out; it ran in the build for R25 at 0ece7f3, and its present form, which calls the place stage's `flow/shared_products.tcl`, has not been run on a routed database. Its extraction block repeats the hold stage's (`duplicates`); they were not merged, since a change to `flow/eco_hold.tcl` reruns that stage.

## Release 1.0

Release 1.0 is the layout of run R17, built by the flow of commit b9aee94, with the figures of [runs/r17_whole_flow.rst](runs/r17_whole_flow.rst). It is not signed off. Its whole sign-off run at commit 6673da2 and `signoff run signoff/rajah_fha.toml --release -j 10` on it gave SIGNOFF PASS (`30 passed; not applicable: frozen, antenna, levels, faults`, with the release bars applied), but three targets of the project's own checks fail on it: the stage balance of the fixed-latency path (237.1 ps against 162.8 ps), the datapath register fan-out (592 flops over 24 loads) and the slew at the clock pins of clock gates (84.8 ps against 60 ps at TT). The release bars do not count the project's own rows in `signoff/pending`.

To rebuild every result of R17 from a clean checkout of 6673da2, link `build/` to an empty folder under `/var/cache` and run `make signoff NUM_CORES=8` (the flow to GDS, about 2 hours with 8 threads, then the whole run, IR drop at the other three copies, the hand-off views and the own checks).

What chip integration receives, and how each part was checked, is listed in [doc/integration.rst](doc/integration.rst) (Hand-off views, Checks of the views, Accepting the abstract):

| Item | Built from | Checked |
|---|---|---|
| GDS | R17's final database, by `make handoff` | drc and lvs of the sign-off command in R17's whole runs |
| LEF abstract | R17, by `make handoff` | `scripts/check_abstract.tcl` read-back: passes (the sign-off command has no LEF check for a block, see the `abstract` row) |
| Liberty at SS and FF | R17, one corner per session | `scripts/check_timing_model.tcl`: 2,376 arcs each within 1% of sign-off timing once uncertainty, derates and load are removed |
| Netlist, SPEF, SDC of both modes | R17 and `constraints/` | linked and timed by the model comparison; SDC by the sdc, constrained and exceptions checks |
| Clone and stage-balance reports | R17 | written by the own checks; both report misses |
| Integration notes | [doc/integration.rst](doc/integration.rst) | outline and pin map, pass-through and ring timing, resets, scan, IR drop share per copy |

The reset cases of the interface specification are covered by the bench run `resets`, the four-state reset simulation (`scripts/xcheck.sh`, passes on R17's commit) and gate-level simulation from random starts (gatesim, 22 of 22 items in R17).

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off, which with the own checks decides whether a layout is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and jq, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage, mutants), the model's unit tests, the four-state reset simulation (`scripts/xcheck.sh`), and the flow through global placement with the floorplan check and `signoff run --early`.

| Command | What it does |
|---|---|
| `make ci` | The checks above |
| `make bench`, `make bench-lanes4` | All bench runs in Verilator at LANES 3, and at LANES 4 from a copy of the top |
| `make unit` | Unit benches at both lane settings |
| `make xcheck` | Four-state Icarus simulation: no control output unknown after reset |
| `make model-test` | Unit tests of the reference model |
| `python3 model/make_cases.py` | Regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `hold`, `finish`, `gds` | Flow stages; each is redone when the content of its inputs changes |
| `make fanout-eco` | Routed fan-out ECO (`flow/eco_fanout.tcl`) from `5_4_hold.odb` to `5_5_fanout.odb`; outside the build and CI since 315ffdb, where the place stage takes the same products out; it ran in the build for R25 at 0ece7f3 |
| `make check-floorplan`, `make picture` | Floorplan and scan target check, layout picture |
| `make bumps` | Bump-pad feed points of the four copies from the final grid |
| `make own-checks` | The project's own checks on the final database |
| `make handoff` | Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make route-check` | The sign-off's routing check alone on the finished layout (`build/signoff/route_check`); where it lists violations, `make route-eco` on them |
| `make route-eco ROUTE_ECO_VIOLATIONS=FILE` | Routed ECO (`flow/route_eco.tcl`): routes the signal nets at each listed place again on `6_final.odb`, writes the final views again, then `make gds` |
| `make signoff` | The flow to GDS, `make route-check`, then `signoff run` whole (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), IR drop at the other three copies, the hand-off views and the own checks |
| `signoff run signoff/rajah_fha.toml -D copy=N` | Sign-off with the IR drop fed at copy N's bump offset (0 to 3, default 2) |

Keep `build/` as a link to a folder under `/var/cache`; nothing under it is committed. Run the flow from a checkout whose RTL nobody edits meanwhile, because every stage follows the content of its inputs.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, packets, arithmetic, records, control ring, registers, resets
- [doc/plan.rst](doc/plan.rst) and [doc/units.rst](doc/units.rst): the design plan and the unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): model, cases and vector format
- [doc/integration.rst](doc/integration.rst): placement, abutment, ring chaining, port timing and the bump array for chip integration
