# Rajah-FHA hand-off views

HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS FF
HANDOFF_SCRIPTS = flow/settings.tcl flow/physical.tcl flow/setup.tcl flow/handoff.tcl
HANDOFF_FILES = $(addprefix $(HANDOFF)/rajah_fha,.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef _func.sdc _shift.sdc _clones.txt)

.PHONY: handoff clone-report

handoff: $(HANDOFF_FILES)
	@echo "== hand-off views in $(HANDOFF)"
	@ls -l $(HANDOFF_FILES)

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

# Clone report of the final database
# The own check writes the report before its verdict, so the report is
# kept when the check fails, and only a missing report stops make.
$(STAMPS)/handoff_clones.sha: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/6_final.odb scripts/check_clones.tcl scripts/check_fanout.tcl flow/scan.tcl

$(HANDOFF)/rajah_fha_clones.txt: $(STAMPS)/handoff_clones.sha
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	-CLONE_REPORT=$@ CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_clones.tcl > $(LOGS)/handoff_clones.log 2>&1
	@grep -E '^(PASS|FAIL) clones' $(LOGS)/handoff_clones.log
	@test -s $@

clone-report: $(HANDOFF)/rajah_fha_clones.txt

$(HANDOFF)/rajah_fha_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
