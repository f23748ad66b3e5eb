# Top-level testbench: every run in Verilator (make sim), in the four-state
# simulator (make sim-four-state), or one of them (make sim RUN=reads).

BENCH_RUNS    := workload saturate saturate_set modeswitch resets reset_phases \
                 reads backpressure clear aging xlatency floor
BENCH_TOP     := dlm_tb
BENCH_DIR     := $(PART_BUILD)/bench
SIM_DIR       := $(PART_BUILD)/sim
BENCH_THREADS ?= 4
BENCH_SEED    ?= 1
RUN           ?= $(BENCH_RUNS)

BENCH_SOURCES := tb/dlm_model_pkg.sv tb/dlm_tb.sv
BENCH_RTL     := rtl/dlm_pkg.sv $(filter-out rtl/dlm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(wildcard tb/models/*.v)

# SRAM behaviour comes from the kit's own models, read in place
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS   := $(SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# KIT CELLS: models of the standard cells that the RTL instantiates, written from Liberty at build time
BENCH_CELLS   := $(BENCH_DIR)/kit_cells.v

$(BENCH_CELLS): $(BENCH_RTL) $(CELL_LIBERTY)
	mkdir -p $(BENCH_DIR)
	cells="$$(grep -ohE '\bsg13g2_[a-z0-9_]+' $(BENCH_RTL) | sort -u)"; \
	for model in $(notdir $(basename $(BENCH_MODELS))); do cells="$$(echo "$$cells" | grep -vx $$model)"; done; \
	if [ -z "$$cells" ]; then echo "// no kit cells" > $@; \
	else yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); select $$(echo $$cells); write_verilog -noattr -selected $@"; fi

BENCH_FILES   := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(SRAM_MODELS) $(BENCH_SOURCES)

# VERILATOR
BENCH_BIN     := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_VFLAGS  := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -DFUNCTIONAL \
                 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY -O2 $(foreach define,$(DEFINES),-D$(define))

$(BENCH_BIN): $(BENCH_FILES)
	verilator $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# each run from the project root; the last line must be BENCH PASS
sim: $(BENCH_BIN)
	mkdir -p $(SIM_DIR)
	@failed=0; for run in $(RUN); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +period_ns=8.0 > $(SIM_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $(SIM_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$run.log; \
	  then result=pass; else result=FAIL; failed=1; fi; \
	  printf "%-14s %-5s %6.1f s  %s\n" $$run $$result $$seconds "$$(grep -h '^FIGURE' $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
	done; exit $$failed

# FOUR-STATE SIMULATOR: simulate_rtl_four_state comes from the tools include. Each run goes once from the
# four-state start and once with the whole design drawn at random in two states.
BENCH_LIST    := $(SIM_DIR)/four_state/files.f

sim-four-state: $(BENCH_CELLS)
	$(if $(value simulate_rtl_four_state),,$(error simulate_rtl_four_state is not defined by the tools include))
	mkdir -p $(SIM_DIR)/four_state
	@printf "%s\n" +define+FUNCTIONAL $(foreach define,$(DEFINES),+define+$(define)) $(abspath $(BENCH_FILES)) > $(BENCH_LIST)
	@failed=0; for run in $(RUN); do for start in four random; do \
	  log=$(SIM_DIR)/four_state/$$run.$$start.log; \
	  if [ $$start = random ]; then extra="$(call random_start,dlm)"; else extra=""; fi; \
	  begin=$$(date +%s.%N); \
	  $(call simulate_rtl_four_state,$(BENCH_LIST),$(BENCH_TOP),$(BENCH_SEED),$$extra +test=$$run +seed=$(BENCH_SEED) +period_ns=8.0) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	  then result=pass; else result=FAIL; failed=1; fi; \
	  printf "%-14s %-7s %-5s %6.1f s  %s\n" $$run $$start $$result $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; done; exit $$failed

.PHONY: sim sim-four-state bench-build

# MEMORY ACCESSES
# The workload again, with a monitor bound to every memory port that counts
# its enable states over each power window. scripts/memory_power.py turns
# the counts into the memory power that the sign-off timer leaves out, and
# writes the part's memory power files (signoff/memory_WINDOW.toml for dlm,
# signoff/dlm8_memory_WINDOW.toml for dlm8).
POWER_DIR     := $(PART_BUILD)/power
POWER_BIN     := $(POWER_DIR)/obj/V$(BENCH_TOP)
POWER_MONITOR := tests/power/memory_access.sv
POWER_WINDOWS := g x whole

$(POWER_BIN): $(BENCH_FILES) $(POWER_MONITOR)
	mkdir -p $(POWER_DIR)
	verilator $(BENCH_VFLAGS) -Mdir $(POWER_DIR)/obj $(BENCH_FILES) $(POWER_MONITOR) > $(POWER_DIR)/build.log 2>&1 \
	  || (tail -40 $(POWER_DIR)/build.log; exit 1)

$(POWER_DIR)/workload.log: $(POWER_BIN)
	$(POWER_BIN) +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=8.0 > $@ 2>&1
	grep -qx "BENCH PASS" $@

# window bounds from the run's own FIGURE lines; the whole run starts at 1 ns
window_bound = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" { print $$3 }' $(POWER_DIR)/workload.log)

$(POWER_DIR)/access_%.log: $(POWER_DIR)/workload.log
	case $* in \
	  g) from=$(call window_bound,g_window_start_ns); to=$(call window_bound,g_window_end_ns) ;; \
	  x) from=$(call window_bound,x_window_start_ns); to=$(call window_bound,x_window_end_ns) ;; \
	  whole) from=1; to=1e15 ;; \
	esac; \
	test -n "$$from" && test -n "$$to" && \
	$(POWER_BIN) +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=8.0 \
	  +access_from_ns=$$from +access_to_ns=$$to > $@ 2>&1
	grep -qx "BENCH PASS" $@

memory-power: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/access_$(window).log) $(FLOW)/synth/dlm.v
	for window in $(POWER_WINDOWS); do \
	  python3 scripts/memory_power.py $(POWER_DIR)/access_$$window.log $(FLOW)/synth/dlm.v --window $$window \
	    > $(MEMORY_POWER)_$$window.toml || exit 1; \
	done

.PHONY: memory-power
