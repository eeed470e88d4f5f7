# Own simulations: the bench runs and the round trip on the RTL

SIM_BUILD := build/sim
SIM_RTL := rtl/ebc_pkg.sv $(filter-out rtl/ebc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_RUNS := smoke:1 workload:1 reset:1 reset:2 stalls:1 banks:1 records:1 order:1 random:1 random:2 datapath:1 headers:1
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

.PHONY: sim round-trip

$(SIM_BUILD)/bench/sim: $(SIM_RTL) $(SIM_MODELS) tb/ebc_ref_pkg.sv tb/tehachapi_ebc_tb.sv
	@mkdir -p $(SIM_BUILD)/bench
	@echo "== sim: building the bench"
	@verilator $(VERILATOR_FLAGS) --top-module tehachapi_ebc_tb --Mdir $(SIM_BUILD)/bench -o sim \
	  $(SIM_RTL) $(SIM_MODELS) tb/ebc_ref_pkg.sv tb/tehachapi_ebc_tb.sv > $(SIM_BUILD)/bench.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/bench.log; exit 1)

# Run every bench run and fail on any that does not end in BENCH PASS
sim: $(SIM_BUILD)/bench/sim
	@failed=0; for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/$$test.$$seed.log; \
	  $(SIM_BUILD)/bench/sim +test=$$test +seed=$$seed +period_ns=0.941 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "sim: $$test seed $$seed passed"; \
	  else echo "sim: $$test seed $$seed FAILED, see $$log"; failed=1; fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; exit $$failed

$(SIM_BUILD)/round_trip/sim: $(SIM_RTL) $(SIM_MODELS) tb/ebc_ref_pkg.sv tb/round_trip_tb.sv
	@mkdir -p $(SIM_BUILD)/round_trip
	@echo "== sim: building the round-trip testbench"
	@verilator $(VERILATOR_FLAGS) --top-module round_trip_tb --Mdir $(SIM_BUILD)/round_trip -o sim \
	  $(SIM_RTL) $(SIM_MODELS) tb/ebc_ref_pkg.sv tb/round_trip_tb.sv > $(SIM_BUILD)/round_trip.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/round_trip.log; exit 1)

# Measure the round trip of every lane against every bank; fails above 8
round-trip: $(SIM_BUILD)/round_trip/sim
	@$(SIM_BUILD)/round_trip/sim +period_ns=0.941 | tee $(SIM_BUILD)/round_trip_run.log
	@grep -q '^ROUND TRIP PASS' $(SIM_BUILD)/round_trip_run.log
