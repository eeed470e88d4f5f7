# Own checks on the final layouts and netlists

FINAL_BUILD ?= build/final_checks
FINAL_PART_ODB ?= build/ebc_partition/6_final.odb
FINAL_TOP_ODB ?= build/tehachapi_ebc/6_final.odb
FINAL_PART_CHAINS ?= $(dir $(FINAL_PART_ODB))scan_chains.txt
FINAL_TOP_CHAINS ?= $(dir $(FINAL_TOP_ODB))scan_chains.txt
FINAL_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
FINAL_JOBS ?= 4

FINAL_PART_NETLIST := $(FINAL_BUILD)/scan_partition/ebc_partition.v
FINAL_TOP_NETLIST := $(FINAL_BUILD)/scan_top/tehachapi_ebc.v
FINAL_GATES := $(FINAL_BUILD)/gate_models.v
FINAL_MODELS = $(CHECK_BUILD)/cells.v $(CHECK_MODELS) $(FINAL_GATES)

# The scan rules of the own checks, pointed at the final databases and at
# folders of their own
FINAL_SCAN = SCAN_PART_ODB=$(FINAL_PART_ODB) SCAN_PART_CHAINS=$(FINAL_PART_CHAINS) \
  SCAN_PART_DIR=$(FINAL_BUILD)/scan_partition SCAN_TOP_ODB=$(FINAL_TOP_ODB) \
  SCAN_TOP_CHAINS=$(FINAL_TOP_CHAINS) SCAN_TOP_DIR=$(FINAL_BUILD)/scan_top \
  SCAN_BAD_DIR=$(FINAL_BUILD)/scan_bad SCAN_JOBS=$(FINAL_JOBS) SCAN_MODELS="$(FINAL_MODELS)"

.PHONY: final-netlists scan-final scan-final-bad xcheck-final xcheck-final-bad \
  round-trip-final round-trip-final-bad layout-final layout-final-bad clock-slew-final clock-slew-final-bad

# Netlists of the final databases
# The netlists are written again whenever a database or its path changes,
# since a netlist left from another database can be newer than the one
# asked for.
$(FINAL_BUILD)/databases.stamp: FORCE
	$(call stamp,$(FINAL_PART_ODB) $(FINAL_TOP_ODB) $(FINAL_PART_CHAINS) $(FINAL_TOP_CHAINS))

$(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST): $(FINAL_BUILD)/databases.stamp

# Models for the clock gates and fill cells of the netlists
# Repair moves the clock gates to other Vts, and only ICGx1_ASAP7_75t_R has
# a model, so every other gate gets a renamed copy of it. Fill cells have
# no function and get empty modules.
final-netlists:
	@mkdir -p $(FINAL_BUILD)
	@$(MAKE) --no-print-directory $(FINAL_SCAN) $(CHECK_BUILD)/cells.v $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST)
	@{ grep -ho '^ *\(ICG\|FILLER\|DECAP\)[A-Za-z0-9_]* ' $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST) || true; } \
	  | sort -u | while read master; do \
	    case $$master in \
	      ICGx1_ASAP7_75t_R) ;; \
	      ICG*) sed "s/ICGx1_ASAP7_75t_R/$$master/" tb/models/ICGx1_ASAP7_75t_R.sv ;; \
	      *) echo "module $$master; endmodule" ;; \
	    esac; \
	  done > $(FINAL_GATES).new
	@if cmp -s $(FINAL_GATES).new $(FINAL_GATES); then rm $(FINAL_GATES).new; else mv $(FINAL_GATES).new $(FINAL_GATES); fi
	@echo "Models: $$(grep '^module' $(FINAL_GATES) | cut -d '(' -f 1 | cut -d ';' -f 1 | cut -c 8- | tr '\n' ' ')"

# Scan shift through every chain of both levels
scan-final: final-netlists
	@$(MAKE) --no-print-directory $(FINAL_SCAN) scan-sim-partition scan-sim-top

# The partition's scan simulation with chain 2 one flop short; passes only
# when the simulation fails
scan-final-bad: final-netlists
	@$(MAKE) --no-print-directory $(FINAL_SCAN) scan-sim-bad

# Four-state reset simulation of both levels
xcheck-final: final-netlists
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(FINAL_BUILD)/xcheck \
	  XCHECK_SOURCES="$(FINAL_MODELS) $(FINAL_TOP_NETLIST) $(FINAL_PART_NETLIST)"

# The reset check on a copy of the top netlist in which u_part_ne's rst_n
# pin is left open; passes only when the check finds that partition's pins
# unknown
FINAL_XCHECK_BAD := $(FINAL_BUILD)/xcheck_bad

xcheck-final-bad: final-netlists
	@rm -rf $(FINAL_XCHECK_BAD)
	@mkdir -p $(FINAL_XCHECK_BAD)
	@awk '/^ *ebc_partition u_part_ne \(/ { part = 1 } \
	  part && /\.rst_n\(/ { sub(/\.rst_n\([^)]*\)/, ".rst_n()") } \
	  part && /\);/ { part = 0 } { print }' $(FINAL_TOP_NETLIST) > $(FINAL_XCHECK_BAD)/tehachapi_ebc.v
	@test "$$(grep -c '\.rst_n()' $(FINAL_XCHECK_BAD)/tehachapi_ebc.v)" -eq 1 \
	  || (echo "xcheck-final-bad: FAIL, rst_n of u_part_ne not found in $(FINAL_TOP_NETLIST)"; exit 1)
	@echo "== xcheck-final-bad: reset check on the final netlists with rst_n of u_part_ne open"
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(FINAL_XCHECK_BAD) \
	    XCHECK_SOURCES="$(FINAL_MODELS) $(FINAL_XCHECK_BAD)/tehachapi_ebc.v $(FINAL_PART_NETLIST)" \
	    > $(FINAL_XCHECK_BAD)/make.log 2>&1; then \
	  tail -5 $(FINAL_XCHECK_BAD)/make.log; echo "xcheck-final-bad: FAIL, the reset check passed the open reset"; exit 1; \
	elif grep -qs '^XCHECK FAIL cycle [0-9]*: u_part_ne\.' $(FINAL_XCHECK_BAD)/run.log; then \
	  grep -m 5 '^XCHECK FAIL' $(FINAL_XCHECK_BAD)/run.log; tail -3 $(FINAL_XCHECK_BAD)/run.log; \
	  echo "xcheck-final-bad: PASS, the reset check failed on the open reset as expected"; \
	else \
	  tail -20 $(FINAL_XCHECK_BAD)/make.log; echo "xcheck-final-bad: FAIL, the reset check did not run"; exit 1; \
	fi

# Round trip of every lane to every bank on the netlists
# Zero-delay simulation in Verilator is enough, since the testbench counts
# cycles. It holds scan_en at 0, so the clock gates follow their enables.
# The arguments are the folder and the top netlist.
define final_round_trip
	@mkdir -p $(1)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(FINAL_JOBS) --top-module round_trip_tb \
	  --Mdir $(1)/obj -o sim rtl/ebc_pkg.sv $(FINAL_MODELS) $(2) $(FINAL_PART_NETLIST) \
	  tb/ebc_ref_pkg.sv tb/round_trip_tb.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	@$(1)/obj/sim +period_ns=0.941 > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

round-trip-final: final-netlists
	@echo "== round-trip-final: round trip on the final netlists in Verilator"
	$(call final_round_trip,$(FINAL_BUILD)/round_trip,$(FINAL_TOP_NETLIST))
	@cat $(FINAL_BUILD)/round_trip/run.log
	@test "$$(cat $(FINAL_BUILD)/round_trip/status)" -eq 0 && grep -q '^ROUND TRIP PASS' $(FINAL_BUILD)/round_trip/run.log

# The round trip on a copy of the top netlist in which six more flops delay
# the returns to u_part_sw; passes only when the testbench finds that
# partition's lanes over the bound
FINAL_ROUND_TRIP_BAD := $(FINAL_BUILD)/round_trip_bad

round-trip-final-bad: final-netlists
	@rm -rf $(FINAL_ROUND_TRIP_BAD)
	@mkdir -p $(FINAL_ROUND_TRIP_BAD)
	@LATE_SOURCE_ODB=$(FINAL_TOP_ODB) LATE_NETLIST=$(FINAL_ROUND_TRIP_BAD)/tehachapi_ebc.v \
	  $(FINAL_OPENROAD) tests/cases/final_late_return.tcl > $(FINAL_ROUND_TRIP_BAD)/late.log 2>&1 \
	  || (tail -20 $(FINAL_ROUND_TRIP_BAD)/late.log; exit 1)
	@grep '^Late: ' $(FINAL_ROUND_TRIP_BAD)/late.log
	@echo "== round-trip-final-bad: round trip on the final netlists with late returns to u_part_sw"
	$(call final_round_trip,$(FINAL_ROUND_TRIP_BAD),$(FINAL_ROUND_TRIP_BAD)/tehachapi_ebc.v)
	@if test "$$(cat $(FINAL_ROUND_TRIP_BAD)/status)" -eq 0 || grep -q '^ROUND TRIP PASS' $(FINAL_ROUND_TRIP_BAD)/run.log; then \
	  tail -5 $(FINAL_ROUND_TRIP_BAD)/run.log; echo "round-trip-final-bad: FAIL, the round trip passed the late returns"; exit 1; \
	elif grep -q '^BENCH FAIL cycle [0-9]*: u_part_sw lane [0-9] bank [0-9]: round trip [0-9]* cycles exceeds 8' \
	    $(FINAL_ROUND_TRIP_BAD)/run.log; then \
	  grep -E '^u_part_(ne|sw) .*bank 0|^BENCH FAIL' $(FINAL_ROUND_TRIP_BAD)/run.log | head -8; \
	  echo "round-trip-final-bad: PASS, the round trip failed on the late returns as expected"; \
	else \
	  tail -20 $(FINAL_ROUND_TRIP_BAD)/run.log; echo "round-trip-final-bad: FAIL, the round trip did not run"; exit 1; \
	fi

# SLVT share and floorplan targets of both levels
# Every check runs, its result lines are shown, and the target fails at the
# end when one has failed. The arguments are the log's name, the
# variables and the script.
FINAL_LAYOUT_DIR ?= $(FINAL_BUILD)/layout

define final_layout_check
	@echo "== layout-final: $(1)"
	@$(2) $(FINAL_OPENROAD) $(3) > $(FINAL_LAYOUT_DIR)/$(1).log 2>&1 || echo $(1) >> $(FINAL_LAYOUT_DIR)/failed
	@grep -E '^(Vt|Check|Checking|PASS|FAIL|  |Floorplan check)|^\[ERROR|^Error' $(FINAL_LAYOUT_DIR)/$(1).log \
	  || tail -5 $(FINAL_LAYOUT_DIR)/$(1).log
endef

layout-final: $(FINAL_PART_ODB) $(FINAL_TOP_ODB)
	@mkdir -p $(FINAL_LAYOUT_DIR)
	@rm -f $(FINAL_LAYOUT_DIR)/failed
	$(call final_layout_check,vt_partition,VT_ODB=$(FINAL_PART_ODB),flow/check/vt_share.tcl)
	$(call final_layout_check,vt_top,VT_ODB=$(FINAL_TOP_ODB),flow/check/vt_share.tcl)
	$(call final_layout_check,floorplan_partition,SETTINGS=flow/partition/settings.tcl CHECK_ODB=$(FINAL_PART_ODB) CHECK_FINAL=1,flow/check/floorplan_check.tcl)
	$(call final_layout_check,utilization_partition,SETTINGS=flow/partition/settings.tcl CHECK_ODB=$(dir $(FINAL_PART_ODB))3_place.odb,flow/check/floorplan_check.tcl)
	$(call final_layout_check,floorplan_top,$(TOP_ENV) TOP_CHECK_ODB=$(FINAL_TOP_ODB),flow/top/check_floorplan.tcl)
	@if test -s $(FINAL_LAYOUT_DIR)/failed; then \
	  echo "layout-final: FAIL in $$(tr '\n' ' ' < $(FINAL_LAYOUT_DIR)/failed)"; exit 1; \
	fi
	@echo "layout-final: PASS, SLVT share and floorplan targets met at both levels"

# The layout checks on a copy of the partition database with 26% of its
# cells swapped to SLVT; passes only when the SLVT check fails
FINAL_LAYOUT_BAD := $(FINAL_BUILD)/layout_bad

layout-final-bad: $(FINAL_PART_ODB) $(FINAL_TOP_ODB)
	@rm -rf $(FINAL_LAYOUT_BAD)
	@mkdir -p $(FINAL_LAYOUT_BAD)
	@SWAP_SOURCE_ODB=$(FINAL_PART_ODB) SWAP_BAD_ODB=$(FINAL_LAYOUT_BAD)/ebc_partition.odb \
	  $(FINAL_OPENROAD) tests/cases/final_swap_to_slvt.tcl > $(FINAL_LAYOUT_BAD)/swap.log 2>&1 \
	  || (tail -20 $(FINAL_LAYOUT_BAD)/swap.log; exit 1)
	@grep '^Swapped: ' $(FINAL_LAYOUT_BAD)/swap.log
	@echo "== layout-final-bad: layout checks with the swapped partition"
	@if $(MAKE) --no-print-directory layout-final FINAL_PART_ODB=$(FINAL_LAYOUT_BAD)/ebc_partition.odb \
	    FINAL_LAYOUT_DIR=$(FINAL_LAYOUT_BAD) > $(FINAL_LAYOUT_BAD)/make.log 2>&1; then \
	  tail -5 $(FINAL_LAYOUT_BAD)/make.log; echo "layout-final-bad: FAIL, the layout checks passed the SLVT cells"; exit 1; \
	elif grep -qs '^Vt: FAIL SLVT share' $(FINAL_LAYOUT_BAD)/vt_partition.log; then \
	  grep -E '^Vt: (SL|FAIL)' $(FINAL_LAYOUT_BAD)/vt_partition.log; \
	  echo "layout-final-bad: PASS, the SLVT check failed on the swapped cells as expected"; \
	else \
	  tail -20 $(FINAL_LAYOUT_BAD)/make.log; echo "layout-final-bad: FAIL, the SLVT check did not run"; exit 1; \
	fi

# Clock-path slew at every pin of both trees, in every mode and corner
# Each level, mode and corner is a session of its own, because the delays
# of several corners mix in one session, and FINAL_JOBS of them run at
# once. The limit is the constraints' clock-path transition, the clock-pin
# slew that sign-off holds at the typical corner. The databases are no
# prerequisites, so the check never starts a build, and a missing one
# fails its sessions.
FINAL_CLOCK_SLEW_DIR ?= $(FINAL_BUILD)/clock_slew
FINAL_CLOCK_SLEW_LEVELS ?= partition top
FINAL_CLOCK_SLEW_LIMIT := 60
FINAL_PART_SPEF ?= $(dir $(FINAL_PART_ODB))6_final.spef
FINAL_TOP_SPEF ?= $(dir $(FINAL_TOP_ODB))6_final.spef
FINAL_PART_VIEWS ?= $(dir $(FINAL_PART_ODB))views

# Sessions of the levels given, named LEVEL_MODE_CORNER
final_clock_slew_sessions = $(foreach level,$(1),$(foreach corner,SS TT FF,$(foreach mode,func shift,$(level)_$(mode)_$(corner))))

FINAL_CLOCK_SLEW_ENV_partition = SETTINGS=$(PART_SETTINGS) BUILD=$(dir $(FINAL_PART_ODB)) PLATFORM=$(PLATFORM) \
  CLOCK_SLEW_ODB=$(FINAL_PART_ODB) CLOCK_SLEW_SPEF=$(FINAL_PART_SPEF)
FINAL_CLOCK_SLEW_ENV_top = $(TOP_ENV) TOP_BUILD=$(dir $(FINAL_TOP_ODB)) TOP_PART_LEF=$(FINAL_PART_VIEWS)/ebc_partition.lef \
  TOP_PART_LIB=$(FINAL_PART_VIEWS)/ebc_partition_SS.lib \
  $(foreach corner,SS TT FF,TOP_PART_LIB_$(corner)=$(FINAL_PART_VIEWS)/ebc_partition_$(corner).lib) \
  CLOCK_SLEW_ODB=$(FINAL_TOP_ODB) CLOCK_SLEW_SPEF=$(FINAL_TOP_SPEF)

# Run one session and keep its exit status beside its log
# The target itself never fails, so that every session runs and the
# summary judges them all.
$(FINAL_CLOCK_SLEW_DIR)/%.log:
	@echo "== clock-slew-final: $(subst _, ,$*)"
	@$(FINAL_CLOCK_SLEW_ENV_$(word 1,$(subst _, ,$*))) CLOCK_SLEW_LEVEL=$(word 1,$(subst _, ,$*)) \
	  CLOCK_SLEW_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SLEW_CORNER=$(word 3,$(subst _, ,$*)) \
	  CLOCK_SLEW_LIMIT=$(FINAL_CLOCK_SLEW_LIMIT) CLOCK_SLEW_REPORT=$(@:.log=.txt) \
	  $(FINAL_OPENROAD) flow/check/clock_slew.tcl > $@.run 2>&1; echo $$? > $(@:.log=.status); mv $@.run $@
	@grep -E '^(Clock slew:|CLOCK SLEW) ' $@ || tail -20 $@

clock-slew-final:
	@rm -rf $(FINAL_CLOCK_SLEW_DIR)
	@mkdir -p $(FINAL_CLOCK_SLEW_DIR)
	@$(MAKE) --no-print-directory -k -j $(FINAL_JOBS) \
	  $(addprefix $(FINAL_CLOCK_SLEW_DIR)/,$(addsuffix .log,$(call final_clock_slew_sessions,$(FINAL_CLOCK_SLEW_LEVELS)))) || true
	@echo "== clock-slew-final: results"
	@failed=""; \
	for session in $(call final_clock_slew_sessions,$(FINAL_CLOCK_SLEW_LEVELS)); do \
	  log=$(FINAL_CLOCK_SLEW_DIR)/$$session.log; \
	  grep -hs '^CLOCK SLEW ' $$log || echo "CLOCK SLEW FAIL $$session, no result in $$log"; \
	  if [ "$$(cat $(FINAL_CLOCK_SLEW_DIR)/$$session.status 2>/dev/null)" != 0 ] || ! grep -qs '^CLOCK SLEW PASS' $$log; then \
	    failed="$$failed $$session"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "clock-slew-final: FAIL in$$failed"; exit 1; \
	fi; \
	echo "clock-slew-final: PASS, no clock pin over $(FINAL_CLOCK_SLEW_LIMIT) ps in $(FINAL_CLOCK_SLEW_LEVELS) at SS, TT and FF, func and shift"

# The partition's sessions on a copy of its database in which the tree
# buffer with the widest net is a two-drive buffer; passes only when every
# session fails with its worst pin on that buffer's net
FINAL_CLOCK_SLEW_BAD := $(FINAL_BUILD)/clock_slew_bad

clock-slew-final-bad:
	@rm -rf $(FINAL_CLOCK_SLEW_BAD)
	@mkdir -p $(FINAL_CLOCK_SLEW_BAD)
	@WEAK_SOURCE_ODB=$(FINAL_PART_ODB) WEAK_ODB=$(FINAL_CLOCK_SLEW_BAD)/ebc_partition.odb \
	  WEAK_LOADS=$(FINAL_CLOCK_SLEW_BAD)/loads.txt \
	  $(FINAL_OPENROAD) tests/cases/final_weak_clock.tcl > $(FINAL_CLOCK_SLEW_BAD)/weak.log 2>&1 \
	  || (tail -20 $(FINAL_CLOCK_SLEW_BAD)/weak.log; exit 1)
	@grep '^Weak: ' $(FINAL_CLOCK_SLEW_BAD)/weak.log
	@echo "== clock-slew-final-bad: partition clock slew with the weak buffer"
	@if $(MAKE) --no-print-directory clock-slew-final FINAL_PART_ODB=$(FINAL_CLOCK_SLEW_BAD)/ebc_partition.odb \
	    FINAL_PART_SPEF=$(FINAL_PART_SPEF) FINAL_CLOCK_SLEW_LEVELS=partition \
	    FINAL_CLOCK_SLEW_DIR=$(FINAL_CLOCK_SLEW_BAD)/check > $(FINAL_CLOCK_SLEW_BAD)/make.log 2>&1; then \
	  tail -5 $(FINAL_CLOCK_SLEW_BAD)/make.log; echo "clock-slew-final-bad: FAIL, the check passed the weak buffer"; exit 1; \
	fi; \
	missed=""; \
	for session in $(call final_clock_slew_sessions,partition); do \
	  log=$(FINAL_CLOCK_SLEW_BAD)/check/$$session.log; \
	  pin=$$(sed -n 's/^CLOCK SLEW FAIL .*, worst [0-9.]* ps at \([^ ,]*\), .*/\1/p' $$log 2>/dev/null); \
	  if [ -n "$$pin" ] && grep -qxF "$$pin" $(FINAL_CLOCK_SLEW_BAD)/loads.txt; then \
	    grep '^CLOCK SLEW ' $$log; \
	  else \
	    missed="$$missed $$session"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then \
	  tail -20 $(FINAL_CLOCK_SLEW_BAD)/make.log; \
	  echo "clock-slew-final-bad: FAIL, the check did not fail at the weak buffer's loads in$$missed"; exit 1; \
	fi; \
	echo "clock-slew-final-bad: PASS, the check failed at the weak buffer's loads in every mode and corner as expected"
