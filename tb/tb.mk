# SOURCES
SIM_DIR     := build/sim
BENCH_TOP   := bremen_rx_bench
BENCH_FILES := tb/flit_model.sv tb/crossbar_model.sv tb/reference_model.sv tb/link_partner.sv \
               tb/apb_master.sv tb/bremen_rx_tb.sv tb/bremen_rx_bench.sv tb/counter_clear_check.sv
SIM_RTL     := rtl/bremen_pkg.sv $(filter-out rtl/bremen_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               sim/fakeram7_64x256.sv
SIM_PERIOD  := 0.888

# One entry a run, spaces inside a run written as commas. The clearing run
# needs the register check, which only this build binds in, so the sign-off
# bench does not list it.
SIM_RUNS    := test=workload test=errors,seed=1 test=errors,seed=2 test=errors,seed=3 test=credits,seed=1 \
               test=lanes,seed=1 test=resets,seed=1 test=sweep test=registers test=verdicts test=clearing

SIM_BINARY  := $(SIM_DIR)/obj/V$(BENCH_TOP)

# BUILD
$(SIM_BINARY): $(SIM_RTL) $(BENCH_FILES) tb/tb.mk
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/obj -o V$(BENCH_TOP) \
	  $(SIM_RTL) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; false)

# RUNS
# Each run passes when its last line, before the simulator's own report
# lines, is BENCH PASS; every run is made before the target fails.
.PHONY: sim sim-build
sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	  log=$(SIM_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf "PASS  %-22s %6d ms\n" $$run $$milliseconds; \
	  else \
	    printf "FAIL  %-22s %6d ms  %s\n" $$run $$milliseconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
