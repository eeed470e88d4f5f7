# Models and continuous integration

# Own checks of the layouts and netlists
-include tb/checks.mk

.PHONY: model

# Model-check the request and hand-off protocols (outside CI)
model:
	bash model/run.sh

# Layout pictures of the levels, committed under doc/images: the placed
# databases for the placement records and the final ones for the README
.PHONY: pictures
PICTURE_PART_GROUPS := g_lane\[0\] lane0 g_lane\[1\] lane1 u_store store
PICTURE_TOP_GROUPS := u_spine.u_parser parser u_spine.bank_write_data parser u_spine.u_merge merge \
  u_spine.g_lane queues u_spine.bank_data returns u_spine.g_bank banks
PICTURE_PART_ODB ?= build/ebc_partition/6_final.odb
PICTURE_TOP_ODB ?= build/tehachapi_ebc/6_final.odb
PICTURE_STAGE ?= routed

pictures: $(PICTURE_PART_ODB) $(PICTURE_TOP_ODB)
	@mkdir -p build/pictures doc/images
	PICTURE_ODB=$(PICTURE_PART_ODB) PICTURE_BOXES=build/pictures/partition.boxes \
	  PICTURE_GROUPS='$(PICTURE_PART_GROUPS)' $(OPENROAD) flow/report/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/partition.boxes PICTURE_PNG=doc/images/ebc_partition_$(PICTURE_STAGE).png \
	  PICTURE_WIDTH=430 PICTURE_HEIGHT=600 klayout -zz -r flow/report/layout_picture.py
	PICTURE_ODB=$(PICTURE_TOP_ODB) PICTURE_BOXES=build/pictures/top.boxes \
	  PICTURE_GROUPS='$(PICTURE_TOP_GROUPS)' $(OPENROAD) flow/report/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/top.boxes PICTURE_PNG=doc/images/tehachapi_ebc_$(PICTURE_STAGE).png \
	  PICTURE_WIDTH=540 PICTURE_HEIGHT=600 klayout -zz -r flow/report/layout_picture.py

# The top's bank stack with 20 um around it and the detailed router's
# markers, for the records of the stack's pin edges
PICTURE_STACK_ODB ?= build/tehachapi_ebc/5_2_route.odb
PICTURE_STACK_MARKERS ?= build/tehachapi_ebc/reports/route_drc.rpt
PICTURE_STACK_PNG ?= doc/images/tehachapi_ebc_stack.png
.PHONY: stack-picture
stack-picture: $(PICTURE_STACK_ODB)
	@mkdir -p build/pictures doc/images
	PICTURE_ODB=$(PICTURE_STACK_ODB) PICTURE_BOXES=build/pictures/stack.boxes \
	  PICTURE_GROUPS='$(PICTURE_TOP_GROUPS)' PICTURE_WINDOW=u_spine.g_bank PICTURE_MARGIN=20 \
	  PICTURE_MARKERS=$(PICTURE_STACK_MARKERS) $(OPENROAD) flow/report/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/stack.boxes PICTURE_PNG=$(PICTURE_STACK_PNG) \
	  PICTURE_WIDTH=300 PICTURE_HEIGHT=800 klayout -zz -r flow/report/layout_picture.py

# Continuous integration: every step runs, each prints a pass or fail line,
# and the last line counts them
CI_BUILD := build/ci
CI_STEPS := ci-function-partition ci-function-top ci-round-trip ci-xcheck ci-xcheck-bad \
  ci-flow-partition ci-floorplan-bad ci-scan-partition ci-scan-bad ci-early-partition \
  ci-synth-top ci-early-top

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_BUILD); rm -f $(CI_BUILD)/results
	@for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$step" >> $(CI_BUILD)/results; \
	  tail -25 $(CI_BUILD)/$$step.log; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done
	@passed=$$(grep -c '^passed' $(CI_BUILD)/results); failed=$$(grep -c '^FAILED' $(CI_BUILD)/results); \
	  grep '^FAILED' $(CI_BUILD)/results || true; \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off's function checks need only the sources
ci-function-partition:
	signoff run signoff/ebc_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_ebc_partition

ci-function-top:
	signoff run signoff/tehachapi_ebc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tehachapi_ebc

ci-round-trip: round-trip

# Four-state reset simulation, and its failure on a reset left out
ci-xcheck: xcheck

ci-xcheck-bad: xcheck-bad

# Scan shift through the placed partition's chains, and its failure on a
# broken chain
ci-scan-partition: scan-sim-partition

ci-scan-bad: scan-sim-bad

# The partition through placement with its constraint, macro, supply and
# floorplan checks
ci-flow-partition: ci-flow

# The floorplan check must fail on a database with one SRAM turned
ci-floorplan-bad:
	@if $(MAKE) --no-print-directory check-floorplan-bad > $(CI_BUILD)/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a turned SRAM"; exit 1; \
	else \
	  grep -E '\(column 1\) is R0, expected MY' $(CI_BUILD)/floorplan_bad.log; \
	fi

ci-early-partition: abstract-partition
	signoff run signoff/ebc_partition.toml --early build/ebc_partition/3_place.odb --out build/signoff/ci_ebc_partition_early

ci-synth-top: synth-top

# The top's early run takes the partition's timing views of its placed
# database, one session a corner
EARLY_VIEWS := $(foreach corner,SS TT FF,build/ebc_partition/early/ebc_partition_$(corner).lib)

$(EARLY_VIEWS): build/ebc_partition/early/ebc_partition_%.lib: build/ebc_partition/3_place.odb flow/partition/early_view.tcl
	$(call openroad,flow/partition/early_view.tcl,VIEW_CORNER=$*)

ci-early-top: abstract-partition $(EARLY_VIEWS) synth-top
	signoff run signoff/tehachapi_ebc.toml --early build/tehachapi_ebc/1_synth.v -D part_views=build/ebc_partition/early \
	  -D part_lef=build/ebc_partition/ebc_partition.lef \
	  --out build/signoff/ci_tehachapi_ebc_early
