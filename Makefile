# Rajah-FHA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN_JSON ?= design.json
DESIGN_ROOT = $(patsubst ./%,%,$(dir $(DESIGN_JSON)))
BUILD_DIR ?= build/rajah_fha
NUM_CORES ?= 8
LANES ?=
SIGNOFF_CONFIG ?= signoff/rajah_fha.toml
SIGNOFF_ARGS ?=

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR
export NUM_CORES

RTL_FILES = $(addprefix $(DESIGN_ROOT),$(shell jq -r '.files[]' $(DESIGN_JSON)))
SYNTH_PARAMETERS = $(if $(LANES),LANES=$(LANES))
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
FLOW_COMMON = flow/settings.tcl flow/physical.tcl flow/setup.tcl constraints/func.sdc constraints/flow_scan.sdc

# Run one stage with its log, and note its run time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1) started at $$(date +%T)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(LOGS)/$(1).log; echo "== $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(REPORTS)/runtime.txt; \
	echo "== $(1) done in $$seconds s"
endef

.PHONY: ci synth floorplan place cts global_route route eco hold fanout-eco finish gds own-checks signoff bumps route-check route-eco ci-place check-global check-floorplan early picture clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# Stamps follow the content of each stage's inputs
$(STAMPS)/synth.sha: FORCE
	@STAMP_EXTRA="$(SYNTH_PARAMETERS)" flow/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl

$(STAMPS)/floorplan.sha: FORCE $(BUILD_DIR)/1_synth.v
	@flow/stamp.sh $@ $(BUILD_DIR)/1_synth.v flow/settings.tcl flow/physical.tcl flow/setup.tcl flow/floorplan.tcl \
	    flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(STAMPS)/global_place.sha: FORCE $(BUILD_DIR)/2_floorplan.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/2_floorplan.odb flow/settings.tcl flow/physical.tcl flow/setup.tcl \
	    flow/global_place.tcl flow/scan.tcl constraints/func.sdc constraints/flow_scan.sdc

$(STAMPS)/place.sha: FORCE $(BUILD_DIR)/3_1_global.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/3_1_global.odb flow/settings.tcl flow/physical.tcl flow/setup.tcl \
	    flow/place.tcl flow/scan.tcl flow/clone.tcl flow/shared_products.tcl constraints/func.sdc constraints/flow_scan.sdc

$(STAMPS)/cts.sha: FORCE $(BUILD_DIR)/3_place.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/tree_repair.tcl flow/scan.tcl \
	    flow/scan_order.tcl flow/route_repair.tcl

$(STAMPS)/global_route.sha: FORCE $(BUILD_DIR)/4_cts.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/tree_repair.tcl flow/route_repair.tcl

$(STAMPS)/detail_route.sha: FORCE $(BUILD_DIR)/5_1_grt.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl

$(STAMPS)/eco.sha: FORCE $(BUILD_DIR)/5_route.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/5_route.odb $(FLOW_COMMON) flow/eco.tcl flow/eco_vt.tcl

$(STAMPS)/eco_route.sha: FORCE $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_2_eco_swaps.txt
	@flow/stamp.sh $@ $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/5_2_eco_swaps.txt \
	    $(FLOW_COMMON) flow/eco_route.tcl

$(STAMPS)/eco_hold.sha: FORCE $(BUILD_DIR)/5_3_eco.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/5_route.spef $(FLOW_COMMON) flow/route_repair.tcl \
	    flow/eco_hold.tcl

# The routed fan-out ECO is not part of the build: the place stage takes the
# shared products out (flow/shared_products.tcl). make fanout-eco runs it by hand.
$(STAMPS)/eco_fanout.sha: FORCE $(BUILD_DIR)/5_4_hold.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/5_4_hold.odb $(FLOW_COMMON) flow/eco_fanout.tcl flow/shared_products.tcl \
	    flow/clone.tcl flow/scan.tcl

$(STAMPS)/finish.sha: FORCE $(BUILD_DIR)/5_4_hold.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/5_4_hold.odb $(FLOW_COMMON) flow/finish.tcl flow/final_views.tcl

$(STAMPS)/gds.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.def flow/gds.sh

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" yosys -c flow/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/3_1_global.odb: $(STAMPS)/global_place.sha
	$(call run_stage,3_1_global,$(OPENROAD) flow/global_place.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/detail_route.sha
	$(call run_stage,5_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD_DIR)/5_2_eco_swaps.txt: $(STAMPS)/eco.sha
	$(call run_stage,5_2_eco,$(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco_route.sha
	$(call run_stage,5_3_eco,$(OPENROAD) flow/eco_route.tcl)

$(BUILD_DIR)/5_4_hold.odb: $(STAMPS)/eco_hold.sha
	$(call run_stage,5_4_hold,$(OPENROAD) flow/eco_hold.tcl)

$(BUILD_DIR)/5_5_fanout.odb: $(STAMPS)/eco_fanout.sha
	$(call run_stage,5_5_fanout,$(OPENROAD) flow/eco_fanout.tcl)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(call run_stage,6_gds,flow/gds.sh)

cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
hold: $(BUILD_DIR)/5_4_hold.odb
fanout-eco: $(BUILD_DIR)/5_5_fanout.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Checks
define check_stages
	@mkdir -p $(REPORTS)
	@{ $(foreach stage,$(1),CHECK_STAGE=$(stage) $(OPENROAD) scripts/check_floorplan.tcl || true;) } 2>&1 \
	    | grep -E '^(PASS|FAIL|CHECK|check:|Error)' | tee $(REPORTS)/$(2).txt
	@if [ $$(grep -c '^CHECK .* DONE 0$$' $(REPORTS)/$(2).txt) -eq $(words $(1)) ]; then \
	    echo "CHECK PASS" | tee -a $(REPORTS)/$(2).txt; \
	else \
	    echo "CHECK FAIL" | tee -a $(REPORTS)/$(2).txt; exit 1; \
	fi
endef

check-global: $(BUILD_DIR)/3_1_global.odb
	$(call check_stages,global,check_global)

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(call check_stages,global placed,check_floorplan)

early: $(BUILD_DIR)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_global.odb

# Own checks of the finished level, each with its log under reports/own
OWN_DB ?= $(BUILD_DIR)/6_final.odb
OWN_SPEF ?= $(BUILD_DIR)/6_final.spef
OWN = $(REPORTS)/own
define own_check
	@echo "== $(1)"; \
	if $(2) > $(OWN)/$(1).log 2>&1; then echo "PASS $(1)" >> $(OWN)/summary.txt; else echo "FAIL $(1)" >> $(OWN)/summary.txt; fi; \
	{ grep -E '^(FIGURE|PASS|FAIL)' $(OWN)/$(1).log || true; } | tail -n 12
endef

own-checks:
	@mkdir -p $(OWN); rm -f $(OWN)/summary.txt
	$(call own_check,floorplan,CHECK_STAGE=placed CHECK_DB=$(OWN_DB) $(OPENROAD) scripts/check_floorplan.tcl)
	$(call own_check,cells,CHECK_DB=$(OWN_DB) $(OPENROAD) scripts/check_cells.tcl)
	$(call own_check,fanout,CHECK_DB=$(OWN_DB) FANOUT_LIST=$(OWN)/fanout_list.txt $(OPENROAD) scripts/check_fanout.tcl)
	$(call own_check,clones,CHECK_DB=$(OWN_DB) $(OPENROAD) scripts/check_clones.tcl)
	$(call own_check,stage_balance,CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) $(OPENROAD) scripts/check_stage_balance.tcl)
	$(call own_check,clock_tree,CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) $(OPENROAD) scripts/check_clock_tree.tcl)
	$(call own_check,latency,CHECK_NETLIST=$(BUILD_DIR)/1_synth.v $(OPENROAD) scripts/check_latency.tcl)
	$(call own_check,scan_flush,scripts/scan_flush.sh $(OWN_DB) $(BUILD_DIR)/scan_flush)
	$(call own_check,xcheck,sh scripts/xcheck.sh)
	@cat $(OWN)/summary.txt
	@! grep -q '^FAIL' $(OWN)/summary.txt

# The sign-off's routing check alone on the finished layout, and the routed
# ECO for the violations that it lists (flow/route_eco.tcl), then the GDS again
ROUTE_CHECK = build/signoff/route_check
route-check: $(BUILD_DIR)/6_final.gds
	@rm -rf $(ROUTE_CHECK)
	@if signoff run $(SIGNOFF_CONFIG) --only routing -j $(NUM_CORES) --out $(ROUTE_CHECK); then \
	    echo "route-check: the sign-off's routing check passes"; \
	elif [ -s $(ROUTE_CHECK)/routing/violations.txt ]; then \
	    echo "route-check: routing violations listed, running the routed ECO"; \
	    $(MAKE) route-eco ROUTE_ECO_VIOLATIONS=$(ROUTE_CHECK)/routing/violations.txt; \
	else \
	    echo "route-check: the routing check fails without a list of violations"; exit 1; \
	fi

# A detailed route on the routed block can stop with DRT-1231 at a pin that
# the ECO did not touch; each attempt adds that pin's net to the next one.
ROUTE_ECO_ATTEMPTS = 4
route-eco:
	@test -s "$(ROUTE_ECO_VIOLATIONS)" || { echo "route-eco: ROUTE_ECO_VIOLATIONS names no list"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS); rm -f $(REPORTS)/6_route_eco_pins.txt; \
	for attempt in $$(seq 1 $(ROUTE_ECO_ATTEMPTS)); do \
	    echo "== 6_route_eco attempt $$attempt started at $$(date +%T)"; start=$$(date +%s); \
	    if ROUTE_ECO_VIOLATIONS=$(ROUTE_ECO_VIOLATIONS) ROUTE_ECO_PINS=$(REPORTS)/6_route_eco_pins.txt \
	        $(OPENROAD) flow/route_eco.tcl > $(LOGS)/6_route_eco.$$attempt.log 2>&1; then \
	        echo "6_route_eco $$(( $$(date +%s) - start ))" >> $(REPORTS)/runtime.txt; \
	        echo "== 6_route_eco done in $$(( $$(date +%s) - start )) s"; \
	        $(MAKE) gds; exit 0; \
	    fi; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/6_route_eco.$$attempt.log | head -n 1); \
	    if [ -z "$$pin" ]; then tail -n 30 $(LOGS)/6_route_eco.$$attempt.log; echo "== 6_route_eco failed"; exit 1; fi; \
	    echo "== 6_route_eco attempt $$attempt: DRT-1231 at $$pin"; echo "$$pin" >> $(REPORTS)/6_route_eco_pins.txt; \
	done; \
	echo "== 6_route_eco failed after $(ROUTE_ECO_ATTEMPTS) attempts"; exit 1

# Bump-pad feed points of the four copies, from the final grid
$(BUILD_DIR)/bumps/copy0.toml: $(BUILD_DIR)/6_final.odb scripts/bump_sources.py
	openroad -python -no_init -no_splash -exit scripts/bump_sources.py $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/bumps

bumps: $(BUILD_DIR)/bumps/copy0.toml

# Sign-off of the level from its sources: the flow to GDS, the command at
# every copy's bump offset, the hand-off views and the own checks
# The whole run takes the copy that the configuration names; the others get
# IR drop alone, each in a folder of its own.
IR_COPIES = 0 1 3

signoff: $(BUILD_DIR)/6_final.gds
	$(MAKE) route-check
	$(MAKE) bumps
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	for copy in $(IR_COPIES); do \
	    signoff run $(SIGNOFF_CONFIG) --only power,ir -D copy=$$copy -j $(NUM_CORES) \
	        --out build/signoff/ir_copy$$copy || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

picture: $(BUILD_DIR)/3_place.odb
	@mkdir -p build/flow
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD_DIR)/3_place.odb PICTURE_FILE=build/flow/rajah_fha_placed.png \
	    openroad -no_init -no_splash -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s build/flow/rajah_fha_placed.png

ci-place: check-global early
	@cat $(REPORTS)/runtime.txt

# Continuous integration: function, model, the bench with its latency
# check, four-state check and the flow through global placement
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	python3 tests/test_model.py
	$(MAKE) bench
	sh scripts/xcheck.sh
	$(MAKE) ci-place

clean-flow:
	rm -rf $(BUILD_DIR)

include verify.mk
include flow/handoff.mk

FORCE:
