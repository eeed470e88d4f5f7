# Integration notes from a signed-off build

# The build folder of a signed-off run, the run's name and the commit of
# its layouts, for example
#   make integration-notes RUN=r23 NOTES_BUILD=build NOTES_COMMIT=5fa7c24
# The round trip on the RTL is read from NOTES_RTL_ROUND_TRIP, which
# make round-trip writes at the checkout's commit NOTES_RTL_COMMIT.
NOTES_BUILD ?= build
NOTES_COMMIT ?=
NOTES_WORK ?= build/notes/$(RUN)
NOTES_RTL_ROUND_TRIP ?= $(NOTES_BUILD)/sim/round_trip_run.log
NOTES_RTL_COMMIT ?= $(shell git rev-parse --short HEAD)
NOTES_TEMPLATE ?= doc/integration.rst.in
NOTES_OUT ?= doc/integration.rst
NOTES_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NOTES_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
NOTES_STA ?= sta -no_init -no_splash -threads 4 -exit

NOTES_SCRIPTS := flow/report/integration_groups.tcl
NOTES_LEVELS := tehachapi_ebc ebc_partition
NOTES_SCOPES := partition top flat
NOTES_CORNERS := SS FF
NOTES_LAYOUT := $(foreach level,$(NOTES_LEVELS),$(NOTES_WORK)/layout_$(level).dict)
NOTES_TIMING := $(foreach scope,$(NOTES_SCOPES),$(foreach corner,$(NOTES_CORNERS),$(NOTES_WORK)/timing_$(scope)_$(corner).dict))

# Files that the sessions and the notes read
NOTES_LAYOUT_INPUTS := $(foreach level,$(NOTES_LEVELS),$(NOTES_BUILD)/$(level)/6_final.odb $(NOTES_BUILD)/$(level)/views/$(level).lef)
NOTES_TIMING_INPUTS := $(foreach level,$(NOTES_LEVELS),$(NOTES_BUILD)/signoff/$(level)/layout/final.odb \
    $(NOTES_BUILD)/signoff/$(level)/layout/final.v \
    $(foreach corner,$(NOTES_CORNERS),$(NOTES_BUILD)/signoff/$(level)/parasitics/$(corner).spef)) \
  $(foreach corner,$(NOTES_CORNERS),$(NOTES_BUILD)/ebc_partition/views/ebc_partition_$(corner).lib) \
  $(foreach level,$(NOTES_LEVELS),constraints/$(level).func.sdc)
NOTES_TEXT_INPUTS := $(foreach level,$(NOTES_LEVELS),$(NOTES_BUILD)/signoff/$(level)/report.json \
    $(NOTES_BUILD)/$(level)/views/$(level)_SS.lib constraints/$(level).shift.sdc signoff/$(level).limits.toml) \
  $(NOTES_BUILD)/flat/summary.txt $(NOTES_BUILD)/signoff/check-bumps-top.log \
  $(NOTES_BUILD)/final_checks/round_trip/run.log $(NOTES_BUILD)/final_checks/scan_top/run.log \
  $(NOTES_BUILD)/final_checks/xcheck/run.log \
  $(foreach level,top partition,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
    $(NOTES_BUILD)/final_checks/clock_slew/$(level)_$(mode)_$(corner).log))) \
  signoff/tehachapi_ebc.bumps.toml $(NOTES_RTL_ROUND_TRIP) $(NOTES_TEMPLATE)

.PHONY: integration-notes

integration-notes: $(NOTES_OUT)

# Check the arguments and every input before any session starts
# The stamp changes with the arguments, so the figures of another build
# or run are taken again.
$(NOTES_WORK)/arguments: FORCE
	@test -n "$(RUN)" || { echo "integration-notes: FAIL, name the run with RUN="; exit 1; }
	@test -n "$(NOTES_COMMIT)" || { echo "integration-notes: FAIL, name the layouts' commit with NOTES_COMMIT="; exit 1; }
	@git rev-parse --quiet --verify "$(NOTES_COMMIT)^{commit}" > /dev/null \
	  || { echo "integration-notes: FAIL, $(NOTES_COMMIT) is no commit of this repository"; exit 1; }
	@missing=0; \
	for file in $(NOTES_LAYOUT_INPUTS) $(NOTES_TIMING_INPUTS) $(NOTES_TEXT_INPUTS); do \
	  if [ ! -r $$file ]; then echo "integration-notes: FAIL, missing input $$file"; missing=$$((missing + 1)); fi; \
	done; \
	[ $$missing -eq 0 ] || { echo "integration-notes: FAIL, $$missing inputs missing"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(abspath $(NOTES_BUILD)) $(RUN) $(NOTES_COMMIT) $(NOTES_PLATFORM)" > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "integration-notes: run $(RUN), commit $(NOTES_COMMIT), build $(NOTES_BUILD), inputs present"

# Read the outline, pins, supply pins and clock tree of each final database
$(NOTES_WORK)/layout_%.dict: $(NOTES_WORK)/arguments flow/report/integration_layout.tcl $(NOTES_SCRIPTS) $(NOTES_LAYOUT_INPUTS)
	@rm -f $@
	@echo "== integration-notes: layout of $*"
	@NOTES_LEVEL=$* NOTES_BUILD=$(NOTES_BUILD) NOTES_OUT=$@ $(NOTES_OPENROAD) flow/report/integration_layout.tcl 2>&1 \
	  | tee $(NOTES_WORK)/layout_$*.log | { grep --line-buffered -E '^Notes layout:' || true; }

# Time each level alone in OpenROAD and both levels flat in OpenSTA
$(NOTES_WORK)/timing_%.dict: $(NOTES_WORK)/arguments flow/report/integration_timing.tcl $(NOTES_SCRIPTS) $(NOTES_TIMING_INPUTS)
	@rm -f $@
	@echo "== integration-notes: timing of $(subst _, at ,$*)"
	@NOTES_SCOPE=$(word 1,$(subst _, ,$*)) NOTES_CORNER=$(word 2,$(subst _, ,$*)) NOTES_BUILD=$(NOTES_BUILD) \
	  NOTES_PLATFORM=$(NOTES_PLATFORM) NOTES_OUT=$@ \
	  $(if $(filter flat_%,$*),$(NOTES_STA),$(NOTES_OPENROAD)) flow/report/integration_timing.tcl 2>&1 \
	  | tee $(NOTES_WORK)/timing_$*.log | { grep --line-buffered -E '^Notes timing:' || true; }

# Fill the template with the figures, every time the target is made
$(NOTES_OUT): $(NOTES_LAYOUT) $(NOTES_TIMING) flow/report/integration_notes.tcl flow/report/rst_tables.tcl \
    $(NOTES_SCRIPTS) $(NOTES_TEXT_INPUTS) $(NOTES_WORK)/arguments FORCE
	@echo "== integration-notes: $@ from $(NOTES_TEMPLATE)"
	@NOTES_BUILD=$(NOTES_BUILD) NOTES_RUN=$(RUN) NOTES_COMMIT=$(NOTES_COMMIT) NOTES_WORK=$(NOTES_WORK) \
	  NOTES_TEMPLATE=$(NOTES_TEMPLATE) NOTES_OUT=$@ NOTES_RTL_ROUND_TRIP=$(NOTES_RTL_ROUND_TRIP) \
	  NOTES_RTL_COMMIT=$(NOTES_RTL_COMMIT) tclsh flow/report/integration_notes.tcl
