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

# LATENCY UNIT: every bin and the clip, which the top-level bench cannot reach in its time
LATENCY_RTL     ?= rtl/dlm_latency.sv
LATENCY_COMPILE  = -DFUNCTIONAL --timescale 1ns/1ps --top latency_tb \
  +libext+.sv+.v -y $(CURDIR)/rtl -y $(CURDIR)/tb/models \
  $(CURDIR)/rtl/dlm_pkg.sv $(CURDIR)/tb/dlm_model_pkg.sv \
  $(abspath $(LATENCY_RTL)) \
  $(CURDIR)/tests/unit/latency_tb.sv

LATENCY_CHECK = status=$$?; tail -n 4 $(1); \
  if test $$status -ne 0 || grep -q '%Error' $(1) || ! grep -q '^PASS latency_tb' $(1); then \
    echo "FAIL latency_tb: exit status $$status, $$(grep -c '%Error' $(1)) error reports, see $(1)"; exit 1; \
  fi

.PHONY: unit-latency unit-latency-sim unit-latency-case

unit-latency:
	mkdir -p $(UNIT_DIR)/latency
	timeout $(UNIT_TIMEOUT) verilator --binary --timing -j $(UNIT_THREADS) \
	  --x-assign unique --x-initial unique -Wno-fatal \
	  -Mdir $(UNIT_DIR)/latency -o latency_tb $(LATENCY_COMPILE) \
	  > $(UNIT_DIR)/latency/build.log 2>&1 || { tail -n 30 $(UNIT_DIR)/latency/build.log; exit 1; }
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/latency/latency_tb +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  +verilator+error+limit+1000000 +seed=$(UNIT_SEED) > $(UNIT_DIR)/latency.log 2>&1; \
	  $(call LATENCY_CHECK,$(UNIT_DIR)/latency.log)

unit-latency-sim:
	@test -n "$(SIM_RUN)" || { echo "FAIL latency_tb: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(UNIT_DIR)/latency_sim
	cd $(UNIT_DIR)/latency_sim && timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(LATENCY_COMPILE) +seed=$(UNIT_SEED) \
	  > $(abspath $(UNIT_DIR))/latency_sim.log 2>&1; \
	  $(call LATENCY_CHECK,$(abspath $(UNIT_DIR))/latency_sim.log)

# The same test on a copy of the unit that sends bin 27 to bin 31 must fail on that bin.
unit-latency-case:
	mkdir -p $(UNIT_DIR)/latency_case
	sed -f tests/cases/latency_bin27_as_31.sed rtl/dlm_latency.sv > $(UNIT_DIR)/latency_case/dlm_latency.sv
	! cmp -s rtl/dlm_latency.sv $(UNIT_DIR)/latency_case/dlm_latency.sv
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-latency UNIT_DIR=$(UNIT_DIR)/latency_case \
	  LATENCY_RTL=$(UNIT_DIR)/latency_case/dlm_latency.sv > $(UNIT_DIR)/latency_case.log 2>&1; \
	  status=$$?; \
	  if test $$status -eq 0; then echo "FAIL unit-latency-case: the test passed on a unit that bins 27 as 31"; exit 1; fi
	grep -q 'expected bin 27' $(UNIT_DIR)/latency_case/latency.log
	@echo "PASS unit-latency-case: the test fails on a unit that bins 27 as 31"

# PENDING BANK: the sweep's set order and the masking around an aged entry
PENDING_BANK_RTL     ?= rtl/dlm_pending_bank.sv
PENDING_BANK_COMPILE  = -DFUNCTIONAL --timescale 1ns/1ps --top pending_bank_tb \
  +libext+.sv+.v -y $(CURDIR)/rtl -y $(CURDIR)/tb/models \
  $(CURDIR)/rtl/dlm_pkg.sv \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(abspath $(PENDING_BANK_RTL)) \
  $(CURDIR)/tests/unit/pending_bank_tb.sv

PENDING_BANK_CHECK = status=$$?; tail -n 6 $(1); \
  if test $$status -ne 0 || grep -q '%Error' $(1) || ! grep -q '^PASS pending_bank_tb' $(1); then \
    echo "FAIL pending_bank_tb: exit status $$status, $$(grep -c '%Error' $(1)) error reports, see $(1)"; exit 1; \
  fi

.PHONY: unit-pending-bank unit-pending-bank-sim unit-pending-bank-case

unit-pending-bank:
	mkdir -p $(UNIT_DIR)/pending_bank
	timeout $(UNIT_TIMEOUT) verilator --binary --timing --assert -j $(UNIT_THREADS) \
	  --x-assign unique --x-initial unique -Wno-fatal \
	  -Mdir $(UNIT_DIR)/pending_bank -o pending_bank_tb $(PENDING_BANK_COMPILE) \
	  > $(UNIT_DIR)/pending_bank/build.log 2>&1 || { tail -n 30 $(UNIT_DIR)/pending_bank/build.log; exit 1; }
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/pending_bank/pending_bank_tb +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  +verilator+error+limit+1000000 +seed=$(UNIT_SEED) > $(UNIT_DIR)/pending_bank.log 2>&1; \
	  $(call PENDING_BANK_CHECK,$(UNIT_DIR)/pending_bank.log)

unit-pending-bank-sim:
	@test -n "$(SIM_RUN)" || { echo "FAIL pending_bank_tb: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(UNIT_DIR)/pending_bank_sim
	cd $(UNIT_DIR)/pending_bank_sim && timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(PENDING_BANK_COMPILE) +seed=$(UNIT_SEED) \
	  > $(abspath $(UNIT_DIR))/pending_bank_sim.log 2>&1; \
	  $(call PENDING_BANK_CHECK,$(abspath $(UNIT_DIR))/pending_bank_sim.log)

# The same test on a copy of the bank whose sweep steps twice after each
# invalidate, so the set after an aged entry waits a whole pass.
unit-pending-bank-case:
	mkdir -p $(UNIT_DIR)/pending_bank_case
	sed -f tests/cases/pending_sweep_skip.sed rtl/dlm_pending_bank.sv > $(UNIT_DIR)/pending_bank_case/dlm_pending_bank.sv
	test "$$(diff rtl/dlm_pending_bank.sv $(UNIT_DIR)/pending_bank_case/dlm_pending_bank.sv | grep -c '^>')" -eq 1
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-pending-bank UNIT_DIR=$(UNIT_DIR)/pending_bank_case \
	  PENDING_BANK_RTL=$(UNIT_DIR)/pending_bank_case/dlm_pending_bank.sv > $(UNIT_DIR)/pending_bank_case.log 2>&1; \
	  status=$$?; \
	  if test $$status -eq 0; then echo "FAIL unit-pending-bank-case: the test passed on a bank whose sweep skips the set after an aged entry"; exit 1; fi
	grep -q 'not aged within one pass' $(UNIT_DIR)/pending_bank_case/pending_bank.log
	@grep -m 3 'not aged within one pass' $(UNIT_DIR)/pending_bank_case/pending_bank.log
	@echo "PASS unit-pending-bank-case: the test fails on a bank whose sweep skips the set after an aged entry"

# RECORD PATH: the cycle in which a BIN_SHIFT write reaches the duplicate gate
# of the record FIFO, against core reset, clear and back-pressure, G and X
RECORD_DIR      ?= build/unit_record
RECORD_RTL      ?= rtl/dlm_record.sv
RECORD_REGS_RTL ?= rtl/dlm_regs.sv
RECORD_MODES    ?= g x
RECORD_COMPILE   = -DFUNCTIONAL --timescale 1ns/1ps --top record_tb \
  +libext+.sv+.v -y $(CURDIR)/rtl -y $(CURDIR)/tb/models \
  $(abspath $(RECORD_REGS_RTL)) $(abspath $(RECORD_RTL)) \
  $(CURDIR)/tests/unit/record_tb.sv

RECORD_CHECK = status=$$?; tail -n 5 $(1); \
  if test $$status -ne 0 || grep -q '%Error' $(1) || ! grep -q '^PASS record_tb' $(1); then \
    echo "FAIL record_tb: exit status $$status, $$(grep -c '%Error' $(1)) error reports, see $(1)"; exit 1; \
  fi

.PHONY: unit-record unit-record-build unit-record-verilator unit-record-sim unit-record-case

unit-record: unit-record-verilator unit-record-sim

unit-record-verilator: $(addprefix unit-record-verilator-,$(RECORD_MODES))

unit-record-sim: $(addprefix unit-record-sim-,$(RECORD_MODES))

unit-record-build:
	mkdir -p $(RECORD_DIR)/verilator
	timeout $(UNIT_TIMEOUT) verilator --binary --timing --assert -j $(UNIT_THREADS) \
	  --x-assign unique --x-initial unique -Wno-fatal \
	  -Mdir $(RECORD_DIR)/verilator -o record_tb $(RECORD_COMPILE) \
	  > $(RECORD_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(RECORD_DIR)/verilator/build.log; exit 1; }

unit-record-verilator-%: unit-record-build
	timeout $(UNIT_TIMEOUT) $(RECORD_DIR)/verilator/record_tb +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  +verilator+error+limit+1000000 +seed=$(UNIT_SEED) +mode=$* > $(RECORD_DIR)/record_$*_verilator.log 2>&1; \
	  $(call RECORD_CHECK,$(RECORD_DIR)/record_$*_verilator.log)

unit-record-sim-%:
	@test -n "$(SIM_RUN)" || { echo "FAIL record_tb mode=$*: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(RECORD_DIR)/sim_$*
	cd $(RECORD_DIR)/sim_$* && timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(RECORD_COMPILE) +seed=$(UNIT_SEED) +mode=$* \
	  > $(abspath $(RECORD_DIR))/record_$*_sim.log 2>&1; \
	  $(call RECORD_CHECK,$(abspath $(RECORD_DIR))/record_$*_sim.log)

# The same test on copies with a fault in the field's path must fail, with a
# message that names the cycle or the record: a record FIFO that applies the
# field one cycle late, one whose gate ignores bit 56, and a register file
# whose field keeps its value through core reset.
unit-record-case:
	@test -n "$(SIM_RUN)" || { echo "FAIL unit-record-case: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(RECORD_DIR)/case_late $(RECORD_DIR)/case_bit57 $(RECORD_DIR)/case_no_reset
	sed -f tests/cases/record_duplicate_gate_late.sed rtl/dlm_record.sv > $(RECORD_DIR)/case_late/dlm_record.sv
	! cmp -s rtl/dlm_record.sv $(RECORD_DIR)/case_late/dlm_record.sv
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-record-sim-g SIM_RUN='$(SIM_RUN)' RECORD_DIR=$(RECORD_DIR)/case_late \
	  RECORD_RTL=$(RECORD_DIR)/case_late/dlm_record.sv > $(RECORD_DIR)/case_late.log 2>&1; \
	  if test $$? -eq 0; then echo "FAIL unit-record-case: the test passed on a record FIFO that applies the field one cycle late"; exit 1; fi
	grep -m 2 'offered 1 cycle after the decode cycle' $(RECORD_DIR)/case_late/record_g_sim.log
	sed -f tests/cases/record_duplicate_gate_bit57.sed rtl/dlm_record.sv > $(RECORD_DIR)/case_bit57/dlm_record.sv
	test "$$(diff rtl/dlm_record.sv $(RECORD_DIR)/case_bit57/dlm_record.sv | grep -c '^>')" -eq 1
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-record-sim-g SIM_RUN='$(SIM_RUN)' RECORD_DIR=$(RECORD_DIR)/case_bit57 \
	  RECORD_RTL=$(RECORD_DIR)/case_bit57/dlm_record.sv > $(RECORD_DIR)/case_bit57.log 2>&1; \
	  if test $$? -eq 0; then echo "FAIL unit-record-case: the test passed on a duplicate gate that ignores bit 56"; exit 1; fi
	grep -m 2 -E 'bits 57:56 = 10 offered .* gave no record' $(RECORD_DIR)/case_bit57/record_g_sim.log
	sed -f tests/cases/regs_duplicate_field_no_reset.sed rtl/dlm_regs.sv > $(RECORD_DIR)/case_no_reset/dlm_regs.sv
	test "$$(diff rtl/dlm_regs.sv $(RECORD_DIR)/case_no_reset/dlm_regs.sv | grep -c '^>')" -eq 1
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-record-sim-g SIM_RUN='$(SIM_RUN)' RECORD_DIR=$(RECORD_DIR)/case_no_reset \
	  RECORD_REGS_RTL=$(RECORD_DIR)/case_no_reset/dlm_regs.sv > $(RECORD_DIR)/case_no_reset.log 2>&1; \
	  if test $$? -eq 0; then echo "FAIL unit-record-case: the test passed on a field that keeps its value through core reset"; exit 1; fi
	grep -m 2 'DUPLICATE_RECORDS_OFF is 1 in the first cycle after the core left reset' $(RECORD_DIR)/case_no_reset/record_g_sim.log
	@echo "PASS unit-record-case: the test fails on a field applied one cycle late, a gate that ignores bit 56 and a field kept through core reset"

# MODE STEP: the tap domain's time step and quiet window against the source
# of each tap_clk edge, at 16 phases of ref_2g5 against ref_1g, on the whole
# engine. The part's define comes from the design file (PART=dlm8).
MODESTEP_RTL_DIR ?= $(CURDIR)/rtl
MODESTEP_RTL     ?= $(MODESTEP_RTL_DIR)/dlm.sv
MODESTEP_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MODESTEP_CELLS    = $(UNIT_DIR)/modestep_cells/kit_cells.v
MODESTEP_COMPILE  = -DFUNCTIONAL $(foreach define,$(DEFINES),-D$(define)) --timescale 1ns/1ps --top modestep_tb \
  +libext+.sv+.v -y $(MODESTEP_RTL_DIR) -y $(CURDIR)/tb/models \
  $(MODESTEP_RTL_DIR)/dlm_pkg.sv $(abspath $(MODESTEP_CELLS)) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(abspath $(MODESTEP_RTL)) \
  $(CURDIR)/tests/unit/modestep_tb.sv

MODESTEP_CHECK = status=$$?; grep -E '^(start|X to G|G to X|PASS modestep_tb|FAIL modestep_tb)' $(1) | head -n 40; \
  if test $$status -ne 0 || grep -q '%Error' $(1) || ! grep -q '^PASS modestep_tb' $(1); then \
    echo "FAIL modestep_tb: exit status $$status, $$(grep -c '%Error' $(1)) error reports, see $(1)"; exit 1; \
  fi

.PHONY: unit-modestep unit-modestep-sim unit-modestep-case

# kit cells that the RTL instantiates, written from the Liberty; the clock
# gate has a model of its own in tb/models
$(MODESTEP_CELLS): $(wildcard $(MODESTEP_RTL_DIR)/*.sv)
	mkdir -p $(@D)
	cells="$$(grep -ohE '\bsg13g2_[a-z0-9_]+' $(MODESTEP_RTL_DIR)/*.sv | sort -u | grep -vx sg13g2_slgcp_1)"; \
	if [ -z "$$cells" ]; then echo "// no kit cells" > $@; \
	else yosys -q -p "read_liberty -ignore_miss_func $(MODESTEP_LIBERTY); select $$(echo $$cells); write_verilog -noattr -selected $@"; fi

unit-modestep: $(MODESTEP_CELLS)
	mkdir -p $(UNIT_DIR)/modestep
	timeout $(UNIT_TIMEOUT) verilator --binary --timing --assert -j $(UNIT_THREADS) \
	  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -Mdir $(UNIT_DIR)/modestep -o modestep_tb $(MODESTEP_COMPILE) \
	  > $(UNIT_DIR)/modestep/build.log 2>&1 || { tail -n 30 $(UNIT_DIR)/modestep/build.log; exit 1; }
	timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/modestep/modestep_tb +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) \
	  +verilator+error+limit+1000000 +seed=$(UNIT_SEED) > $(UNIT_DIR)/modestep.log 2>&1; \
	  $(call MODESTEP_CHECK,$(UNIT_DIR)/modestep.log)

unit-modestep-sim: $(MODESTEP_CELLS)
	@test -n "$(SIM_RUN)" || { echo "FAIL modestep_tb: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(UNIT_DIR)/modestep_sim
	cd $(UNIT_DIR)/modestep_sim && timeout $(UNIT_TIMEOUT) $(SIM_RUN) $(MODESTEP_COMPILE) +seed=$(UNIT_SEED) \
	  > $(abspath $(UNIT_DIR))/modestep_sim.log 2>&1; \
	  $(call MODESTEP_CHECK,$(abspath $(UNIT_DIR))/modestep_sim.log)

# The same test on a copy of the engine whose tap domain takes its mode from
# MODE through a synchronizer of its own, so that it changes at an edge of the
# old source, must fail on the steps and on the quiet window.
unit-modestep-case:
	@test -n "$(SIM_RUN)" || { echo "FAIL unit-modestep-case: SIM_RUN is not set, so the simulator run cannot start"; exit 1; }
	mkdir -p $(UNIT_DIR)/modestep_case
	sed -f tests/cases/tap_mode_synchronized.sed rtl/dlm.sv > $(UNIT_DIR)/modestep_case/dlm.sv
	test "$$(diff rtl/dlm.sv $(UNIT_DIR)/modestep_case/dlm.sv | grep -c '^>')" -eq 8
	$(MAKE) --no-print-directory -f tests/unit/unit.mk unit-modestep-sim SIM_RUN='$(SIM_RUN)' DEFINES='$(DEFINES)' \
	  UNIT_DIR=$(UNIT_DIR)/modestep_case MODESTEP_RTL=$(UNIT_DIR)/modestep_case/dlm.sv \
	  > $(UNIT_DIR)/modestep_case.log 2>&1; \
	  if test $$? -eq 0; then echo "FAIL unit-modestep-case: the test passed on a tap domain that takes its mode from MODE"; exit 1; fi
	grep -m 2 'time counter stepped' $(UNIT_DIR)/modestep_case/modestep_sim.log
	grep -m 2 'before the first edge of the new source' $(UNIT_DIR)/modestep_case/modestep_sim.log
	grep -m 2 'ignored its pins at new-source edges' $(UNIT_DIR)/modestep_case/modestep_sim.log
	@echo "PASS unit-modestep-case: the test fails on a tap domain that takes its mode from MODE"
