# txdfe: stages after placement, included from the Makefile

VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/txdfe_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/txdfe_$(mode).sdc) \
	$(VIEW_DIR)/txdfe.lef $(VIEW_DIR)/txdfe.v $(VIEW_DIR)/txdfe.spef $(VIEW_DIR)/txdfe.gds

.PHONY: stitch cts route finish views scan-sim test-scan-sim fourstate-gates

$(BUILD_DIR)/stitch.hash: FORCE
	@$(call hash_inputs,flow/settings.tcl flow/stitch.tcl flow/load.tcl constraints/func.sdc constraints/crossings.tcl)

$(BUILD_DIR)/cts.hash: FORCE
	@$(call hash_inputs,flow/settings.tcl flow/cts.tcl flow/dpd_room.tcl constraints/func.sdc constraints/crossings.tcl)

$(BUILD_DIR)/route.hash: FORCE
	@$(call hash_inputs,flow/settings.tcl flow/route.tcl flow/dpd_room.tcl constraints/func.sdc constraints/crossings.tcl)

$(BUILD_DIR)/finish.hash: FORCE
	@$(call hash_inputs,flow/settings.tcl flow/finish.tcl flow/picture.py constraints/func.sdc constraints/crossings.tcl)

$(BUILD_DIR)/views.hash: FORCE
	@$(call hash_inputs,flow/settings.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/crossings.tcl)

# Scan chains stitched by location
stitch: $(BUILD_DIR)/3_stitch.odb
$(BUILD_DIR)/3_stitch.odb: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/stitch.hash
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOG_DIR)/3_stitch.log
$(BUILD_DIR)/3_stitch.v $(REPORT_DIR)/scan_chains.txt: $(BUILD_DIR)/3_stitch.odb

# Four-state reset run of the routed netlist, and without reset, which must fail
fourstate-gates: $(BUILD_DIR)/6_final.v
	NETLIST=$< bash tests/fourstate/run.sh --selftest

# Shift through every chain, and the same with one link cut, which must fail
scan-sim: $(BUILD_DIR)/3_stitch.v
	tests/scan/run.sh

test-scan-sim: $(BUILD_DIR)/3_stitch.v
	mkdir -p $(BUILD_DIR)/scan
	if tests/scan/run.sh --broken > $(BUILD_DIR)/scan/broken.txt; then \
		cat $(BUILD_DIR)/scan/broken.txt; echo "the scan simulation passed a netlist with a cut chain"; exit 1; fi
	cat $(BUILD_DIR)/scan/broken.txt
	test "$$(awk '/^chain/ && /FAIL/ {print $$2}' $(BUILD_DIR)/scan/broken.txt)" = 0
	@echo "the scan simulation caught the cut link in chain 0 and passed the others"

# Clock tree and timing repair
cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_stitch.odb $(BUILD_DIR)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

# Global and detailed routing
route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/route.hash
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# Fill, final database, netlist, DEF, SPEF, GDS and picture
finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/finish.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_finish.log
$(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

# Hand-off views, one session for each corner and mode
views: $(VIEWS)
$(VIEW_DIR)/txdfe_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views.hash
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
$(VIEW_DIR)/txdfe_%.sdc: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views.hash
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
$(VIEW_DIR)/txdfe.lef $(VIEW_DIR)/txdfe.v: $(VIEW_DIR)/txdfe_func.sdc
$(VIEW_DIR)/txdfe.spef: $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D) && cp $(BUILD_DIR)/6_final.spef $@
$(VIEW_DIR)/txdfe.gds: $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D) && cp $(BUILD_DIR)/6_final.gds $@
