# Rajah-FHA hand-off views

HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS FF
HANDOFF_SCRIPTS = flow/settings.tcl flow/physical.tcl flow/setup.tcl flow/handoff.tcl
HANDOFF_FILES = $(addprefix $(HANDOFF)/rajah_fha,.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef _func.sdc _shift.sdc)
HANDOFF_REPORTS = $(HANDOFF)/rajah_fha_clones.rpt $(HANDOFF)/rajah_fha_stage_balance.rpt
HANDOFF_CHECKS = $(HANDOFF)/rajah_fha_abstract.chk $(HANDOFF_CORNERS:%=$(HANDOFF)/rajah_fha_%_model.chk)

.PHONY: handoff handoff-reports handoff-checks clone-report

handoff: $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF_CHECKS)
	@echo "== hand-off views, reports and checks in $(HANDOFF)"
	@ls -l $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF_CHECKS)

# Stamps follow the content of each view's inputs
$(STAMPS)/handoff_lef.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb $(HANDOFF_SCRIPTS)

$(HANDOFF_CORNERS:%=$(STAMPS)/handoff_%.sha): $(STAMPS)/handoff_%.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef constraints/func.sdc $(HANDOFF_SCRIPTS)

$(STAMPS)/handoff_netlist.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef

# Abstract and timing views, each in a session of its own
$(HANDOFF)/rajah_fha.lef: $(STAMPS)/handoff_lef.sha
	@mkdir -p $(@D)
	$(call run_stage,handoff_lef,HANDOFF_VIEW=abstract HANDOFF_FILE=$@ $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_CORNERS:%=$(HANDOFF)/rajah_fha_%.lib): $(HANDOFF)/rajah_fha_%.lib: $(STAMPS)/handoff_%.sha
	@mkdir -p $(@D)
	$(call run_stage,handoff_$*,HANDOFF_VIEW=$* HANDOFF_FILE=$@ $(OPENROAD) flow/handoff.tcl)

# Layout, netlist, parasitics and constraints as the flow wrote them
$(HANDOFF)/rajah_fha.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(HANDOFF)/rajah_fha.v: $(STAMPS)/handoff_netlist.sha
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.v $@.tmp && mv $@.tmp $@

$(HANDOFF)/rajah_fha.spef: $(STAMPS)/handoff_netlist.sha
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.spef $@.tmp && mv $@.tmp $@


$(HANDOFF)/rajah_fha_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Clone and stage-balance reports of the final database
# A report is kept whatever its verdict, since the own checks judge it. A
# run that gives no figure or no verdict has not measured, and fails.
CLONE_REPORT_SCRIPT ?= scripts/check_clones.tcl
STAGE_BALANCE_SCRIPT ?= scripts/check_stage_balance.tcl

define handoff_report
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	@echo "== $(1) report from $(BUILD_DIR)/6_final.odb"
	@$(2) > $(LOGS)/handoff_$(1).log 2>&1 || true
	@grep -v -E '^\[(INFO|WARNING) |^OpenROAD |^Features |^This program |^license' $(LOGS)/handoff_$(1).log > $@.tmp || true
	@if ! grep -q '^FIGURE ' $@.tmp || ! grep -q -E '^(PASS|FAIL) $(1):' $@.tmp; then \
	    tail -n 20 $(LOGS)/handoff_$(1).log; rm -f $@.tmp; echo "== $(1) report has no figure or no verdict"; exit 1; \
	fi
	@mv $@.tmp $@
	@grep -E '^(PASS|FAIL) $(1):' $@
endef

$(STAMPS)/handoff_clones.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb $(CLONE_REPORT_SCRIPT) scripts/check_fanout.tcl

$(STAMPS)/handoff_stage_balance.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef constraints/func.sdc $(STAGE_BALANCE_SCRIPT)

$(HANDOFF)/rajah_fha_clones.rpt: $(STAMPS)/handoff_clones.sha
	$(call handoff_report,clones,CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) $(CLONE_REPORT_SCRIPT))

$(HANDOFF)/rajah_fha_stage_balance.rpt: $(STAMPS)/handoff_stage_balance.sha
	$(call handoff_report,stage_balance,CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef \
	    $(OPENROAD) $(STAGE_BALANCE_SCRIPT))

handoff-reports: $(HANDOFF_REPORTS)

clone-report: $(HANDOFF)/rajah_fha_clones.rpt


# Checks of the views
# A check keeps its result only when it passes, so that a failed or broken
# check runs again and stops make handoff every time.
define handoff_check
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	@echo "== $(1) check started at $$(date +%T)"
	@if ! $(2) > $(LOGS)/handoff_$(1).log 2>&1 || ! grep -q -E '^PASS ' $(LOGS)/handoff_$(1).log; then \
	    grep -E '^(FIGURE|PASS|FAIL|[a-z_]+: )' $(LOGS)/handoff_$(1).log | tail -n 30; \
	    echo "== $(1) check failed, see $(LOGS)/handoff_$(1).log"; exit 1; \
	fi
	@grep -E '^(FIGURE|PASS|FAIL|[a-z_]+: )' $(LOGS)/handoff_$(1).log > $@.tmp
	@mv $@.tmp $@
	@grep -E '^PASS ' $@
endef

ABSTRACT_CHECK_SCRIPT = scripts/check_abstract.tcl
MODEL_CHECK_SCRIPT = scripts/check_timing_model.tcl

$(STAMPS)/handoff_abstract_check.sha: FORCE $(HANDOFF)/rajah_fha.lef
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb $(HANDOFF)/rajah_fha.lef $(ABSTRACT_CHECK_SCRIPT)

$(HANDOFF)/rajah_fha_abstract.chk: $(STAMPS)/handoff_abstract_check.sha
	$(call handoff_check,abstract,CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_LEF=$(HANDOFF)/rajah_fha.lef \
	    $(OPENROAD) $(ABSTRACT_CHECK_SCRIPT))

# Each model is timed against the netlist and parasitics that are handed
# off, with the constraints that wrote it, in a session of its own.
$(HANDOFF_CORNERS:%=$(STAMPS)/handoff_%_model_check.sha): $(STAMPS)/handoff_%_model_check.sha: FORCE \
    $(HANDOFF)/rajah_fha_%.lib $(HANDOFF)/rajah_fha.v $(HANDOFF)/rajah_fha.spef
	@flow/stamp.sh $@ $(HANDOFF)/rajah_fha_$*.lib $(HANDOFF)/rajah_fha.v $(HANDOFF)/rajah_fha.spef \
	    $(BUILD_DIR)/handoff_$*.sdc flow/settings.tcl $(MODEL_CHECK_SCRIPT)

$(HANDOFF_CORNERS:%=$(HANDOFF)/rajah_fha_%_model.chk): $(HANDOFF)/rajah_fha_%_model.chk: $(STAMPS)/handoff_%_model_check.sha
	$(call handoff_check,model_$*,CHECK_CORNER=$(if $(filter SS,$*),slow,fast) CHECK_MODEL=$(HANDOFF)/rajah_fha_$*.lib \
	    CHECK_NETLIST=$(HANDOFF)/rajah_fha.v CHECK_SPEF=$(HANDOFF)/rajah_fha.spef CHECK_SDC=$(BUILD_DIR)/handoff_$*.sdc \
	    CHECK_REPORT=$(REPORTS)/handoff_model_$*_arcs.txt sta -no_splash -threads $(NUM_CORES) -exit $(MODEL_CHECK_SCRIPT))

handoff-checks: $(HANDOFF_CHECKS)
