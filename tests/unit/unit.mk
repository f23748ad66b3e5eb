UNIT_DIR     ?= build/unit
UNIT_SEED    ?= 1
UNIT_THREADS ?= 2
UNIT_TIMEOUT ?= 1800

# HISTOGRAM
HIST_RTL     ?= rtl/dlm_hist.sv
HIST_DEPTHS  ?= 512 256
HIST_CYCLES  ?= 20000
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

HIST_COMPILE := -DFUNCTIONAL --timescale 1ns/1ps --top hist_tb \
  +libext+.sv+.v -y $(CURDIR)/rtl -y $(CURDIR)/tb/models \
  $(CURDIR)/rtl/dlm_pkg.sv \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(abspath $(HIST_RTL)) \
  $(CURDIR)/tests/unit/hist_tb.sv
HIST_ARGS := +seed=$(UNIT_SEED) +cycles=$(HIST_CYCLES)

# A run passes on exit status 0 with its PASS line and no error report. Verilator
# runs past failed assertions and still exits 0, so its log is searched too.
HIST_CHECK = status=$$?; tail -n 8 $(1); \
  if test $$status -ne 0 || grep -q '%Error' $(1) || ! grep -q '^PASS hist_tb' $(1); then \
    echo "FAIL hist_tb: exit status $$status, $$(grep -c '%Error' $(1)) error reports, see $(1)"; exit 1; \
  fi

.PHONY: unit-hist unit-hist-verilator unit-hist-sim

unit-hist: unit-hist-verilator unit-hist-sim

unit-hist-verilator: $(addprefix unit-hist-verilator-,$(HIST_DEPTHS))

unit-hist-sim: $(addprefix unit-hist-sim-,$(HIST_DEPTHS))

unit-hist-verilator-%:
	mkdir -p $(UNIT_DIR)/verilator_$*
	timeout $(UNIT_TIMEOUT) verilator --binary --timing -j $(UNIT_THREADS) -GDEPTH=$* \
	  --x-assign unique --x-initial unique -Wno-fatal \
	  -Mdir $(UNIT_DIR)/verilator_$* -o hist_tb $(HIST_COMPILE) \
	  > $(UNIT_DIR)/verilator_$*/build.log 2>&1 || { tail -n 30 $(UNIT_DIR)/verilator_$*/build.log; exit 1; }
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/verilator_$*/hist_tb +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  +verilator+error+limit+1000000 $(HIST_ARGS) > $(UNIT_DIR)/hist_$*_verilator.log 2>&1; \
	  $(call HIST_CHECK,$(UNIT_DIR)/hist_$*_verilator.log)

# SIM_RUN is the simulator's compile-and-run command, set in the tools make include
unit-hist-sim-%:
	@test -n "$(SIM_RUN)" || { echo "FAIL hist_tb DEPTH=$*: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(UNIT_DIR)/sim_$*
	cd $(UNIT_DIR)/sim_$* && timeout $(UNIT_TIMEOUT) $(SIM_RUN) -GDEPTH=$* $(HIST_COMPILE) $(HIST_ARGS) \
	  > $(abspath $(UNIT_DIR))/hist_$*_sim.log 2>&1; \
	  $(call HIST_CHECK,$(abspath $(UNIT_DIR))/hist_$*_sim.log)
