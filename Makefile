# Tehachapi-EBC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad -no_init -no_splash -exit
YOSYS ?= yosys

# Partition
PART := ebc_partition
PART_BUILD := build/$(PART)
PART_FLOW := flow/partition
PART_SETTINGS := $(PART_FLOW)/settings.tcl
PART_RTL := rtl/ebc_pkg.sv rtl/$(PART).sv
PART_SOURCES := $(sort $(wildcard rtl/*.sv))
PART_SDC := constraints/$(PART).func.sdc constraints/$(PART).shift.sdc
PART_STAGE := flow/common/kit.tcl $(PART_FLOW)/stage.tcl $(PART_SETTINGS) $(PART_SDC)
PART_ENV := DESIGN=$(PART) BUILD=$(PART_BUILD) SETTINGS=$(PART_SETTINGS) PLATFORM=$(PLATFORM)
PART_VIEWS := $(addprefix $(PART_BUILD)/views/$(PART),.lef .v .func.sdc .shift.sdc \
  $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on a change of content and never on a date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Run one OpenROAD script with its log, printing its progress lines; the
# arguments are the script, its variables and a suffix for the log's name
define openroad
	@mkdir -p $(PART_BUILD)/logs
	@echo "== $(PART): $(1)"
	@$(PART_ENV) $(2) $(OPENROAD) $(1) 2>&1 | tee $(PART_BUILD)/logs/$(notdir $(basename $(1)))$(3).log \
	  | { grep --line-buffered -E '^(Floorplan|Power|Scan|Placement|Clock|Timing|Cells|Routing|Finish|Views|Abstract|Check|Broken|Error): |^\[ERROR' || true; }
endef

.PHONY: FORCE synth-partition floorplan-partition pdn-partition global-place-partition \
  scan-partition place-partition abstract-partition check-floorplan-partition \
  check-floorplan-bad ci-flow clean-partition cts-partition global-route-partition \
  route-partition final-partition gds-partition views-partition

synth-partition: $(PART_BUILD)/1_synth.v
floorplan-partition: $(PART_BUILD)/2_floorplan.odb
pdn-partition: $(PART_BUILD)/2_pdn.odb
global-place-partition: $(PART_BUILD)/3_1_global_place.odb
scan-partition: $(PART_BUILD)/3_2_scan.odb
place-partition: $(PART_BUILD)/3_place.odb
abstract-partition: $(PART_BUILD)/$(PART).lef $(PART_BUILD)/$(PART)_SS.lib
cts-partition: $(PART_BUILD)/4_cts.odb
global-route-partition: $(PART_BUILD)/5_1_grt.odb
route-partition: $(PART_BUILD)/5_2_route.odb
final-partition: $(PART_BUILD)/6_final.odb
gds-partition: $(PART_BUILD)/6_final.gds
views-partition: $(PART_VIEWS)

# Synthesis
$(PART_BUILD)/synth.stamp: FORCE
	$(call stamp,$(PART_SOURCES) flow/common/synth.tcl $(PART_SETTINGS))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/synth.stamp
	@mkdir -p $(PART_BUILD)/logs
	@echo "== $(PART): synthesis"
	@$(PART_ENV) MACROS=fakeram_256x128 RTL="$(PART_RTL)" RTL_LIBRARY=rtl \
	  $(YOSYS) -c flow/common/synth.tcl > $(PART_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/logs/synth.log; exit 1)
	@cat $(PART_BUILD)/synth_cells.txt

# Floorplan, macros, pins, taps and scan flops
$(PART_BUILD)/floorplan.stamp: $(PART_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(PART_FLOW)/floorplan.tcl flow/common/measure.tcl flow/common/scan.tcl $(PART_STAGE))

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/floorplan.stamp
	$(call openroad,$(PART_FLOW)/floorplan.tcl)

# Power grid
$(PART_BUILD)/pdn.stamp: $(PART_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(PART_FLOW)/pdn.tcl $(PART_STAGE))

$(PART_BUILD)/2_pdn.odb: $(PART_BUILD)/pdn.stamp
	$(call openroad,$(PART_FLOW)/pdn.tcl)

# Global placement
$(PART_BUILD)/global_place.stamp: $(PART_BUILD)/2_pdn.odb FORCE
	$(call stamp,$< $(PART_FLOW)/global_place.tcl $(PART_STAGE))

$(PART_BUILD)/3_1_global_place.odb: $(PART_BUILD)/global_place.stamp
	$(call openroad,$(PART_FLOW)/global_place.tcl)

# Scan chains
$(PART_BUILD)/scan.stamp: $(PART_BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< $(PART_FLOW)/scan_stitch.tcl flow/common/scan.tcl $(PART_STAGE))

$(PART_BUILD)/3_2_scan.odb: $(PART_BUILD)/scan.stamp
	$(call openroad,$(PART_FLOW)/scan_stitch.tcl)

# Repair and legal placement, with the timing reports
$(PART_BUILD)/place.stamp: $(PART_BUILD)/3_2_scan.odb FORCE
	$(call stamp,$< $(PART_FLOW)/place.tcl $(PART_STAGE))

$(PART_BUILD)/3_place.odb: $(PART_BUILD)/place.stamp
	$(call openroad,$(PART_FLOW)/place.tcl)

# Abstract and slow-corner timing view for the top
$(PART_BUILD)/abstract.stamp: $(PART_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(PART_FLOW)/abstract.tcl $(PART_STAGE))

$(PART_BUILD)/$(PART).lef $(PART_BUILD)/$(PART)_SS.lib &: $(PART_BUILD)/abstract.stamp
	$(call openroad,$(PART_FLOW)/abstract.tcl)
	@# Link the name under which the top's flow reads the view
	@ln -sf $(PART)_SS.lib $(PART_BUILD)/$(PART)_slow.lib

# Stages after placement, with the timing of both corners
PART_ROUTE_STAGE := $(PART_STAGE) $(PART_FLOW)/corners.tcl flow/common/measure.tcl flow/common/clock_slew.tcl

# Clock tree and timing repair
$(PART_BUILD)/cts.stamp: $(PART_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(PART_FLOW)/cts.tcl $(PART_ROUTE_STAGE))

$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/cts.stamp
	$(call openroad,$(PART_FLOW)/cts.tcl)

# Global routing, repair on the routes and antenna check
$(PART_BUILD)/global_route.stamp: $(PART_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(PART_FLOW)/global_route.tcl $(PART_ROUTE_STAGE))

$(PART_BUILD)/5_1_grt.odb: $(PART_BUILD)/global_route.stamp
	$(call openroad,$(PART_FLOW)/global_route.tcl)

# Detailed routing
$(PART_BUILD)/detail_route.stamp: $(PART_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< $(PART_FLOW)/detail_route.tcl $(PART_ROUTE_STAGE))

$(PART_BUILD)/5_2_route.odb: $(PART_BUILD)/detail_route.stamp
	$(call openroad,$(PART_FLOW)/detail_route.tcl)

# Repair of the last misses on the routed database
$(PART_BUILD)/eco.stamp: $(PART_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< $(PART_FLOW)/eco.tcl flow/common/eco.tcl flow/common/eco_route.tcl $(PART_ROUTE_STAGE))

$(PART_BUILD)/5_3_eco.odb: $(PART_BUILD)/eco.stamp
	$(call openroad,$(PART_FLOW)/eco.tcl)

# Fill, final database, DEF and netlist
$(PART_BUILD)/finish.stamp: $(PART_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(PART_FLOW)/finish.tcl $(PART_ROUTE_STAGE))

$(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.def &: $(PART_BUILD)/finish.stamp
	$(call openroad,$(PART_FLOW)/finish.tcl)

# GDS from the DEF, with the platform's layer map and the cells' GDS as
# instances; the technology file names its LEFs by absolute path, because
# relative ones would count from the DEF's folder
PART_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef
PART_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_BUILD)/gds.stamp: $(PART_BUILD)/6_final.def FORCE
	$(call stamp,$<)

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/gds.stamp
	@echo "== $(PART): GDS"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(PART_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $(PART_BUILD)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(PART) -rd in_def=$(PART_BUILD)/6_final.def \
	  -rd in_files="$(PART_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/logs/gds.log; rm -f $@; exit 1)
	@grep -E '^\[(INFO|WARNING|ERROR)\] (All|No orphan|LEF Cell)' $(PART_BUILD)/logs/gds.log || true

# Hand-off views of the routed partition: abstract, netlist and SDC, then
# SPEF and Liberty for each corner, each corner in a session of its own
# Each view's header names RUN and the commit that wrote it.
PART_VIEW_ENV = VIEW_RUN=$(RUN) VIEW_COMMIT=$(shell git rev-parse --short HEAD)

$(PART_BUILD)/views.stamp: $(PART_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(PART_FLOW)/views.tcl flow/common/view_header.tcl $(PART_ROUTE_STAGE))

$(PART_VIEWS) &: $(PART_BUILD)/views.stamp
	$(call openroad,$(PART_FLOW)/views.tcl,$(PART_VIEW_ENV) VIEW_CORNER=SS,_SS)
	$(call openroad,$(PART_FLOW)/views.tcl,$(PART_VIEW_ENV) VIEW_CORNER=TT,_TT)
	$(call openroad,$(PART_FLOW)/views.tcl,$(PART_VIEW_ENV) VIEW_CORNER=FF,_FF)

# Floorplan and scan targets on the placed design
check-floorplan-partition: $(PART_BUILD)/3_place.odb
	$(call openroad,flow/check/floorplan_check.tcl,CHECK_ODB=$<)

# The same check on a copy with one SRAM turned the wrong way; this target
# must fail
check-floorplan-bad: $(PART_BUILD)/3_place.odb
	$(call openroad,flow/check/break_floorplan.tcl,CHECK_ODB=$< BAD_ODB=$(PART_BUILD)/bad/3_place.odb)
	$(call openroad,flow/check/floorplan_check.tcl,CHECK_ODB=$(PART_BUILD)/bad/3_place.odb,_bad)

# Continuous integration: the partition through global placement, scan and
# legal placement, then its constraints, macros and supplies, then the
# floorplan targets
ci-flow: $(PART_BUILD)/3_place.odb
	$(call openroad,flow/check/sdc_check.tcl,CHECK_ODB=$< CHECK_MODE=func,_func)
	$(call openroad,flow/check/sdc_check.tcl,CHECK_ODB=$< CHECK_MODE=shift,_shift)
	$(call openroad,flow/check/flow_checks.tcl,CHECK_ODB=$<)
	$(call openroad,flow/check/floorplan_check.tcl,CHECK_ODB=$<)

clean-partition:
	rm -rf $(PART_BUILD)

# Top level
-include flow/top.mk

# Simulation, models and continuous integration
-include tb/sim.mk
-include ci.mk

# Sign-off and the own checks on the final layouts
-include signoff.mk
-include flow/report/report.mk
