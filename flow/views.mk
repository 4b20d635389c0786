# hand-off views
VIEWS = $(BUILD)/views
# VIEWS_TEST_ESTIMATE_PARASITICS=1 is for tests only: it times the views on placement estimates, without the SPEF
VIEW_SPEF = $(if $(filter 1,$(VIEWS_TEST_ESTIMATE_PARASITICS)),,$(BUILD)/6_final.spef)
VIEW_TIMING = $(VIEW_SPEF) flow/view_timing.tcl

.PHONY: views
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(if $(VIEW_SPEF),$(VIEWS)/$(DESIGN).spef) \
  $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

$(VIEWS):
	mkdir -p $@

# the final stage writes the parasitics with the database
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

# view FILE, SCRIPT, ENV, INPUTS: $(VIEWS)/FILE by flow/SCRIPT.tcl with the variables ENV, from the final database and
# the INPUTS, redone when their content changes; it fails where the tool fails or leaves the view missing or empty
define view
$(VIEWS)/$(1): $(BUILD)/views.$(1).stamp | $(VIEWS)
	rm -f $$@
	$(3) $(OPENROAD) flow/$(2).tcl > $(BUILD)/logs/views.$(1).log 2>&1 || { tail -30 $(BUILD)/logs/views.$(1).log; exit 1; }
	@test -s $$@ || { echo "$$@ is missing or empty, see $(BUILD)/logs/views.$(1).log"; exit 1; }
$(BUILD)/views.$(1).stamp: $(BUILD)/6_final.odb $(4) flow/$(2).tcl $(FLOW) FORCE | $(BUILD)/logs
	@scripts/stamp $$@ $(BUILD)/6_final.odb $(4) flow/$(2).tcl $(FLOW)
endef

$(eval $(call view,$(DESIGN).lef,view_lef))
$(eval $(call view,$(DESIGN).v,view_netlist))
$(eval $(call view,$(DESIGN)_slow.lib,view_lib,CORNER=slow,$(VIEW_TIMING) constraints/$(DESIGN)_func.sdc))
$(eval $(call view,$(DESIGN)_fast.lib,view_lib,CORNER=fast,$(VIEW_TIMING) constraints/$(DESIGN)_func.sdc))
$(eval $(call view,$(DESIGN)_func.sdc,view_sdc,MODE=func,$(VIEW_TIMING) constraints/$(DESIGN)_func.sdc))
$(eval $(call view,$(DESIGN)_shift.sdc,view_sdc,MODE=shift,$(VIEW_TIMING) constraints/$(DESIGN)_shift.sdc))

# the extracted parasitics as they are
$(VIEWS)/$(DESIGN).spef: $(BUILD)/views.$(DESIGN).spef.stamp | $(VIEWS)
	rm -f $@
	cp $(BUILD)/6_final.spef $@
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }
$(BUILD)/views.$(DESIGN).spef.stamp: $(BUILD)/6_final.spef FORCE
	@scripts/stamp $@ $(BUILD)/6_final.spef
