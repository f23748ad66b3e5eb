# Own checks of the layout and the netlist, beside the sign-off command.
# The file may be included more than once, so its body is guarded.
ifndef own_checks_included
own_checks_included := 1
include flow/parts.mk
CHECKS            := $(PART_BUILD)/checks
CHECK_THREADS     := 4
CHECK_FLOW        := $(PART_BUILD)/flow
PDK_ROOT          ?= /opt/pdk
FLOW_HOME         ?= /opt/orfs/flow

include tools/sim.mk

# The latest stage netlist of the flow, the routed one once it exists.
CHECK_NETLIST     ?= $(shell ls -v $(CHECK_FLOW)/[0-9]*_*.v 2>/dev/null | tail -1)
CHECK_NETLIST     := $(CHECK_NETLIST)
CHECK_CHAINS      ?= $(CHECK_FLOW)/chains.txt
CHECK_DEF         ?= $(shell ls -v $(CHECK_FLOW)/[0-9]*_*.def 2>/dev/null | tail -1)
CHECK_DEF         := $(CHECK_DEF)

CHECK_KIT         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                       RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: own-checks own-checks-cases
own-checks: check-scan check-scan-sdf check-xstate check-modeswitch check-modeswitch-sdf check-clock-tree \
            check-current-density check-spares check-ties pin-places-rule

own-checks-cases: check-scan-case check-scan-sdf-case check-xstate-case check-modeswitch-case check-modeswitch-sdf-case \
                  check-clock-tree-case check-current-density-case check-spares-case check-ties-case pin-places-rule-case

# A check that has no input fails rather than passing on nothing.
need_file = @test -s $(1) || { echo "$(2) FAIL  missing input $(1)"; exit 1; }

# CELL MODELS
# Verilator takes the kit's cells as Yosys writes them from the Liberty.
# The clock gate's latch is only a state table there, so it has a model
# of its own.
$(CHECKS)/models/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

CHECK_CELL_MODELS := $(CHECKS)/models/cells.v tb/models/sg13g2_slgcp_1.v

# SCAN SHIFT
# scan_mode and scan_en high, scan_clk at 40 ns, a random pattern through
# all eight chains at once; each chain must pass it after exactly its
# stitched length.
SCAN_DIR          := $(CHECKS)/scan
SCAN_VFLAGS       := --binary --timing -j $(CHECK_THREADS) --top-module scan_tb -O1 --x-assign unique --x-initial unique \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-LATCH
SCAN_EDITS        ?=

# $(1) folder, $(2) netlist, $(3) edits of a bad case or nothing
define scan_shift
	$(call need_file,$(2),SCAN)
	$(call need_file,$(CHECK_CHAINS),SCAN)
	@mkdir -p $(1)
	python3 scripts/netlist_for_sim.py $(2) $(1)/netlist.v --chains $(CHECK_CHAINS) $(if $(3),--edits $(3))
	timeout 1200 verilator $(SCAN_VFLAGS) -Mdir $(1)/obj $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(1)/netlist.v \
	  tests/scan/scan_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "SCAN FAIL  build"; exit 1; }
	timeout 600 $(1)/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+1 \
	  +max_length=$$(awk '/^chain/ { if ($$4 > n) n = $$4 } END { print 2 * n }' $(CHECK_CHAINS)) \
	  > $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; echo "SCAN FAIL  simulation"; exit 1; }
	python3 scripts/scan_chains.py --chains $(CHECK_CHAINS) --log $(1)/sim.log
endef

.PHONY: check-scan check-scan-case
check-scan: $(CHECK_CELL_MODELS)
	@echo "scan shift on $(CHECK_NETLIST)"
	$(call scan_shift,$(SCAN_DIR),$(CHECK_NETLIST),$(SCAN_EDITS))

# A flop of chain 1 bypassed: the chain must come out one flop short.
check-scan-case: $(CHECK_CELL_MODELS)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-scan SCAN_DIR=$(CHECKS)/scan_case \
	    SCAN_EDITS=tests/cases/scan_flop_bypassed.txt > $(CHECKS)/scan_case.log 2>&1; then \
	  echo "check-scan passed a chain with a flop bypassed"; exit 1; fi
	grep "chain 1 shifts" $(CHECKS)/scan_case.log
	@grep "SCAN FAIL" $(CHECKS)/scan_case.log

# SCAN SHIFT WITH DELAYS
# The same shift in the four-state simulator with the fast corner's early
# delays and the cells' timing checks, for hold between neighbours of a
# chain on the routed trees. No timing check may fail.
SCAN_SDF_DIR      := $(CHECKS)/scan_sdf
SCAN_SDF_EXTRA    ?=

.PHONY: check-scan-sdf check-scan-sdf-case
check-scan-sdf: $(CHECKS)/sdf/fast.sdf
	$(call need_file,$(CHECK_NETLIST),SCAN)
	$(call need_file,$(CHECK_CHAINS),SCAN)
	@mkdir -p $(SCAN_SDF_DIR)
	@echo "scan shift with the fast corner's delays on $(CHECK_NETLIST)"
	python3 scripts/netlist_for_sim.py $(CHECK_NETLIST) $(SCAN_SDF_DIR)/netlist.v --chains $(CHECK_CHAINS)
	@printf "%s\n" +define+FUNCTIONAL $(CHECK_KIT_CELLS) $(CHECK_SRAM_MODELS) $(abspath $(SCAN_SDF_DIR)/netlist.v \
	  tests/scan/scan_tb.sv) > $(SCAN_SDF_DIR)/files.f
	@rm -f $(SCAN_SDF_DIR)/violations.txt
	timeout 1200 $(call simulate_netlist_timed,$(SCAN_SDF_DIR)/files.f,scan_tb,1,$(SDF_DELAYS_fast),$(CHECKS)/sdf/fast.sdf $(SCAN_SDF_EXTRA),$(SCAN_SDF_DIR)/violations.txt,\
	  +max_length=$$(awk '/^chain/ { if ($$4 > n) n = $$4 } END { print 2 * n }' $(CHECK_CHAINS))) \
	  > $(SCAN_SDF_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_SDF_DIR)/sim.log; echo "SCAN FAIL  simulation"; exit 1; }
	@$(call sdf_taken,$(SCAN_SDF_DIR)/sim.log,$(CHECKS)/sdf/fast.sdf) || { echo "SCAN FAIL  $(CHECKS)/sdf/fast.sdf not taken whole"; exit 1; }
	@test -f $(SCAN_SDF_DIR)/violations.txt || { echo "SCAN FAIL  no timing check report"; exit 1; }
	@violations=$$(($$(wc -l < $(SCAN_SDF_DIR)/violations.txt) - 1)); echo "timing checks: $$violations violations"; \
	  if [ $$violations -ne 0 ]; then head -6 $(SCAN_SDF_DIR)/violations.txt; echo "SCAN FAIL  timing checks"; exit 1; fi
	python3 scripts/scan_chains.py --chains $(CHECK_CHAINS) --log $(SCAN_SDF_DIR)/sim.log

# The clock of one chain flop 2 ns late (an SDF on top of the layout's):
# the flop before it overruns it, so its chain must come out one short.
check-scan-sdf-case: $(CHECKS)/sdf/fast.sdf
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-scan-sdf SCAN_SDF_DIR=$(CHECKS)/scan_sdf_case \
	    SCAN_SDF_EXTRA=tests/cases/scan_hold_clock_late.sdf > $(CHECKS)/scan_sdf_case.log 2>&1; then \
	  echo "check-scan-sdf passed a chain flop with its clock 2 ns late"; exit 1; fi
	grep -h "^\[sdf\] tests/cases/scan_hold_clock_late.sdf .* cells 1/1 matched" $(CHECKS)/scan_sdf_case/sim.log | cut -c 1-120
	grep "chain [0-7] shifts" $(CHECKS)/scan_sdf_case.log
	@grep "SCAN FAIL" $(CHECKS)/scan_sdf_case.log

# FOUR-STATE RESET
# Every state starts unknown except the clock muxes, both resets are
# applied at their minimum lengths, and no output may be unknown after
# their release, in g and in x (with rst_n alone once more in x).
XCHECK_DIR        := $(CHECKS)/xcheck
XCHECK_EDITS      ?=
XCHECK_SEED       ?= 1
XCHECK_BENCH      ?= tests/xcheck/xcheck_tb.sv
CHECK_RTL         := $(RTL)
CHECK_DEFINES     := $(foreach define,$(DEFINES),+define+$(define))
CHECK_KIT_CELLS   := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The sequential cells of u_clocks in a netlist copy, as instance paths
# under the testbench top: $(1) netlist, $(2) top, $(3) output
define clock_state
	@grep -oE '^ *sg13g2_(sdf|slgcp|dll)[a-z0-9_]* \\u_clocks\.[^ ]+ ' $(1) \
	  | awk '{ sub(/^\\/, "", $$2); print "$(2).dut." $$2 }' > $(3)
	@test -s $(3) || { echo "FAIL  no clock mux state in $(1)"; exit 1; }
endef

# $(1) log, $(2) command; the status is kept, so that every run reports
define xcheck_run
	timeout 900 $(2) > $(1) 2>&1; status=$$?; \
	verdict=$$(grep -ho "XCHECK \(PASS\|FAIL\): .*" $(1) | tail -1); \
	if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = "XCHECK PASS" ]; then \
	  echo "XCHECK PASS  $(notdir $(basename $(1))): $${verdict#*: }"; \
	else \
	  grep -h "unknown in" $(1); verdict=$${verdict#*: }; echo "XCHECK FAIL  $(notdir $(basename $(1))): $${verdict:-exit $$status, no verdict}"; \
	  touch $(dir $(1))failed; fi
endef

.PHONY: check-xstate check-xstate-rtl check-xstate-netlist check-xstate-case
check-xstate: check-xstate-rtl check-xstate-netlist

check-xstate-rtl: $(CHECK_CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)/rtl
	@rm -f $(XCHECK_DIR)/rtl/failed
	@printf "%s\n" +define+FUNCTIONAL $(CHECK_DEFINES) $(abspath $(CHECK_RTL) $(CHECK_CELL_MODELS)) $(CHECK_SRAM_MODELS) \
	  $(abspath $(XCHECK_BENCH)) > $(XCHECK_DIR)/rtl/files.f
	@$(call xcheck_run,$(XCHECK_DIR)/rtl/rtl_g.log,$(call simulate_rtl_four_state,$(XCHECK_DIR)/rtl/files.f,xcheck_tb,$(XCHECK_SEED),+mode=g))
	@$(call xcheck_run,$(XCHECK_DIR)/rtl/rtl_x.log,$(call simulate_rtl_four_state,$(XCHECK_DIR)/rtl/files.f,xcheck_tb,$(XCHECK_SEED),+mode=x))
	@test ! -e $(XCHECK_DIR)/rtl/failed

check-xstate-netlist:
	$(call need_file,$(CHECK_NETLIST),XCHECK)
	@mkdir -p $(XCHECK_DIR)/netlist
	@rm -f $(XCHECK_DIR)/netlist/failed
	@echo "four-state reset on $(CHECK_NETLIST)"
	python3 scripts/netlist_for_sim.py $(CHECK_NETLIST) $(XCHECK_DIR)/netlist/netlist.v $(if $(XCHECK_EDITS),--edits $(XCHECK_EDITS))
	$(call clock_state,$(XCHECK_DIR)/netlist/netlist.v,xcheck_tb,$(XCHECK_DIR)/netlist/clock_state.txt)
	@printf "%s\n" +define+FUNCTIONAL $(CHECK_KIT_CELLS) $(CHECK_SRAM_MODELS) $(abspath $(XCHECK_DIR)/netlist/netlist.v \
	  $(XCHECK_BENCH)) > $(XCHECK_DIR)/netlist/files.f
	@$(call xcheck_run,$(XCHECK_DIR)/netlist/netlist_g.log,$(call simulate_netlist_four_state,$(XCHECK_DIR)/netlist/files.f,xcheck_tb,$(XCHECK_SEED),$(XCHECK_DIR)/netlist/clock_state.txt,+mode=g))
	@$(call xcheck_run,$(XCHECK_DIR)/netlist/netlist_x.log,$(call simulate_netlist_four_state,$(XCHECK_DIR)/netlist/files.f,xcheck_tb,$(XCHECK_SEED),$(XCHECK_DIR)/netlist/clock_state.txt,+mode=x))
	@test ! -e $(XCHECK_DIR)/netlist/failed

# apb_pready cut from its driver: the netlist run must see it unknown.
check-xstate-case:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-xstate-netlist XCHECK_DIR=$(CHECKS)/xcheck_case \
	    XCHECK_EDITS=tests/cases/xcheck_pready_floating.txt > $(CHECKS)/xcheck_case.log 2>&1; then \
	  echo "check-xstate passed a floating apb_pready"; exit 1; fi
	grep "apb_pready *unknown in" $(CHECKS)/xcheck_case.log
	@grep "XCHECK FAIL" $(CHECKS)/xcheck_case.log

# MODE SWITCHES
# 16 switches between g and x by MODE writes under traffic on all four
# taps, on streams below the part's STREAMS, on the netlist: every phase of tap_clk and core_clk, and events
# counted by the core against frames sent, less those in flight at a
# switch. Then rst_n once in x, with core_clk_out watched.
MODESWITCH_DIR   := $(CHECKS)/modeswitch
MODESWITCH_EDITS ?=
MODESWITCH_SEED  ?= 1
MODESWITCH_LINES := "^switches\|^role\|^ingress\|^egress\|^pairs\|^point\|^tap_clk\|^core_clk\|^ERROR"

# $(1) log, $(2) exit status of the run; prints the verdict, false on a fail
define modeswitch_verdict
verdict=$$(grep -ho "MODESWITCH \(PASS\|FAIL\): .*" $(1) | tail -1); \
if [ $(2) -eq 0 ] && [ "$${verdict%%:*}" = "MODESWITCH PASS" ]; then echo "MODESWITCH PASS  $${verdict#*: }"; \
else verdict=$${verdict#*: }; echo "MODESWITCH FAIL  $${verdict:-exit $(2), no verdict}"; false; fi
endef

.PHONY: check-modeswitch check-modeswitch-case
check-modeswitch:
	$(call need_file,$(CHECK_NETLIST),MODESWITCH)
	@mkdir -p $(MODESWITCH_DIR)
	@echo "mode switches on $(CHECK_NETLIST)"
	python3 scripts/netlist_for_sim.py $(CHECK_NETLIST) $(MODESWITCH_DIR)/netlist.v $(if $(MODESWITCH_EDITS),--edits $(MODESWITCH_EDITS))
	$(call clock_state,$(MODESWITCH_DIR)/netlist.v,modeswitch_tb,$(MODESWITCH_DIR)/clock_state.txt)
	@printf "%s\n" +define+FUNCTIONAL $(CHECK_KIT_CELLS) $(CHECK_SRAM_MODELS) $(abspath $(MODESWITCH_DIR)/netlist.v \
	  tests/modeswitch/modeswitch_tb.sv) > $(MODESWITCH_DIR)/files.f
	@timeout 1800 $(call simulate_netlist_four_state,$(MODESWITCH_DIR)/files.f,modeswitch_tb,$(MODESWITCH_SEED),$(MODESWITCH_DIR)/clock_state.txt,+streams=$(STREAMS)) \
	  > $(MODESWITCH_DIR)/sim.log 2>&1; status=$$?; \
	grep -h $(MODESWITCH_LINES) $(MODESWITCH_DIR)/sim.log | head -40; \
	$(call modeswitch_verdict,$(MODESWITCH_DIR)/sim.log,$$status)

# The ref_2g5 gate of the tap mux held open: tap_clk must show short phases.
check-modeswitch-case:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-modeswitch MODESWITCH_DIR=$(CHECKS)/modeswitch_case \
	    MODESWITCH_EDITS=tests/cases/modeswitch_gate_open.txt > $(CHECKS)/modeswitch_case.log 2>&1; then \
	  echo "check-modeswitch passed a tap mux with both gates open"; exit 1; fi
	grep -m 3 "tap_clk .* phase of" $(CHECKS)/modeswitch_case.log
	@grep "MODESWITCH FAIL" $(CHECKS)/modeswitch_case.log

# LAYOUT DELAYS
# SDF of the routed netlist at a corner, from the sign-off extraction. An
# extraction of another layout than the flow's last stops here: the layout
# that sign-off exported must match the flow's DEF from the vias on.
SDF_DIR        := $(CHECKS)/sdf
SDF_SPEF_DIR   ?= $(SIGNOFF_OUT)/parasitics
SDF_LAYOUT     ?= $(SIGNOFF_OUT)/layout/final.def
sdf_digest      = sed -n '/^DIEAREA /p; /^\(VIAS\|COMPONENTS\) /,/^END DESIGN/p' $(1) | sha256sum | cut -d' ' -f1
SDF_SPEF_slow  := $(SDF_SPEF_DIR)/slow_1p08V_125C.spef
SDF_SPEF_fast  := $(SDF_SPEF_DIR)/fast_1p32V_m40C.spef
SDF_DELAYS_slow := max
SDF_DELAYS_fast := min

define sdf_rule
$(SDF_DIR)/$(1).sdf: $(CHECK_NETLIST) $(SDF_SPEF_$(1)) $(SDF_LAYOUT) scripts/write_sdf.tcl flow/settings.tcl
	$$(call need_file,$(CHECK_NETLIST),SDF)
	$$(call need_file,$(CHECK_DEF),SDF)
	$$(call need_file,$(SDF_LAYOUT),SDF)
	@test "$$$$($$(call sdf_digest,$(SDF_LAYOUT)))" = "$$$$($$(call sdf_digest,$(CHECK_DEF)))" \
	  || { echo "SDF FAIL  $(SDF_SPEF_$(1)) is the extraction of $(SDF_LAYOUT), not of $(CHECK_DEF)"; exit 1; }
	@mkdir -p $$(@D)
	SDF_NETLIST=$(CHECK_NETLIST) SDF_SPEF=$(SDF_SPEF_$(1)) SDF_CORNER=$(1) SDF_OUT=$$@.new \
	  timeout 900 openroad -exit -no_init -threads 1 scripts/write_sdf.tcl > $(SDF_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(SDF_DIR)/$(1).log; echo "SDF FAIL  $(1)"; exit 1; }
	@! grep -E "^\[(WARNING|ERROR) (STA|ORD)-" $(SDF_DIR)/$(1).log || { echo "SDF FAIL  $(1): warnings above"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call sdf_rule,$(corner))))

# MODE SWITCHES WITH DELAYS
# The same testbench on the netlist with the layout's delays and the cells'
# timing checks, at the slow corner with the late delays and at the fast
# one with the early delays, over several seeds. Every flop of the clock
# muxes starts from a value that the seed draws (clock_start.svh). After
# the first release of rst_n only synchronizer first stages may violate a
# timing check.
MODESWITCH_SDF_DIR     := $(CHECKS)/modeswitch_sdf
MODESWITCH_SDF_SEEDS   ?= 1 2 3
MODESWITCH_SDF_CORNERS ?= slow fast

.PHONY: check-modeswitch-sdf check-modeswitch-sdf-case
check-modeswitch-sdf: $(foreach corner,$(MODESWITCH_SDF_CORNERS),$(SDF_DIR)/$(corner).sdf)
	$(call need_file,$(CHECK_NETLIST),MODESWITCH)
	@mkdir -p $(MODESWITCH_SDF_DIR)
	@echo "mode switches with the layout's delays on $(CHECK_NETLIST)"
	python3 scripts/netlist_for_sim.py $(CHECK_NETLIST) $(MODESWITCH_SDF_DIR)/netlist.v $(if $(MODESWITCH_EDITS),--edits $(MODESWITCH_EDITS))
	$(call clock_state,$(MODESWITCH_SDF_DIR)/netlist.v,modeswitch_tb,$(MODESWITCH_SDF_DIR)/clock_state.txt)
	@rm -f $(MODESWITCH_SDF_DIR)/failed
	@for corner in $(MODESWITCH_SDF_CORNERS); do for seed in $(MODESWITCH_SDF_SEEDS); do \
	  run=$(MODESWITCH_SDF_DIR)/$${corner}_$$seed; mkdir -p $$run; \
	  grep -v '\.u_cell$$' $(MODESWITCH_SDF_DIR)/clock_state.txt | awk -v seed=$$seed 'BEGIN { srand(seed) } \
	    { sub(/^modeswitch_tb\.dut\./, ""); cell[n++] = $$0 } \
	    END { print "task automatic hold_clock_state();"; \
	          for (i = 0; i < n; i++) printf "  force dut.\\%s .int_fwire_d = 1'"'"'b%d;\n", cell[i], int(rand() * 2); \
	          print "endtask\n\ntask automatic release_clock_state();"; \
	          for (i = 0; i < n; i++) printf "  release dut.\\%s .int_fwire_d;\n", cell[i]; \
	          print "endtask" }' > $$run/clock_start.svh; \
	  printf "%s\n" +define+FUNCTIONAL +define+CLOCK_START +incdir+$(abspath $(MODESWITCH_SDF_DIR))/$${corner}_$$seed \
	    $(CHECK_KIT_CELLS) $(CHECK_SRAM_MODELS) $(abspath $(MODESWITCH_SDF_DIR)/netlist.v tests/modeswitch/modeswitch_tb.sv) \
	    > $$run/files.f; \
	  case $$corner in slow) delays=$(SDF_DELAYS_slow);; *) delays=$(SDF_DELAYS_fast);; esac; \
	  echo "== $$corner corner, $$delays delays, seed $$seed"; \
	  start=$$(date +%s); \
	  timeout 1200 $(call simulate_netlist_timed,$$run/files.f,modeswitch_tb,$$seed,$$delays,$(SDF_DIR)/$$corner.sdf,$$run/violations.txt,+streams=$(STREAMS)) \
	    > $$run/sim.log 2>&1; status=$$?; \
	  grep -h $(MODESWITCH_LINES) $$run/sim.log | grep -v "^ERROR: \(tap\|core\)_clk" | head -40; \
	  $(call modeswitch_verdict,$$run/sim.log,$$status) || touch $(MODESWITCH_SDF_DIR)/failed; \
	  if ! $(call sdf_taken,$$run/sim.log,$(SDF_DIR)/$$corner.sdf); then \
	    echo "MODESWITCH FAIL  $(SDF_DIR)/$$corner.sdf not taken whole"; touch $(MODESWITCH_SDF_DIR)/failed; fi; \
	  from=$$(sed -n 's/^timing checks count from \([0-9]*\) ps$$/\1/p' $$run/sim.log); \
	  if [ -z "$$from" ] || [ ! -f $$run/violations.txt ]; then \
	    echo "MODESWITCH FAIL  no timing check report"; touch $(MODESWITCH_SDF_DIR)/failed; \
	  else \
	    late=$$($(call late_violations,$$run/violations.txt,$$from) | wc -l); \
	    echo "timing checks: $$(($$(wc -l < $$run/violations.txt) - 1)) violations, $$late after the first reset off a synchronizer first stage"; \
	    if [ $$late -ne 0 ]; then $(call late_violations,$$run/violations.txt,$$from) | head -5; \
	      touch $(MODESWITCH_SDF_DIR)/failed; fi; \
	  fi; \
	  echo "run time $$(( $$(date +%s) - start )) s"; \
	done; done
	@test ! -e $(MODESWITCH_SDF_DIR)/failed

# The same open gate with delays, at the slow corner: besides the tree's
# own duty cycle (no phase under 3.1 ns on the good layout), tap_clk must
# show phases under 3 ns.
check-modeswitch-sdf-case: $(SDF_DIR)/slow.sdf
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-modeswitch-sdf MODESWITCH_SDF_DIR=$(CHECKS)/modeswitch_sdf_case \
	    MODESWITCH_EDITS=tests/cases/modeswitch_gate_open.txt MODESWITCH_SDF_CORNERS=slow MODESWITCH_SDF_SEEDS=1 \
	    > $(CHECKS)/modeswitch_sdf_case.log 2>&1; then \
	  echo "check-modeswitch-sdf passed a tap mux with both gates open"; exit 1; fi
	grep -m 3 -E "tap_clk (high|low) phase of [0-2]\.[0-9]+ ns" $(CHECKS)/modeswitch_sdf_case/slow_1/sim.log
	@grep "MODESWITCH FAIL" $(CHECKS)/modeswitch_sdf_case.log

# CLOCK SKEW AND INSERTION
# tap_clk and core_clk in g and x at slow and fast: latest minus earliest
# arrival at register and memory clock pins within 0.6 ns, and arrival
# from the reference pin within 2.7 ns (core_clk in x at slow within the
# release goal of 2.60 ns), on the latest stage DEF of the flow.
CLOCK_DIR        := $(CHECKS)/clock
CLOCK_SPEF_DIR   ?= $(SIGNOFF_OUT)/parasitics

# The sign-off run's SPEF of a corner if it is newer than the layout, else
# the stage's own SPEF of that corner beside its DEF, else its typical one,
# else none (the script extracts).
clock_spef = $(or $(shell f=$$(ls $(CLOCK_SPEF_DIR)/$(1)*.spef 2>/dev/null | head -1); \
  [ -n "$$f" ] && [ "$$f" -nt "$(CHECK_DEF)" ] && echo $$f),$(wildcard $(CHECK_DEF:.def=_$(1).spef)),$(wildcard $(CHECK_DEF:.def=.spef)))
CLOCK_SPEF_slow  ?= $(call clock_spef,slow)
CLOCK_SPEF_fast  ?= $(call clock_spef,fast)

.PHONY: check-clock-tree check-clock-tree-case
check-clock-tree:
	$(call need_file,$(CHECK_DEF),CLOCK)
	@mkdir -p $(CLOCK_DIR)
	@echo "clock trees of $(CHECK_DEF)"
	@failed=0; for mode in g x; do for corner in slow fast; do \
	  spef=$$( [ $$corner = slow ] && echo "$(CLOCK_SPEF_slow)" || echo "$(CLOCK_SPEF_fast)" ); \
	  CLOCK_DEF=$(CHECK_DEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	    timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_tree.tcl > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -h "^ROW\|^SLEW\|^    earliest\|^    latest\|^    spare\|^parasitics\|CLOCK FAIL" $(CLOCK_DIR)/$${mode}_$$corner.log | sed 's/^ROW //'; \
	  if [ $$status -ne 0 ] || ! grep -q "^ROW" $(CLOCK_DIR)/$${mode}_$$corner.log \
	     || grep -q "^ROW.* OVER$$\|CLOCK FAIL" $(CLOCK_DIR)/$${mode}_$$corner.log; then failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK FAIL  skew over 0.6 ns, insertion over 2.7 ns (2.60 ns for core_clk in x at slow), a clock pin over its slew limit, or a run that did not finish"; exit 1; fi; \
	echo "CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast, core_clk in x at slow within 2.60 ns, every clock pin within its slew limit"

# Four delay cells in front of one statistics memory's clock pin: the
# memory pin must come out latest and the check must fail.
check-clock-tree-case:
	$(call need_file,$(CHECK_DEF),CLOCK)
	@mkdir -p $(CHECKS)/clock_case
	CLOCK_DEF=$(CHECK_DEF) CLOCK_CASE_DEF=$(CHECKS)/clock_case/delayed.def \
	  openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/clock_tree_sram_delay.tcl > $(CHECKS)/clock_case/edit.log 2>&1
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-clock-tree CLOCK_DIR=$(CHECKS)/clock_case \
	    CHECK_DEF=$(CHECKS)/clock_case/delayed.def CLOCK_SPEF_slow= CLOCK_SPEF_fast= > $(CHECKS)/clock_case.log 2>&1; then \
	  echo "check-clock-tree passed a memory clock behind four delay cells"; exit 1; fi
	grep -A2 " core_clk " $(CHECKS)/clock_case.log | grep "latest   u_stats.u_ram.*A_CLK"
	@grep "CLOCK FAIL" $(CHECKS)/clock_case.log
	@if CLOCK_DEF=$(CHECK_DEF) CLOCK_MODE=g CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_slow) CLOCK_CASE_TRANSITION=0.05 \
	    timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_tree.tcl > $(CHECKS)/clock_case_slew.log 2>&1 \
	    && ! grep -q "CLOCK FAIL" $(CHECKS)/clock_case_slew.log; then \
	  echo "check-clock-tree passed clock pins over a 0.05 ns slew limit"; exit 1; fi
	grep -m 3 "CLOCK FAIL  clock slew" $(CHECKS)/clock_case_slew.log

# CURRENT DENSITY
# Segment currents that the sign-off ir check writes, against the
# technology LEF's DCCURRENTDENSITY, on the layout that the same run
# exported.
CURRENT_IR_DIR   ?= $(SIGNOFF_OUT)/ir
CURRENT_DEF      ?= $(SIGNOFF_OUT)/layout/final.def
CURRENT_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CURRENT_MACROS   := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                      RM_IHPSG13_2P_256x32_c2_bm_bist,$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: check-current-density check-current-density-case
check-current-density:
	python3 scripts/current_density.py --ir $(CURRENT_IR_DIR) --def $(CURRENT_DEF) \
	  --tech-lef $(CURRENT_TECH_LEF) --cell-lef $(CURRENT_CELL_LEF) --macro-lef $(CURRENT_MACROS)

# A rail and a via stack over their limits on a small grid of its own.
check-current-density-case:
	@mkdir -p $(CHECKS)
	@if python3 scripts/current_density.py --ir tests/cases/current_density_over \
	    --def tests/cases/current_density_over/grid.def --tech-lef $(CURRENT_TECH_LEF) --cell-lef $(CURRENT_CELL_LEF) \
	    > $(CHECKS)/current_case.log 2>&1; then \
	  echo "check-current-density passed a rail and vias over their limits"; exit 1; fi
	grep "OVER" $(CHECKS)/current_case.log
	@grep "CURRENT FAIL" $(CHECKS)/current_case.log

# SPARE CELLS
# Every standard cell within reach of a free spare of each kind, and the
# spares' share of the design's cells (doc/plan.rst, Spare cells).
SPARE_DIR  := $(CHECKS)/spares
spare_coverage = python3 scripts/spare_coverage.py --def $(CHECK_DEF) --settings flow/settings.tcl \
  --lefs $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: check-spares check-spares-case
check-spares:
	$(call need_file,$(CHECK_DEF),SPARES)
	@mkdir -p $(SPARE_DIR)
	@$(spare_coverage) > $(SPARE_DIR)/coverage.log 2>&1; status=$$?; cat $(SPARE_DIR)/coverage.log; exit $$status

# The spares of a region 600 um square removed, and every mux put to use:
# each must fail.
check-spares-case:
	$(call need_file,$(CHECK_DEF),SPARES)
	@mkdir -p $(SPARE_DIR)
	@if $(spare_coverage) --edits tests/cases/spares_region_removed.txt > $(SPARE_DIR)/case_region.log 2>&1; then \
	  echo "check-spares passed a layout with a region's spares removed"; exit 1; fi
	grep "^FAIL  .* beyond 170 um of a free spare" $(SPARE_DIR)/case_region.log
	@if $(spare_coverage) --edits tests/cases/spares_mux_used.txt > $(SPARE_DIR)/case_mux.log 2>&1; then \
	  echo "check-spares passed a layout with every spare mux used"; exit 1; fi
	grep "^FAIL  no free sg13g2_mux2_1" $(SPARE_DIR)/case_mux.log

# TIE CELLS
# Every tie cell within its load limit and within tie_distance of each load
# and antenna diode on its net, and no more tie cells than the release's
# target.
TIE_DIR    := $(CHECKS)/ties
TIE_MOST   ?= 2500
tie_cells   = python3 scripts/tie_cells.py --def $(CHECK_DEF) --settings flow/settings.tcl --most $(TIE_MOST) \
  --lefs $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --memory-lefs $(CHECK_KIT)/sg13g2_sram/lef

.PHONY: check-ties check-ties-case
check-ties:
	$(call need_file,$(CHECK_DEF),TIES)
	@mkdir -p $(TIE_DIR)
	@$(tie_cells) > $(TIE_DIR)/ties.log 2>&1; status=$$?; cat $(TIE_DIR)/ties.log; exit $$status

# One shared tie cell moved 60 um, and the loads of nine tie cells put on a
# tenth: each must fail.
check-ties-case:
	$(call need_file,$(CHECK_DEF),TIES)
	@mkdir -p $(TIE_DIR)
	@if $(tie_cells) --edits tests/cases/ties_far.txt > $(TIE_DIR)/case_far.log 2>&1; then \
	  echo "check-ties passed a tie cell moved 60 um from its loads"; exit 1; fi
	grep "^FAIL  .* farther than 45 um from the tie cell" $(TIE_DIR)/case_far.log
	grep "^  tie_shared_0 to " $(TIE_DIR)/case_far.log
	@if $(tie_cells) --edits tests/cases/ties_many.txt > $(TIE_DIR)/case_many.log 2>&1; then \
	  echo "check-ties passed a tie cell with the loads of ten"; exit 1; fi
	grep "^FAIL  1 tie cell over the load limit: tie_shared_0 with [0-9]* loads (limit 8)" $(TIE_DIR)/case_many.log

# PIN PLACES
# Every signal pin of the hand-off abstract on the layer and at the shapes
# that release 1.3 had. HANDOFF comes from the top Makefile, and the
# default here serves make -f scripts/checks.mk.
HANDOFF        ?= $(PART_BUILD)/handoff
PIN_PLACES_LEF ?= $(HANDOFF)/dlm.lef
PIN_PLACES_DIR := $(CHECKS)/pin_places

.PHONY: check-pin-places check-pin-places-case
check-pin-places:
	python3 scripts/pin_places.py $(PIN_PLACES_LEF) --check flow/$(PART).pin_places

# scan_in[0] one Metal4 track (0.48 um) east and apb_pready removed in a
# copy of the abstract: both must fail, and no other pin.
check-pin-places-case:
	@mkdir -p $(PIN_PLACES_DIR)
	awk -v moved='scan_in[0]' -v removed=apb_pready ' \
	  $$1 == "PIN" { pin = $$2 } \
	  pin == removed { if ($$1 == "END" && $$2 == pin) pin = ""; next } \
	  pin == moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48) } \
	  { print } \
	  $$1 == "END" && $$2 == pin { pin = "" }' $(PIN_PLACES_LEF) > $(PIN_PLACES_DIR)/case.lef
	@if python3 scripts/pin_places.py $(PIN_PLACES_DIR)/case.lef --check flow/$(PART).pin_places \
	    > $(PIN_PLACES_DIR)/case.log 2>&1; then \
	  echo "check-pin-places passed an abstract with scan_in[0] moved and apb_pready removed"; exit 1; fi
	grep "^FAIL  pin place: scan_in\[0\] .*, moved by x 0.480 y 0.000 um" $(PIN_PLACES_DIR)/case.log
	grep "^FAIL  pin place: apb_pready missing from the LEF" $(PIN_PLACES_DIR)/case.log
	@grep "^FAIL  pin places: 2 pins not as in the reference" $(PIN_PLACES_DIR)/case.log

# The part's table made again from the floorplan's pin rule (outline,
# memories and pin order) must equal the committed one. A change to any of
# them needs a new flow/$(PART).pin_places, made by the command in its
# first line.
PIN_RULE_SETTINGS ?= flow/settings.tcl
pin_rule = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 scripts/pin_places.py --check flow/$(PART).pin_places

.PHONY: pin-places-rule pin-places-rule-case
pin-places-rule:
	@mkdir -p $(PIN_PLACES_DIR)
	$(pin_rule) --rule $(PIN_PLACES_DIR)/rule.pin_places --settings $(PIN_RULE_SETTINGS)

# The scan pins' start one Metal4 track (0.48 um) east in a copy of the
# settings: the 19 north pins must fail, and no other.
pin-places-rule-case:
	@mkdir -p $(PIN_PLACES_DIR)
	awk '$$1 == "set" && $$2 == "north_pin_start" { $$3 += 0.48 } { print }' $(PIN_RULE_SETTINGS) \
	  > $(PIN_PLACES_DIR)/case_settings.tcl
	@if $(pin_rule) --rule $(PIN_PLACES_DIR)/case.pin_places --settings $(PIN_PLACES_DIR)/case_settings.tcl \
	    > $(PIN_PLACES_DIR)/rule_case.log 2>&1; then \
	  echo "pin-places-rule passed the scan pins moved 0.48 um east"; exit 1; fi
	grep "^FAIL  pin place: scan_clk .* in the rule, .*, moved by x 0.480 y 0.000 um" $(PIN_PLACES_DIR)/rule_case.log
	@grep "^FAIL  pin places: 19 pins not as in the reference of 252 (0 missing, 0 extra, 19 changed)" \
	  $(PIN_PLACES_DIR)/rule_case.log

endif
