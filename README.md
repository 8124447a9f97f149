# Rajah-FHA

Rajah-FHA is the fronthaul IQ analyzer block of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of a 273-PRB carrier, decompresses their samples (block floating point, modulation compression or plain 16-bit), correlates the reference symbols into per-PRB equalizer coefficients, and measures the error and received power of every data resource element. The sums for each PRB over a slot leave as slot records, and each symbol's arrival counts and timing-slope and phase-drift sums leave as symbol records. It is one flat ASAP7 block, `rajah_fha`, at 1228.8 MHz with six SRAM macros, placed four times on the chip.

<img src="runs/r23_final.png" width="240" alt="Final layout of Rajah-FHA, run R23">

**Status: release 1.0 (R17) is signed off. The design on `main` is not: its whole sign-off run (R23), not finished when this was written, has missed hold by 2.4 ps at one endpoint, and three targets of the project's own checks are open.** The RTL, the model and the bench are complete and pass at both lane settings. Since release 1.0 the RTL carries register copies for the datapath fan-out, and the flow clocks the memories earlier and puts their hold buffers on the short paths. Run R23 built the design on `main` (RTL of e7fe99d, flow of d2f4e8c) from an empty build folder to a filled GDS. In its whole sign-off run the RTL comparison, which failed on R21, passed every item, because the symbol sums' previous-PRB registers are now a packed array. Of the 22 checks that had reported, the only failing item was hold at the fast corner, -2.4 ps on one path of the symbol sums; IR drop, routing and the remaining checks were still running. R22's poor clock tree was traced to the clock-gate balance, which now enlarges late gates before it hoists them. The project's own checks fail on the stage balance (172.5 ps against 162.8 ps), the datapath fan-out (one flop at 36 loads) and the port-register skew of the clock tree (39.9 ps against 30 ps), which R21 met or nearly met. The open items stand in `signoff/pending` with their figures and causes. R17's layout, signed off at 6673da2, stays the release until a whole run on `main` passes.

## Targets and results

The figures come from run R23: the RTL of e7fe99d and the flow of d2f4e8c from an empty build folder (placement with 4 threads, the later stages with 8), and `signoff run signoff/rajah_fha.toml -j 13 --record` on it at the same files, which was still running (IR drop, routing and the remaining checks) when this README was written, so `runs/signoff.csv` is still R21's and the rows marked R21 keep R21's figures. The own checks (`make own-checks`) and the hand-off views (`make handoff`) ran beside it on R23's final database and extraction. IR drop at copies 0, 1 and 3 was not run for R23, so those figures are R21's. Commits after d2f4e8c change documents and one comment of the flow only; because the stages are stamped by content, a rebuild from a later commit runs the clock tree stage and those after it again. Runs are recorded in [runs/](runs/index.rst), R23 in [runs/r23_gate_balance.rst](runs/r23_gate_balance.rst). The layout of release 1.0 and its figures are in [runs/r17_whole_flow.rst](runs/r17_whole_flow.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all runs | pass | 15 of 15 items; also 11 of 11 at LANES 4 (`make bench-lanes4` in `make verify` on e7fe99d) | R23 whole run | met |
| Sustained lane rate | at most 4.0 cycles a PRB | 4.00 | bench run `workload` | met |
| Coverage | 90% of lines and branches | 3 of 3 items (R21 on the same bench: 99.0% of lines, 98.0% of branches) | R23 whole run | met |
| Mutants | the locked bars | 2 of 2 items; the 3 survivors of R21, argued in [doc/verification.rst](doc/verification.rst) | R23 whole run | met, survivors listed |
| Gate-level bench on the synthesized and final netlists | pass | 22 of 22 items | R23 whole run | met |
| Equivalence, structure, crossings | pass | equiv 6 of 6, structure 6 of 6, crossings 8 of 8 | R23 whole run | met |
| RTL comparison of the final netlist | pass | 7 of 7 items of the comparison (43 of 88,321 compare points rest on random simulation, compared with scan_en = 0); the eighth item asks to remove the pending row, which is removed (R21: 5 of 6) | R23 whole run | met |
| Fixed latency, decompressor output register to accumulator write | fixed, at most 16 cycles | 13 after a PRB's last beat, 16 after its first at 3 lanes (15 at 4 lanes), through holds and sweeps | `scripts/check_latency.tcl` on R23's netlist; `make verify` (bench at LANES 3 and 4) on e7fe99d | met |
| Placed cells | about 52,000 (plan corrected to 150,500 from R08) | 139,987 placed (0.93 of the plan), of which 137,542 from synthesis; 153,244 routed, of which 8,068 hold and 2,111 repair buffers | R23, `scripts/check_cells.tcl` | met against the plan |
| Utilization (cells over core less memories) | 52% at RTL freeze | 55.85% routed before fill | R23, `scripts/check_floorplan.tcl` | met |
| Core and die | outline of the freeze, die at most 53,650 um2 | core 192.024 x 268.920 um, die 196.344 x 273.240 um (53,649 um2) | R21 whole run (goals) | met |
| SLVT share | at most 28% | 17.3% | R23, `scripts/check_cells.tcl` | met |
| Setup | met at every corner in both modes | every setup item of the slack check passed; +2.1 ps at SS in the flow's extraction after the ECO (R21: +7.1 ps in its whole run) | R23 whole run; flow/eco_route.tcl | met |
| Hold | met at every corner in both modes | -2.4 ps at FF in both modes, 1 of 57,869 endpoints (`left_amount_e3[37]` of the symbol sums) | R23 whole run | open |
| Slew, capacitance, fanout | within the limits | 13 of 13 items | R23 whole run | met |
| Clock tree, sign-off | register clock-pin slew and port skew | clock-pin slew 43.9 ps at TT (limit 60), core_clk port skew 15.9 ps at SS (limit 40.7) | R21 whole run | met |
| Clock tree, own check | also the clock pins of clock gates, port registers within 30 ps of the mean | worst clock-pin slew 58.1 ps at TT (limit 60); core_clk port skew 51.5 ps at SS, one port register (`g_set[15].slope_q[49]` of the symbol sums) 39.9 ps ahead of the mean | R23, `scripts/check_clock_tree.tcl` | open |
| Stage balance (slow corner) | spread at most 162.8 ps | 172.5 ps on the routed database (longest d9, 720.0 ps; shortest d8, 547.5 ps); R21: 147.1 ps | R23, `scripts/check_stage_balance.tcl` | open |
| Datapath register fan-out | at most 24 loads | 1 flop above 24 counted through buffers, 36 (`u_store.clearing` of the reference store); R21: 2 flops at 27; R17: 592, worst 2,086 | R23, `scripts/check_fanout.tcl` | open |
| Scan | 16 chains, one domain each, longest within 5% of an even split | 15 core chains of up to 1,848 flops and a ring chain of 994 (limit 1,883, 28,701 scan flops); shift and pass-through traced on the final netlist | R23, `scripts/check_floorplan.tcl` and `scripts/scan_flush.sh` | met |
| Routing | no violation | 0 opens, shorts or rule violations; 936,891 um, 1,602,032 vias | R21 whole run | met |
| DRC, LVS | pass | drc 3 of 3, lvs 7 of 7 | R23 whole run | met |
| IR drop | 2% per rail at the worst copy | worst 1.48% on VDD and 1.38% on VSS (copy 0: 1.45% and 1.38%, copy 1: 1.41% and 1.27%, copy 2: 1.48% and 1.33%, copy 3: 1.46% and 1.26%) | R21: copy 2 in the whole run, the others by `--only power,ir -D copy=N` | met |
| Power | recorded | 96.3 mW at TT on the saturated workload | R21 whole run | recorded |
| Whole sign-off | SIGNOFF PASS | not finished: of 22 checks reported, 20 passed, slack failed (hold -2.4 ps), and rtl passed its 7 items with the eighth asking to remove its pending row, which is done; ir, routing and the rest still running | R23 whole run | open |

## What is open

- **Hold** (`rajah_fha:slack`): R23's whole run misses hold at the fast corner by 2.4 ps at one endpoint in both modes, from `left_amount_e2[1]` through one inverter to `left_amount_e3[37]` of the symbol sums. The global routes left it at -6.8 ps after their hold rounds, and the routed ECO, which swaps thresholds and places no buffers, brought it to -2.3 ps with no cell left to slow. It needs a hold buffer before detailed routing or a routed ECO that can place one.
- **Stage balance**: 172.5 ps on R23 (d9 at 720.0 ps, d8 at 547.5 ps) against 162.8 ps; R21 met it at 147.1 ps with the same stage plan.
- **Clock tree, port registers**: the slope registers of the symbol sums' set 15 are 39.9 ps ahead of the core_clk mean at the slow corner on R23 (own limit 30 ps). Their gate was enlarged to ICGx5 on the placement's estimate, where it was late, and is early on the routed tree.
- **Clock-gate balance**: R22's poor tree (-196.9 ps hold after the tree stage) came from the balance step, which hoisted late clock gates round after round until 31 of them hung on the root buffer's net with 719 ps edges; placements with 4 threads repeated R21's and R22's figures exactly, so the thread count was not the cause (run R23, [runs/r23_gate_balance.rst](runs/r23_gate_balance.rst)). Commit d2f4e8c enlarges a late gate before it hoists it, hoists at most two levels and never onto a clock's top nets, and the tree stage then ended at -23.1 ps setup and -0.4 ps hold. The balance still hoists 49 gates in its fifth round, which made some of them later again, and its latest gate ends 56.8 ps after the ungated mean.
- **Register fan-out**: on R23 one flop, `u_store.clearing` of the reference store, drives 36 loads counted through buffers and inverters. R21's two sign copies of the symbol sums' shifter (27 each) are within 24 on R23. A change to one unit's RTL moves the loads of flops in units whose RTL did not change, because synthesis restructures the shared logic differently, so a rewrite that passes on one synthesis can fail on the next. A rewrite of the shifter's fill in the symbol sums (keep on the biased registers, three fill copies a part) passed the check at 24 on a synthesized floorplan, with a SAT proof that the unit equals the present one in every register state, and the reference unit's testbench passed with it at both lane settings; it has not been through the flow or the top-level bench, so it is not on `main`.
- **Mutants**: three survive in the R21 and R23 runs, each argued in [doc/verification.rst](doc/verification.rst). Two need more than a million cycles of tracker restarts and have no short bench run.
- **Review items**: the side keep-outs of the macros, the pass-through columns and the close command's record pacing have not had a case-by-case review (doc/design_review.rst).
- **Kit notes**: the kit's fast-corner SIMPLE RVT library file is a link to a newer release whose XOR, XNOR and half-adder arcs differ in structure from the slow corner's (`STA-1111`), so those cells' fast-corner timing rests on the newer tables. The memories have typical-only timing views, so paths through them are estimates.
- **Sign-off coverage of the abstract**: the sign-off command judges LEF abstracts only in its drawn-layout checks, for cell libraries and analog blocks on sky130 and IHP, so this block's abstract has no sign-off check (asked again of version 1.6d with the same answer). `scripts/check_abstract.tcl` reads it back beside the final database in `make handoff` and stands in (the `abstract` row in `signoff/pending`, reason starting with "tool:").
- **Hand-off views of R23**: `make handoff` built R23's views beside the whole run. R23 is not signed off, so the hand-off table below describes release 1.0.

## Release 1.0

Release 1.0 is the layout of run R17, built by the flow of commit b9aee94 and signed off at commit 6673da2, with the figures of [runs/r17_whole_flow.rst](runs/r17_whole_flow.rst). `signoff run signoff/rajah_fha.toml --release -j 10` on it (18:45 to 19:37, beside nothing else but the own checks) gave `SIGNOFF PASS rajah_fha: 30 passed; not applicable: frozen, antenna, levels, faults`, with the release bars applied. The release bars do not count the project's own rows in `signoff/pending`, so the release does not meet three targets of the specification, which stay open for that layout: the stage balance of the fixed-latency path (237.1 ps against 162.8 ps), the datapath register fan-out (592 flops over 24 loads) and the slew at the clock pins of clock gates (84.8 ps against 60 ps at TT). On `main`, R23 meets the third (58.1 ps), misses the first by 9.7 ps (172.5 ps) and has one flop left of the second (see above).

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
