# Sign-off of both levels and the project's own checks

SIGNOFF_BUILD := build/signoff
TOP_FINAL := build/tehachapi_ebc

.PHONY: all signoff signoff-partition signoff-top own-checks

# Hand-off views of both levels
all: views-partition gds-partition final-top views-top

# Full sign-off runs, each in a folder of its own, with their figures
# added to runs/signoff.csv
SIGNOFF_JOBS ?= 8

signoff-partition: $(PART_VIEWS) $(PART_BUILD)/6_final.gds
	signoff run signoff/ebc_partition.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_BUILD)/ebc_partition

signoff-top: $(TOP_FINAL)/6_final.gds
	signoff run signoff/tehachapi_ebc.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_BUILD)/tehachapi_ebc

# Own checks on the final layouts and netlists, each with its failure on a
# bad input
OWN_CHECKS := flat-timing flat-timing-bad scan-final scan-final-bad xcheck-final xcheck-final-bad \
  round-trip-final round-trip-final-bad layout-final layout-final-bad clock-slew-final clock-slew-final-bad \
  check-bumps-top check-bumps-top-bad

# Every step runs, each prints a pass or fail line, and the last line
# counts them. The partition's sign-off runs beside the top's flow, on
# fewer jobs, once the partition's views and GDS are built, and the top's
# sign-off waits for it, since its levels check reads the partition's run
# of the same GDS: started beside it, the top's run failed that check
# (run r15). Without the top's layout, the top's sign-off and the own
# checks fail unrun, since each would start the top's failed stage again.
# The top's sign-off runs beside its views and the own checks, which only
# read its layout (as in run r22, where this took 43 minutes against about
# 65 one after another).
PARTITION_SIGNOFF_JOBS ?= 4
define signoff_step
echo "== signoff: $(1)"; start=$$(date +%s); \
if $(MAKE) --no-print-directory $(1) $(2) > $(SIGNOFF_BUILD)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
echo "$$result $(1)" >> $(SIGNOFF_BUILD)/results; \
tail -25 $(SIGNOFF_BUILD)/$(1).log; \
echo "signoff: $(1) $$result in $$(( $$(date +%s) - start )) s"
endef

signoff:
	@mkdir -p $(SIGNOFF_BUILD); rm -f $(SIGNOFF_BUILD)/results
	@$(MAKE) --no-print-directory views-partition gds-partition
	@( $(call signoff_step,signoff-partition,SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS)) ) \
	  > $(SIGNOFF_BUILD)/signoff-partition.summary 2>&1 & partition=$$!; \
	$(call signoff_step,final-top); \
	wait $$partition; cat $(SIGNOFF_BUILD)/signoff-partition.summary; \
	if [ -f $(TOP_FINAL)/6_final.gds ]; then \
	  ( $(call signoff_step,signoff-top) ) > $(SIGNOFF_BUILD)/signoff-top.summary 2>&1 & top=$$!; \
	else \
	  echo "signoff: signoff-top FAILED, not run since the top's layout was not built" \
	    > $(SIGNOFF_BUILD)/signoff-top.summary; \
	  echo "FAILED signoff-top" >> $(SIGNOFF_BUILD)/results; top=; \
	fi; \
	for step in views-top $(OWN_CHECKS); do \
	  if [ -f $(TOP_FINAL)/6_final.gds ]; then \
	    $(call signoff_step,$$step); \
	  else \
	    echo "signoff: $$step FAILED, not run since the top's layout was not built"; \
	    echo "FAILED $$step" >> $(SIGNOFF_BUILD)/results; \
	  fi; \
	done; \
	if [ -n "$$top" ]; then wait $$top; fi; cat $(SIGNOFF_BUILD)/signoff-top.summary
	@passed=$$(grep -c '^passed' $(SIGNOFF_BUILD)/results); failed=$$(grep -c '^FAILED' $(SIGNOFF_BUILD)/results); \
	  grep '^FAILED' $(SIGNOFF_BUILD)/results || true; \
	  echo "signoff: $$passed passed, $$failed failed"; test $$failed -eq 0

-include flow/check/flat.mk
-include flow/check/final.mk
