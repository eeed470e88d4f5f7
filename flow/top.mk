# Top-level flow: tehachapi_ebc

TOP_BUILD ?= build/tehachapi_ebc
TOP_FLOW := flow/top
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_PERIOD ?= 941
TOP_RTL ?= rtl/ebc_pkg.sv $(filter-out rtl/ebc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/tehachapi_ebc.func.sdc
TOP_PLACE_DENSITY ?= 0.60
TOP_MIN_ROUTING_LAYER ?= M2
TOP_MAX_ROUTING_LAYER ?= M7

# Partition views: by default the routed partition's hand-off views (its
# abstract and one timing view a corner); with TOP_PART_VIEWS=placed the
# placed partition's abstract and slow-corner view, and with
# TOP_PART_VIEWS=stub a provisional abstract made from the partition's
# ports, for work on the top before the partition has run
TOP_PART_VIEWS ?= routed
TOP_PART_BUILD ?= build/ebc_partition
ifeq ($(TOP_PART_VIEWS),stub)
TOP_PART_LEF := $(TOP_BUILD)/stub/ebc_partition.lef
TOP_PART_LIB := $(TOP_BUILD)/stub/ebc_partition.lib
TOP_PART_LIB_FF ?=
else ifeq ($(TOP_PART_VIEWS),placed)
TOP_PART_LEF := $(TOP_PART_BUILD)/ebc_partition.lef
TOP_PART_LIB := $(TOP_PART_BUILD)/ebc_partition_slow.lib
TOP_PART_LIB_FF ?=
else
TOP_PART_LEF := $(TOP_PART_BUILD)/views/ebc_partition.lef
TOP_PART_LIB := $(TOP_PART_BUILD)/views/ebc_partition_SS.lib
TOP_PART_LIB_FF ?= $(TOP_PART_BUILD)/views/ebc_partition_FF.lib
endif

TOP_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_PLATFORM=$(TOP_PLATFORM) TOP_PERIOD=$(TOP_PERIOD) \
  TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) \
  TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB) TOP_PART_LIB_FF=$(TOP_PART_LIB_FF) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  TOP_MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) TOP_MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

# Run one stage with its log
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "== top: $(1)"
	@$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
	@grep -E '^(Placed|Die|Rows|Bank|Region|Power|Spine|Partition|Scan|scan_stitch|Port|WNS|TNS|Failing|Worst|Design area|worst slack|Clock:|Timing:|Routing:|Finish:)' \
	  $(TOP_BUILD)/logs/$(1).log || true
endef

.PHONY: synth-top floorplan-top pdn-top place-top report-top check-floorplan-top check-floorplan-top-bad \
  cts-top global-route-top route-top eco-top final-top

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_2_pdn.odb
place-top: $(TOP_BUILD)/3_4_place.odb
report-top: $(TOP_BUILD)/reports/place_timing.txt
cts-top: $(TOP_BUILD)/4_cts.odb
global-route-top: $(TOP_BUILD)/5_1_grt_rerouted.odb
route-top: $(TOP_BUILD)/5_2_route.odb
eco-top: $(TOP_BUILD)/5_4_eco.odb
final-top: $(TOP_BUILD)/6_final.gds

# Each stage reruns when the content of its inputs changes, through a stamp
# that holds their hash (the stamp macro of the main Makefile)
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_FLOW)/synth.tcl)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@echo "== top: synthesis"
	@$(TOP_ENV) yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/synth.log; exit 1)
	@cat $(TOP_BUILD)/synth_cells.txt

$(TOP_BUILD)/stub/ebc_partition.lef $(TOP_BUILD)/stub/ebc_partition.lib: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/partition_stub.tcl
	@tclsh $(TOP_FLOW)/partition_stub.tcl $(TOP_BUILD)/ebc_partition_ports.v $(TOP_BUILD)/stub

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SDC) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/setup.tcl flow/common/kit.tcl flow/common/scan.tcl)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/setup.tcl)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_stage,pdn)

$(TOP_BUILD)/global.stamp: $(TOP_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/setup.tcl)

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/global.stamp
	$(call top_stage,global_place)

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/3_1_global.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl)

$(TOP_BUILD)/3_2_scan.odb: $(TOP_BUILD)/scan.stamp
	$(call top_stage,scan)

$(TOP_BUILD)/resize.stamp: $(TOP_BUILD)/3_2_scan.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/resize.tcl $(TOP_SDC))

$(TOP_BUILD)/3_3_resize.odb: $(TOP_BUILD)/resize.stamp
	$(call top_stage,resize)

$(TOP_BUILD)/detail.stamp: $(TOP_BUILD)/3_3_resize.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/detail_place.tcl)

$(TOP_BUILD)/3_4_place.odb: $(TOP_BUILD)/detail.stamp
	$(call top_stage,detail_place)

$(TOP_BUILD)/reports/place_timing.txt: $(TOP_BUILD)/3_4_place.odb $(TOP_FLOW)/report.tcl
	$(call top_stage,report)

# Stages after placement read both corners and the partition's views
TOP_ROUTE_STAGE = $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/setup.tcl flow/common/kit.tcl $(TOP_SDC) \
  $(TOP_PART_LIB) $(TOP_PART_LIB_FF)

# Clock tree and timing repair
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_4_place.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts)

# Global routing and congestion over the bank stack, saved with the
# route's segments; then the tree's balance, repair and antennas on that
# route
$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_1_grt_routes.odb $(TOP_BUILD)/5_1_grt_routes.segments &: $(TOP_BUILD)/global_route.stamp
	$(call top_stage,global_route)

$(TOP_BUILD)/route_repair.stamp: $(TOP_BUILD)/5_1_grt_routes.odb $(TOP_BUILD)/5_1_grt_routes.segments FORCE
	$(call stamp,$(TOP_BUILD)/5_1_grt_routes.odb $(TOP_BUILD)/5_1_grt_routes.segments $(TOP_FLOW)/route_repair.tcl \
	  $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/drive_nets.tcl flow/common/clock_slew.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/route_repair.stamp
	$(call top_stage,route_repair)

# A full route of the repaired netlist, whose guides the detailed router
# takes
$(TOP_BUILD)/global_reroute.stamp: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/global_reroute.tcl $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_1_grt_rerouted.odb: $(TOP_BUILD)/global_reroute.stamp
	$(call top_stage,global_reroute)

# Detailed routing
$(TOP_BUILD)/detail_route.stamp: $(TOP_BUILD)/5_1_grt_rerouted.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/detail_route.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/detail_route.stamp
	$(call top_stage,detail_route)

# Repair on the routed database
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/drive_nets.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/routing.tcl \
	  flow/common/clock_slew.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
	  $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_stage,eco)

# Second repair pass on the first pass's routes, extracted
$(TOP_BUILD)/eco_extract.stamp: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/eco_extract.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/eco_extract.stamp
	$(call top_stage,eco_extract)

$(TOP_BUILD)/eco_again.stamp: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef FORCE
	$(call stamp,$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_FLOW)/eco_again.tcl $(TOP_FLOW)/eco.tcl \
	  $(TOP_FLOW)/drive_nets.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/routing.tcl flow/common/clock_slew.tcl \
	  flow/common/eco.tcl flow/common/eco_route.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/eco_again.stamp
	$(call top_stage,eco_again)

# Fill, final database, DEF and GDS
$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/5_4_eco.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/finish.tcl $(TOP_ROUTE_STAGE))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def &: $(TOP_BUILD)/finish.stamp
	$(call top_stage,finish)

# GDS from the DEF, with the cells' and the partition's GDS merged in. The
# technology file names its LEFs by absolute path, since relative ones
# would count from the DEF's folder. The banks come as empty cells.
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram7_64x256.lef $(TOP_PART_LEF)
TOP_PART_GDS ?= $(TOP_PART_BUILD)/6_final.gds
TOP_GDS_CELLS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PART_GDS)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.def $(TOP_PART_GDS) FORCE
	$(call stamp,$< $(TOP_PART_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	@echo "== top: GDS"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(TOP_PLATFORM)/KLayout/asap7.lyt > $(TOP_BUILD)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tehachapi_ebc \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1)
	@grep -E '^\[(INFO|WARNING|ERROR)\] (All|No orphan|LEF Cell)' $(TOP_BUILD)/logs/gds.log || true

# Floorplan check on the placed database, and the same check on a copy
# with one partition off its grid and one bank turned; that target must fail
check-floorplan-top: $(TOP_BUILD)/3_4_place.odb
	@$(TOP_ENV) TOP_CHECK_ODB=$(TOP_BUILD)/3_4_place.odb $(TOP_OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

check-floorplan-top-bad: $(TOP_BUILD)/3_4_place.odb
	@$(TOP_ENV) TOP_CHECK_ODB=$(TOP_BUILD)/3_4_place.odb TOP_BAD_ODB=$(TOP_BUILD)/bad/3_4_place.odb \
	  $(TOP_OPENROAD) $(TOP_FLOW)/break_floorplan.tcl
	@$(TOP_ENV) TOP_CHECK_ODB=$(TOP_BUILD)/bad/3_4_place.odb $(TOP_OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

# Hand-off views from the final database: Liberty and SPEF for each
# corner, each corner in a session of its own, the netlist and abstract
# with the slow corner, then the constraints of each mode. Each view's
# header names RUN and the commit that wrote it; the GDS is linked.
RUN ?= unnamed
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/tehachapi_ebc,.lef .v .func.sdc .shift.sdc \
  $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))
TOP_VIEW_SDC := constraints/tehachapi_ebc.func.sdc constraints/tehachapi_ebc.shift.sdc
TOP_PART_LIB_TT ?= $(TOP_PART_BUILD)/views/ebc_partition_TT.lib
TOP_VIEW_ENV = VIEW_RUN=$(RUN) VIEW_COMMIT=$(shell git rev-parse --short HEAD) TOP_PART_LIB_TT=$(TOP_PART_LIB_TT)

# Run one views session with its log; the arguments are its variables
# and the log's suffix
define top_view
	@mkdir -p $(TOP_BUILD)/logs
	@echo "== top: views $(2)"
	@$(TOP_ENV) $(TOP_VIEW_ENV) $(1) $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_BUILD)/logs/views_$(2).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/views_$(2).log; exit 1)
	@grep -E '^(Views|Timing):' $(TOP_BUILD)/logs/views_$(2).log || true
endef

.PHONY: views-top bumps-top check-bumps-top check-bumps-top-bad

views-top: $(TOP_VIEWS)

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/views.tcl flow/common/view_header.tcl $(TOP_ROUTE_STAGE) $(TOP_VIEW_SDC) \
	  $(TOP_PART_LIB_TT))

$(TOP_VIEWS) &: $(TOP_BUILD)/views.stamp
	$(call top_view,VIEW_CORNER=SS,SS)
	$(call top_view,VIEW_CORNER=TT,TT)
	$(call top_view,VIEW_CORNER=FF,FF)
	$(call top_view,VIEW_MODE=func TOP_SDC=constraints/tehachapi_ebc.func.sdc,func)
	$(call top_view,VIEW_MODE=shift TOP_SDC=constraints/tehachapi_ebc.shift.sdc,shift)
	@test -f $(TOP_BUILD)/6_final.gds || (echo "views: no GDS at $(TOP_BUILD)/6_final.gds"; exit 1)
	@ln -sfn ../6_final.gds $(TOP_VIEWS_DIR)/tehachapi_ebc.gds

# Supply bumps for the drop analysis, listed from the M9 straps of the
# final database into the sign-off configuration's included file
TOP_BUMPS ?= signoff/tehachapi_ebc.bumps.toml
TOP_BUMPS_BUILD := $(TOP_BUILD)/bumps

define top_bumps
	@mkdir -p $(TOP_BUILD)/logs
	@BUMPS_ODB=$(TOP_BUILD)/6_final.odb BUMPS_OUT=$(1) $(TOP_OPENROAD) $(TOP_FLOW)/bumps.tcl \
	  > $(TOP_BUILD)/logs/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/bumps.log; exit 1)
	@grep '^Bumps: ' $(TOP_BUILD)/logs/bumps.log
endef

bumps-top: $(TOP_BUILD)/6_final.odb
	$(call top_bumps,$(TOP_BUMPS))

# Compare a list with the one listed afresh; the argument is the list
define compare_bumps
if cmp -s $(1) $(TOP_BUMPS_BUILD)/tehachapi_ebc.bumps.toml; then \
  echo "check-bumps-top: PASS, $(1) equals the list from $(TOP_BUILD)/6_final.odb"; \
else \
  diff $(1) $(TOP_BUMPS_BUILD)/tehachapi_ebc.bumps.toml | head -6 | cut -c 1-160; \
  echo "check-bumps-top: FAIL, $(1) differs from the list from $(TOP_BUILD)/6_final.odb; run make bumps-top"; \
  false; \
fi
endef

# The committed list must equal one listed afresh
check-bumps-top: $(TOP_BUILD)/6_final.odb
	$(call top_bumps,$(TOP_BUMPS_BUILD)/tehachapi_ebc.bumps.toml)
	@$(call compare_bumps,$(TOP_BUMPS))

# The same check on a copy with one point moved by 0.1 um; passes only
# when the check fails
check-bumps-top-bad: $(TOP_BUILD)/6_final.odb
	$(call top_bumps,$(TOP_BUMPS_BUILD)/tehachapi_ebc.bumps.toml)
	@sed '0,/13\.600\]/s//13.700]/' $(TOP_BUMPS) > $(TOP_BUMPS_BUILD)/bad.toml
	@! cmp -s $(TOP_BUMPS) $(TOP_BUMPS_BUILD)/bad.toml || (echo "check-bumps-top-bad: FAIL, no point was moved"; exit 1)
	@if ( $(call compare_bumps,$(TOP_BUMPS_BUILD)/bad.toml) ) > $(TOP_BUMPS_BUILD)/bad.log 2>&1; then \
	  cat $(TOP_BUMPS_BUILD)/bad.log; echo "check-bumps-top-bad: FAIL, the check passed the moved point"; exit 1; \
	elif grep -q '^check-bumps-top: FAIL' $(TOP_BUMPS_BUILD)/bad.log; then \
	  cut -c 1-100 $(TOP_BUMPS_BUILD)/bad.log; \
	  echo "check-bumps-top-bad: PASS, the check failed on the moved point as expected"; \
	else \
	  cat $(TOP_BUMPS_BUILD)/bad.log; echo "check-bumps-top-bad: FAIL, the check did not run"; exit 1; \
	fi
