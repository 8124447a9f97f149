# Rajah-FHA

Rajah-FHA is the fronthaul IQ analyzer block of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of a 273-PRB carrier, decompresses their samples (block floating point, modulation compression or plain 16-bit), correlates the reference symbols into per-PRB equalizer coefficients, and measures the error and received power of every data resource element. The sums for each PRB over a slot leave as slot records, and each symbol's arrival counts and timing-slope and phase-drift sums leave as symbol records. It is one flat ASAP7 block, `rajah_fha`, at 1228.8 MHz with six SRAM macros, placed four times on the chip.

<img src="runs/r17_final.png" width="240" alt="Final layout of Rajah-FHA, run R17">

**Status: signed off (SIGNOFF PASS, also with the release bars), with three of the specification's own targets open.** The RTL, the model and the bench are complete and pass at both lane settings. The flow builds the block from RTL to a filled GDS from an empty build folder, and the second whole sign-off run on that layout (R17, commit 6673da2) passed all 30 checks that apply, as did `signoff run --release` on the same commit. The stage balance of the fixed-latency path, the datapath register fan-out and the slew at the clock pins of clock gates are targets of the specification that the sign-off command does not judge. The project's own checks measure them, and all three miss, so release 1.0 is not complete against its specification. Each stands in `signoff/pending` with its figure and cause. The flow on `main` has moved on since R17 (the clock-leaf split of R18 and two register-clone attempts that stay switched off), and has not been run to GDS; R17's results rebuild from commit 6673da2.

## Targets and results

The figures come from run R17: the flow of commit b9aee94 from an empty build folder, with 8 threads, and two whole sign-off runs on it. The first (`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at commit 5edf948) wrote `runs/signoff.csv` and failed only on a pending row under which nothing failed. The second (`make signoff NUM_CORES=12` at commit 6673da2, whose flow and RTL files equal b9aee94's) gave SIGNOFF PASS. IR drop at copies 0, 1 and 3 and `make handoff` ran beside the second run as separate commands on the same database, and the own checks after it. The own checks marked "own check" ran on R17's final database and its extraction. Runs are recorded in [runs/](runs/index.rst), R17 in [runs/r17_whole_flow.rst](runs/r17_whole_flow.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench, all runs | pass | 15 of 15 items, 11 runs; also 11 of 11 at LANES 4 (`make bench-lanes4`) | R17 whole run | met |
| Sustained lane rate | at most 4.0 cycles a PRB | 4.00 | bench run `workload` | met |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | R17 whole run | met |
| Mutants | the locked bars | 28 of 30 killed, 19 of 20 in control; 3 survivors, argued in [doc/verification.rst](doc/verification.rst) | R17 whole run | met, survivors listed |
| Gate-level bench on the synthesized and final netlists | pass | 22 of 22 items | R17 whole run | met |
| Equivalence, RTL against the final netlist, structure, crossings | pass | equiv 6 of 6, rtl 7 of 7, structure 6 of 6, crossings 8 of 8 | R17 whole run | met |
| Fixed latency, decompressor output register to accumulator write | fixed, at most 16 cycles | 13 after a PRB's last beat, 16 after its first at 3 lanes (15 at 4 lanes), through holds and sweeps | `scripts/check_latency.tcl` on R17's netlist; `make bench` and `make bench-lanes4` at b9aee94 | met |
| Placed cells | about 52,000 (plan corrected to 150,500 from R08) | 137,955 synthesized; 140,293 placed (0.93 of the plan); 153,379 routed, of which 8,690 hold and 1,777 repair buffers | R17, `scripts/check_cells.tcl` | met against the plan |
| Utilization (cells over core less memories) | 52% at RTL freeze | 49.05% of the frozen core | R17 floorplan | met |
| Core and die | outline of the freeze, die at most 53,650 um2 | core 192.024 x 268.920 um, die 196.344 x 273.240 um (53,649 um2) | R17 whole run (goals) | met |
| SLVT share | at most 28% | 17.7% | R17, `scripts/check_cells.tcl` | met |
| Setup | met at every corner in both modes | +8.9 ps at SS (func), TNS 0 | R17 whole run | met |
| Hold | met at every corner in both modes | +4.7 ps at FF, +14.5 ps at TT, +21.0 ps at SS | R17 whole run | met |
| Slew, capacitance, fanout | within the limits | 13 of 13 items, no pin over at any corner | R17 whole run | met |
| Clock tree, sign-off | register clock-pin slew and port skew | clock-pin slew 56.7 ps at TT (limit 60), core_clk port skew 20.7 ps at SS (limit 40.7) | R17 whole run | met |
| Clock tree, own check | also the clock pins of clock gates | 29 gate clock pins over 60 ps at TT, worst 84.8 ps | R17, `scripts/check_clock_tree.tcl` | open |
| Stage balance (slow corner) | spread at most 162.8 ps | 237.1 ps on the routed database (longest 760.3 ps, shortest 523.2 ps); 240.7 ps at placement at 4 lanes | R17, R17 at LANES 4, `scripts/check_stage_balance.tcl` | open |
| Datapath register fan-out | at most 24 loads | 592 flops above 24 counted through buffers, worst 2,086 (11 at the flop's own net); register clones fail the RTL comparison | R17, `scripts/check_fanout.tcl`, R14 | open |
| Scan | 16 chains, one domain each, longest within 5% of an even split | 15 core chains of 1,675 or 1,676 flops and a ring chain of 994 (limit 1,714) | R17 | met |
| Routing | no violation | 0 opens, shorts or rule violations; 933,164 um, 1,592,791 vias | R17 whole run | met |
| DRC, LVS | pass | drc 3 of 3, lvs 7 of 7 | R17 whole run | met |
| IR drop | 2% per rail at the worst copy | worst 1.47% on VDD and 1.36% on VSS (copy 0: 1.45% and 1.36%, copy 1: 1.41% and 1.26%, copy 2: 1.47% and 1.32%, copy 3: 1.45% and 1.25%) | R17: copy 2 in the whole run, the others by `--only power,ir -D copy=N` | met |
| Power | recorded | 91.0 mW at TT on the saturated workload | R17 whole run | recorded |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen, antenna, levels and faults not applicable; record within 2% of the first run | R17, second whole run at 6673da2 | met |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed | R17, `signoff run --release` at 6673da2 | met |

## What is open

- **Stage balance**: the stages of the fixed-latency path spread over 237.1 ps on R17's routed database against 162.8 ps. The longest is the accumulator write (760.3 ps), whose data pins carry two hold buffers against the bank's 50 ps hold time, and the shortest are d7 and d11 (523.2 and 528.5 ps). R11's three stage plans placed at 156.6 ps at best. At 4 lanes the placement spreads over 240.7 ps. The next step is to split the accumulator add so that part of it moves ahead of the bank read, and to fill d7 and d11.
- **Register fan-out**: 592 datapath flops drive more than 24 loads counted through buffers and inverters, worst 2,086 (`read_set[0]` of the symbol sums), and 11 at the flop's own net. The clone stage of the placement cut them all, but in three attempts (R14 and its attempts 2 and 3) its copies failed the sign-off command's RTL comparison, so it is off in the sign-off flow. The registers left over are free-running selects that need copies in the RTL.
- **Clock-gate clock pins**: the own clock-tree check finds 29 clock pins of clock gates over 60 ps of slew at TT (worst 84.8 ps). The sign-off check counts register clock pins only, and passes. The gate balancing of the tree stage had put 24 gates on one upper tree net. R18 splits the loads of such nets in the clock-tree stage and met 60 ps on its global routes (54.7 ps), with 30 ps worse setup on the accumulator write data. R18's flow is on `main` but was not routed or signed off, so the next whole run from `main` starts from its clock tree.
- **Mutants**: three survive in the R17 run, each argued in [doc/verification.rst](doc/verification.rst). Two need more than a million cycles of tracker restarts and have no short bench run.
- **Review items**: the side keep-outs of the macros, the pass-through columns and the close command's record pacing have not had a case-by-case review (doc/design_review.rst).
- **Kit notes**: the kit's fast-corner SIMPLE RVT library file is a link to a newer release whose XOR, XNOR and half-adder arcs differ in structure from the slow corner's (`STA-1111`), so those cells' fast-corner timing rests on the newer tables. The memories have typical-only timing views, so paths through them are estimates.
- **Sign-off coverage of the abstract**: the sign-off command judges LEF abstracts only in its drawn-layout checks, for cell libraries and analog blocks on sky130 and IHP, so this block's abstract has no sign-off check (asked again of version 1.6d with the same answer). `scripts/check_abstract.tcl` reads it back beside the final database in `make handoff` and stands in (the `abstract` row in `signoff/pending`, reason starting with "tool:").

## Release 1.0

Release 1.0 is the layout of run R17, built by the flow of commit b9aee94 and signed off at commit 6673da2, with the figures of the table above. `signoff run signoff/rajah_fha.toml --release -j 10` on it (18:45 to 19:37, beside nothing else but the own checks) gave `SIGNOFF PASS rajah_fha: 30 passed; not applicable: frozen, antenna, levels, faults`, with the release bars applied. The release bars do not count the project's own rows in `signoff/pending`, so the release does not meet three targets of the specification, which stay open with their causes: the stage balance of the fixed-latency path (237.1 ps against 162.8 ps), the datapath register fan-out (592 flops over 24 loads) and the slew at the clock pins of clock gates (84.8 ps against 60 ps at TT). See What is open.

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
