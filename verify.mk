# Rajah-FHA verification targets

SIM_BUILD = build/sim
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS = $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(SIM_BUILD)/models/fakeram7_2048x39.v $(SIM_BUILD)/models/fakeram_256x64.v tb/models/fakeregfile_128x64.sv
VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES)
BENCH_RUNS = $(shell jq -r '.bench.plusargs[]' $(DESIGN_JSON) | sed 's/^+test=//')
UNIT_BENCHES = rfha_front rfha_issue rfha_datapath rfha_reference rfha_control rfha_record_out

# Checks bound inside the design, which the sign-off bench may not contain
# because it also runs on netlists
BENCH_CHECKS = tb/rfha_latency_check.sv

.PHONY: bench bench-lanes4 unit model-test xcheck verify

# Copy the kit's macro models with the write corrected, since they OR each
# write into the old word
$(SIM_BUILD)/models/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@

# Build and run the top-level bench at a given LANES
define top_bench
	@mkdir -p $(SIM_BUILD)/lanes$(1)
	sed 's/parameter int LANES = [0-9]/parameter int LANES = $(1)/' rtl/rajah_fha.sv > $(SIM_BUILD)/lanes$(1)/rajah_fha.sv
	$(VERILATOR) --Mdir $(SIM_BUILD)/lanes$(1)/obj --top-module rajah_fha_tb -o tb \
	    $(filter-out rtl/rajah_fha.sv,$(RTL_FILES)) $(SIM_BUILD)/lanes$(1)/rajah_fha.sv \
	    $(shell jq -r '.bench.files[]' $(DESIGN_JSON)) $(BENCH_CHECKS) $(MACRO_MODELS) $(CELL_MODELS) > $(SIM_BUILD)/lanes$(1)/build.log 2>&1
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(SIM_BUILD)/lanes$(1)/obj/tb +test=$$run +period_ns=0.8138 > $(SIM_BUILD)/lanes$(1)/$$run.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/lanes$(1)/$$run.log | tail -n 1); \
	    echo "lanes $(1) $$run: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "lanes $(1): $$failed runs failed"; [ $$failed -eq 0 ]
endef

bench: $(MACRO_MODELS)
	$(call top_bench,3)

bench-lanes4: $(MACRO_MODELS)
	$(call top_bench,4)

# Unit benches at both lane settings where the unit has lanes
# The front-end bench takes the lane count as a plusarg, the others as a
# parameter, and the control and record benches have no lanes.
unit: $(MACRO_MODELS)
	@failed=0; for unit in $(UNIT_BENCHES); do \
	    for lanes in 3 4; do \
	        case $$unit in \
	            rfha_control|rfha_record_out) [ $$lanes = 3 ] || continue; parameter=; plusarg=;; \
	            rfha_front) parameter=; plusarg=+lanes=$$lanes;; \
	            *) parameter=-GLANES=$$lanes; plusarg=;; \
	        esac; \
	        dir=$(SIM_BUILD)/unit/$$unit.$$lanes; mkdir -p $$dir; \
	        if ! $(VERILATOR) $$parameter --Mdir $$dir --top-module $${unit}_tb -o tb -y rtl +libext+.sv \
	            rtl/rfha_pkg.sv tb/unit/$${unit}_tb.sv $(MACRO_MODELS) $(CELL_MODELS) > $$dir/build.log 2>&1; then \
	            echo "$$unit lanes $$lanes: build failed, see $$dir/build.log"; failed=$$((failed + 1)); continue; \
	        fi; \
	        $$dir/tb $$plusarg > $$dir/run.log 2>&1 || true; \
	        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/run.log | tail -n 1); \
	        echo "$$unit lanes $$lanes: $${verdict:-no verdict}"; \
	        [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    done; \
	done; \
	echo "unit benches: $$failed failed"; [ $$failed -eq 0 ]

model-test:
	python3 tests/test_model.py

xcheck:
	sh scripts/xcheck.sh

verify: model-test unit bench bench-lanes4 xcheck
