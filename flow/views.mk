# hand-off views
VIEWS = $(BUILD)/views
VIEW_REPORTS = $(BUILD)/reports/views
VIEW_MODES = func shift
# flow/settings.tcl gives the libraries of these two corners, which the Liberty views and the checks need
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_CHECKS = $(VIEW_REPORTS)/lef.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/lib_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/sdc_$(mode)_$(corner).txt))

# stages of the flow in order, for the digests that compare two builds
STAGES = 1_synth 1_scan 2_1_floorplan 2_2_macros 2_3_pins 2_4_grid 3_1_global 3_2_clone 3_3_chains 3_place 4_cts \
  5_route 5_1_eco 6_final
HANDOFF = $(VIEWS)/$(DESIGN).sha256 $(VIEWS)/$(DESIGN).digests.tsv

.PHONY: views check-views check-views-refuses digests
views: $(VIEW_FILES) $(VIEW_CHECKS) $(HANDOFF)
check-views: $(VIEW_CHECKS)

$(VIEWS) $(VIEW_REPORTS):
	mkdir -p $@

# the final stage writes the parasitics of each corner with the database
$(BUILD)/6_final_%.spef: $(BUILD)/6_final.odb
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

VIEW_SPEF = $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef flow/view_timing.tcl
VIEW_LIB = $(VIEW_SPEF) flow/view_transitions.tcl constraints/$(DESIGN)_func.sdc
$(eval $(call view,$(DESIGN).lef,view_lef))
$(eval $(call view,$(DESIGN).v,view_netlist))
$(eval $(call view,$(DESIGN)_slow.lib,view_lib,CORNER=slow,$(VIEW_LIB)))
$(eval $(call view,$(DESIGN)_fast.lib,view_lib,CORNER=fast,$(VIEW_LIB)))
$(eval $(call view,$(DESIGN)_func.sdc,view_sdc,MODE=func,$(VIEW_SPEF) flow/view_settings.tcl constraints/$(DESIGN)_func.sdc))
$(eval $(call view,$(DESIGN)_shift.sdc,view_sdc,MODE=shift,$(VIEW_SPEF) flow/view_settings.tcl constraints/$(DESIGN)_shift.sdc))

# the layout and the parasitics of each corner that sign-off times, as the flow wrote them
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

define spef
$(VIEWS)/$(DESIGN)_$(1).spef: $(BUILD)/views.$(DESIGN)_$(1).spef.stamp | $(VIEWS)
	cp $(BUILD)/6_final_$(1).spef $$@
$(BUILD)/views.$(DESIGN)_$(1).spef.stamp: $(BUILD)/6_final_$(1).spef FORCE
	@scripts/stamp $$@ $(BUILD)/6_final_$(1).spef
endef
$(foreach corner,slow typ fast,$(eval $(call spef,$(corner))))

# checks: the abstract against the database, the flat block from the netlist and parasitics views with the
# constraints and with the SDC views, and the Liberty views in a top against the flat block
$(VIEW_REPORTS)/lef.txt: $(VIEWS)/$(DESIGN).lef flow/view_check_lef.tcl | $(VIEW_REPORTS)
	$(OPENROAD) flow/view_check_lef.tcl > $(BUILD)/logs/views.check_lef.log 2>&1 || { tail -30 $(BUILD)/logs/views.check_lef.log; exit 1; }
	grep "^LEF PASS" $(BUILD)/logs/views.check_lef.log > $@

VIEW_FLAT = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(2).spef flow/view_flat.tcl flow/view_compare.tcl $(FLOW)
define flat
$(VIEW_REPORTS)/flat_$(1)_$(2).tsv: $(VIEW_FLAT) constraints/$(DESIGN)_$(1).sdc | $(VIEW_REPORTS)
	CORNER=$(2) SDC=constraints/$(DESIGN)_$(1).sdc PORTS=$$@ $(OPENROAD) flow/view_flat.tcl \
	  > $(BUILD)/logs/views.flat_$(1)_$(2).log 2>&1 || { tail -30 $(BUILD)/logs/views.flat_$(1)_$(2).log; exit 1; }
$(VIEW_REPORTS)/sdc_$(1)_$(2).txt: $(VIEW_REPORTS)/flat_$(1)_$(2).tsv $(VIEWS)/$(DESIGN)_$(1).sdc $(VIEW_FLAT)
	CORNER=$(2) SDC=$(VIEWS)/$(DESIGN)_$(1).sdc REFERENCE=$$< REPORT=$$@ $(OPENROAD) flow/view_flat.tcl \
	  > $(BUILD)/logs/views.sdc_$(1)_$(2).log 2>&1 || { tail -30 $(BUILD)/logs/views.sdc_$(1)_$(2).log; exit 1; }
	@grep -h "^PASS" $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat,$(mode),$(corner)))))

define model
$(VIEW_REPORTS)/lib_$(1).txt: $(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN).lef $(VIEW_REPORTS)/flat_func_$(1).tsv \
  flow/view_model.tcl flow/view_compare.tcl constraints/$(DESIGN)_func.sdc $(FLOW)
	CORNER=$(1) LIB=$$< REFERENCE=$(VIEW_REPORTS)/flat_func_$(1).tsv REPORT=$$@ $(OPENROAD) flow/view_model.tcl \
	  > $(BUILD)/logs/views.lib_$(1).log 2>&1 || { tail -30 $(BUILD)/logs/views.lib_$(1).log; exit 1; }
	@grep -h "^PASS" $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model,$(corner))))

# each check must fail on its bad input, for the reason that it prints
refuses = output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -3; test $$status -ne 0 && echo "$$output" | grep -q "$(2)"
check-views-refuses: $(VIEWS)/$(DESIGN).lef $(VIEW_REPORTS)/flat_func_slow.tsv $(VIEWS)/$(DESIGN).digests.tsv
	@$(call refuses,scripts/handoff_manifest tests/cases/handoff_stale tests/cases/handoff_stale/views/$(DESIGN).lef \
	  --out $(BUILD)/reports/refused_manifest.sha256,was not written from tests/cases/handoff_stale/6_final.odb)
	@sed '/^3_1_global\t/s/\t[0-9a-f]\{8\}/\t00000000/' $(VIEWS)/$(DESIGN).digests.tsv > $(BUILD)/reports/altered_digests.tsv
	@$(call refuses,scripts/stage_digests $(BUILD) $(STAGES) --out $(BUILD)/reports/refused_digests.tsv \
	  --against $(BUILD)/reports/altered_digests.tsv,first difference from .* at 3_1_global: hash)
	@$(call refuses,LEF=tests/cases/$(DESIGN)_topmetal2_obstruction.lef $(OPENROAD) flow/view_check_lef.tcl,LEF: obstruction on TopMetal2)
	@$(call refuses,LEF=tests/cases/$(DESIGN)_missing_pin.lef $(OPENROAD) flow/view_check_lef.tcl,LEF: pin ring_out missing)
	@$(call refuses,CORNER=slow LIB=tests/cases/$(DESIGN)_slow_late_setup.lib REFERENCE=$(VIEW_REPORTS)/flat_func_slow.tsv \
	  REPORT=$(VIEW_REPORTS)/refused_lib_slow.txt $(OPENROAD) flow/view_model.tcl,ch_data\[5\] setup)

# the stage digests of the final database, and the manifest of the hand-off set, which refuses a view that
# was written from another database than the final one of this build; both are remade on every call
digests: $(VIEWS)/$(DESIGN).digests.tsv
$(VIEWS)/$(DESIGN).digests.tsv: $(BUILD)/6_final.odb scripts/stage_digests FORCE | $(VIEWS)
	scripts/stage_digests $(BUILD) $(STAGES) --out $@ --header "content hash and main figures of each stage's database, generated by scripts/stage_digests (make digests)"
$(VIEWS)/$(DESIGN).sha256: $(VIEW_FILES) $(VIEW_CHECKS) scripts/handoff_manifest FORCE | $(VIEWS)
	scripts/handoff_manifest $(BUILD) $(VIEW_FILES) --out $@
