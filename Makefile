DESIGN ?= scr
BUILD ?= build/$(DESIGN)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export DESIGN THREADS RTL_FILES
export BUILD_DIR = $(BUILD)

YOSYS = yosys -q
OPENROAD = openroad -exit -no_init
FLOW = flow/settings.tcl flow/open.tcl
TIMING = flow/timing.tcl constraints/scr_func.sdc

.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan macros pins grid place report cts route final gds check-floorplan ci signoff clean FORCE

all: final views

# stage NAME, SCRIPT, INPUT, EXTRA: $(BUILD)/NAME.odb from flow/SCRIPT.tcl reading $(BUILD)/INPUT,
# redone when the content of its script, settings, input or extra files changes
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$(OPENROAD) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^macro \|^scan chain\|^scan flops\|^cloned registers" $(BUILD)/logs/$(1).log || true
$(BUILD)/$(1).stamp: $(BUILD)/$(3) flow/$(2).tcl $(FLOW) $(4) FORCE | $(BUILD)/logs
	@scripts/stamp $$@ $(BUILD)/$(3) flow/$(2).tcl $(FLOW) $(4)
endef

$(BUILD)/logs:
	mkdir -p $@

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(YOSYS) -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	@grep -h "Chip area" $(BUILD)/reports/synth_stat.txt $(BUILD)/reports/synth_stat_unbuffered.txt
$(BUILD)/1_synth.stamp: flow/synth.tcl flow/abc.script flow/clock_gate.v flow/settings.tcl $(RTL_FILES) FORCE | $(BUILD)/logs
	@scripts/stamp $@ flow/synth.tcl flow/abc.script flow/clock_gate.v flow/settings.tcl $(RTL_FILES)

$(eval $(call stage,1_scan,scan,1_synth.v))
$(eval $(call stage,2_1_floorplan,floorplan,1_scan.odb))
$(eval $(call stage,2_2_macros,macros,2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins,2_2_macros.odb))
$(eval $(call stage,2_4_grid,pdn,2_3_pins.odb))
$(eval $(call stage,3_1_global,global_place,2_4_grid.odb,$(TIMING)))
$(eval $(call stage,3_2_clone,clone,3_1_global.odb))
$(eval $(call stage,3_3_chains,scan_chains,3_2_clone.odb,$(TIMING)))
$(eval $(call stage,3_place,detail_place,3_3_chains.odb,$(TIMING) flow/repair.tcl))
$(eval $(call stage,4_cts,cts,3_place.odb,$(TIMING) flow/gates.tcl flow/repair.tcl))
$(eval $(call stage,5_route,route,4_cts.odb,$(TIMING)))
$(eval $(call stage,5_1_eco,eco,5_route.odb,$(TIMING) flow/extract.tcl flow/gates.tcl flow/repair.tcl))
$(eval $(call stage,6_final,final,5_1_eco.odb,flow/extract.tcl))

# layout from the routed DEF with the kit's cell and memory GDS
$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.stamp
	DEF=$(BUILD)/6_final.def GDS=$@ klayout -zz -r flow/gds.py > $(BUILD)/logs/6_final.gds.log 2>&1 || { tail -30 $(BUILD)/logs/6_final.gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/6_final.gds.log
$(BUILD)/6_final.gds.stamp: $(BUILD)/6_final.odb flow/gds.py FORCE | $(BUILD)/logs
	@scripts/stamp $@ $(BUILD)/6_final.odb flow/gds.py

# timing, electrical and setup reports of a placed stage, with a picture
define report
$(BUILD)/reports/$(1).summary.txt: $(BUILD)/$(1).report.stamp
	STAGE=$(1) $(OPENROAD) flow/report.tcl > $(BUILD)/logs/$(1).report.log 2>&1 || { tail -30 $(BUILD)/logs/$(1).report.log; exit 1; }
	DEF=$(BUILD)/$(1).def PNG=$(BUILD)/reports/$(1).png QT_QPA_PLATFORM=offscreen klayout -zz -r flow/image.py
	@cat $$@
$(BUILD)/$(1).report.stamp: $(BUILD)/$(1).odb flow/report.tcl flow/image.py $(FLOW) $(TIMING) FORCE
	@scripts/stamp $$@ $(BUILD)/$(1).odb flow/report.tcl flow/image.py $(FLOW) $(TIMING)
endef
$(eval $(call report,3_place))
$(eval $(call report,4_cts))
$(eval $(call report,6_final))

# workload activity of the synthesized netlist, and the power of a stage at the typical corner with it
ACTIVITY_INPUTS = $(BUILD)/1_synth.v scripts/workload_activity tb/scr_tb.sv tb/sg13g2_slgcp_1.sv tests/cases/workload.vec design.json
$(BUILD)/activity/1_synth.saif: $(BUILD)/activity/1_synth.stamp
	scripts/workload_activity $(BUILD)/1_synth.v $@ > $(BUILD)/logs/activity.log 2>&1 || { tail -30 $(BUILD)/logs/activity.log; exit 1; }
	@tail -1 $(BUILD)/logs/activity.log
$(BUILD)/activity/1_synth.stamp: $(ACTIVITY_INPUTS) FORCE | $(BUILD)/logs
	@mkdir -p $(BUILD)/activity
	@scripts/stamp $@ $(ACTIVITY_INPUTS)

define power
$(BUILD)/reports/$(1).power.txt: $(BUILD)/$(1).power.stamp
	DB=$(BUILD)/$(1).odb SPEF=$(2) ACTIVITY=$(BUILD)/activity/1_synth.saif $(OPENROAD) flow/power.tcl > $(BUILD)/logs/$(1).power.log 2>&1 || { tail -30 $(BUILD)/logs/$(1).power.log; exit 1; }
	@grep "^power:" $(BUILD)/logs/$(1).power.log | tee $$@
$(BUILD)/$(1).power.stamp: $(BUILD)/$(1).odb $(2) $(BUILD)/activity/1_synth.saif flow/power.tcl $(FLOW) constraints/scr_func.sdc FORCE
	@scripts/stamp $$@ $(BUILD)/$(1).odb $(2) $(BUILD)/activity/1_synth.saif flow/power.tcl $(FLOW) constraints/scr_func.sdc
endef
$(eval $(call power,3_place,))
$(eval $(call power,4_cts,))
$(eval $(call power,6_final,$(BUILD)/6_final_typ.spef))

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_1_floorplan.odb
macros: $(BUILD)/2_2_macros.odb
pins: $(BUILD)/2_3_pins.odb
grid: $(BUILD)/2_4_grid.odb
place: $(BUILD)/3_place.odb
report: $(BUILD)/reports/3_place.summary.txt $(BUILD)/reports/3_place.power.txt
cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts.summary.txt $(BUILD)/reports/4_cts.power.txt
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/reports/6_final.summary.txt $(BUILD)/reports/6_final.power.txt
gds: $(BUILD)/6_final.gds

# floorplan and scan targets on the placed design and on a settings file
SETTINGS ?= flow/settings.tcl
check-floorplan: $(BUILD)/3_place.odb
	SETTINGS=$(SETTINGS) STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

ci:
	scripts/ci

# the whole sign-off and the own checks, from the sources to GDS; the own checks run whatever the verdict.
# The stage digests name the first stage at which this build leaves the database of the committed views,
# which [[rebuilt]] then fails
signoff: final views check-views-refuses latency-check
	scripts/machine > $(BUILD)/reports/machine.txt
	-scripts/stage_digests $(BUILD) $(STAGES) --out $(BUILD)/reports/digests.tsv --against views/$(DESIGN).digests.tsv
	signoff run signoff/$(DESIGN).toml --record; status=$$?; $(MAKE) own-checks && exit $$status

clean:
	rm -rf $(BUILD)

# own checks: scan shift, four-state reset, clocks, utilisation, TopMetal2
include scripts/checks.mk

# hand-off views
include flow/views.mk

# timing simulation of the final netlist
include scripts/latency.mk

# equivalence proofs of the mutants that change no port
include formal/formal.mk

# size by unit, placed area by group, placement picture by unit, pin table, model figures and SRAM tie
# cells of the integration notes
.PHONY: unit-size placed-area unit-picture pin-table model-table sram-ties
unit-size: | $(BUILD)/logs
	$(YOSYS) -l $(BUILD)/logs/unit_size.log -c scripts/unit_size.tcl
	@cat $(BUILD)/reports/unit_size.txt
placed-area: | $(BUILD)/logs
	STAGE=$(STAGE) $(OPENROAD) scripts/placed_area.tcl > $(BUILD)/logs/$(STAGE).placed_area.log 2>&1 || { tail -30 $(BUILD)/logs/$(STAGE).placed_area.log; exit 1; }
	@cat $(BUILD)/reports/$(STAGE).placed_area.txt
unit-picture:
	DEF=$(BUILD)/3_place.def PNG=runs/place-units.png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/unit_picture.py
pin-table:
	@test -n "$(RUN)" || { echo "RUN must name the run that made the LEF view"; exit 1; }
	scripts/pin_table.py $(VIEWS)/$(DESIGN).lef "$(RUN)"
model-table:
	@test -n "$(RUN)" || { echo "RUN must name the run that made the Liberty views"; exit 1; }
	scripts/model_table.py $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib --run "$(RUN)"
sram-ties: | $(BUILD)/logs
	STAGE=6_final $(OPENROAD) scripts/sram_ties.tcl > $(BUILD)/logs/sram_ties.log 2>&1 || { tail -30 $(BUILD)/logs/sram_ties.log; exit 1; }
	@grep "^sram_ties" $(BUILD)/logs/sram_ties.log
