# ECO OF RELEASE 1.2
# The RTL and tests of release 1.1 stay as they are. Copies in the build
# folder take the patches of this folder, and the ECO's configuration,
# bench and unit test read those copies.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/dlm_tb.sv tb/dlm_model_pkg.sv $(wildcard tb/models/*.v) tests/unit/latency_tb.sv \
               tests/xcheck/xcheck_tb.sv design.json

$(ECO_SRC)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk,)

# Every patch must apply without fuzz or offset, so that a change of the
# frozen files shows here rather than as a different ECO.
$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/unit $(ECO_SRC)/tests/xcheck
	cp -r rtl tb $(ECO_SRC)/
	cp tests/unit/latency_tb.sv $(ECO_SRC)/tests/unit/
	cp tests/xcheck/xcheck_tb.sv $(ECO_SRC)/tests/xcheck/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  ! grep -q "offset\|fuzz" $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

ECO_RTL    := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LAYOUT := $(ECO)/layout

# TOP-LEVEL BENCH ON THE PATCHED RTL
# make eco-sim [RUN=floor]; make eco-sim-frozen runs the patched bench on
# the RTL of release 1.1, and make eco-sim-locked the locked bench on the
# patched RTL.
eco_sim = $(MAKE) --no-print-directory sim BENCH_RTL="$(1)" \
  BENCH_SOURCES="$(2)/tb/dlm_model_pkg.sv $(2)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/$(3) SIM_DIR=$(ECO)/$(3)/sim

.PHONY: eco-sim eco-sim-frozen eco-sim-locked
eco-sim: eco-sources
	$(call eco_sim,$(ECO_RTL),$(ECO_SRC),bench)

eco-sim-frozen: eco-sources
	$(call eco_sim,$(RTL),$(ECO_SRC),bench_frozen)

eco-sim-locked: eco-sources
	$(call eco_sim,$(ECO_RTL),.,bench_locked)

# MEMORY ACCESSES OF THE WORKLOAD
# The ECO's configuration takes release 1.1's memory access power of the G
# window, which holds only while the patched workload run makes the same
# accesses. This derives it again and compares.
.PHONY: eco-memory-power
eco-memory-power: eco-sources $(ECO)/synth/dlm.v
	$(MAKE) --no-print-directory $(ECO)/power/access_g.log BENCH_RTL="$(ECO_RTL)" \
	  BENCH_SOURCES="$(ECO_SRC)/tb/dlm_model_pkg.sv $(ECO_SRC)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/bench POWER_DIR=$(ECO)/power
	python3 scripts/memory_power.py $(ECO)/power/access_g.log $(ECO)/synth/dlm.v --window g > $(ECO)/power/memory_g.toml
	diff signoff/memory_g.toml $(ECO)/power/memory_g.toml

# LATENCY UNIT TEST ON THE PATCHED RTL
eco_unit_latency = $(MAKE) --no-print-directory $(1) UNIT_DIR=$(ECO)/unit LATENCY_RTL=$(ECO_SRC)/rtl/dlm_latency.sv \
  LATENCY_COMPILE="-DFUNCTIONAL --timescale 1ns/1ps --top latency_tb +libext+.sv+.v -y $(CURDIR)/$(ECO_SRC)/rtl \
  -y $(CURDIR)/tb/models $(CURDIR)/$(ECO_SRC)/rtl/dlm_pkg.sv $(CURDIR)/$(ECO_SRC)/tb/dlm_model_pkg.sv \
  $(CURDIR)/$(ECO_SRC)/rtl/dlm_latency.sv $(CURDIR)/$(ECO_SRC)/tests/unit/latency_tb.sv"

.PHONY: eco-unit-latency
eco-unit-latency: eco-sources
	$(call eco_unit_latency,unit-latency)

# SYNTHESIS OF THE PATCHED RTL
# The guide of the netlist edits, and the netlist that the ECO's
# equivalence check takes as its reference.
$(ECO)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC) $(SYNTH_INPUTS),$(MACROS) $(THREADS))

$(ECO)/synth/dlm.v: RTL := $(ECO_RTL)
$(ECO)/synth/dlm.v: $(ECO)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,$(@D),flow/dlm_g.sdc) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO)/synth/dlm.v

# NETLIST EDITS AND LAYOUT
# A make that builds the views of the ECO's layout names that layout as
# FLOW, so these rules stand only beside release 1.1's own flow folder.
ifeq ($(FLOW),$(BUILD)/flow)
# The edit list is found by query in release 1.1's routed netlist; the
# layout stage applies it to release 1.1's final database.
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO)/edits.tcl: $(FLOW)/$(FINAL).odb scripts/eco_edits.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_edits.py $(FLOW)/$(FINAL).v --liberty $(ECO_LIBERTY) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/layout.stamp: $(ECO)/edits.tcl FORCE
	$(call content_stamp,flow/eco_duplicates.tcl $(FLOW_SHARED) $(PNR_INPUTS) $(ECO)/edits.tcl $(FLOW)/$(FINAL).odb,$(THREADS))

$(ECO_LAYOUT)/dlm.odb: $(ECO)/layout.stamp
	@mkdir -p $(@D)
	DLM_ECO_OUT=$(ECO_LAYOUT) DLM_ECO_EDITS=$(ECO)/edits.tcl $(call place_and_route,flow/eco_duplicates.tcl) \
	  > $(ECO)/layout.log 2>&1 || { tail -20 $(ECO)/layout.log; exit 1; }
	@$(call names_found,$(ECO)/layout.log)
	@grep "^eco: " $(ECO)/layout.log

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/dlm.odb

# The ECO's GDS by the same merge as release 1.1's.
$(ECO_LAYOUT)/dlm.gds: $(ECO_LAYOUT)/dlm.odb $(FLOW)/dlm.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=dlm -rd in_def=$(ECO_LAYOUT)/dlm.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/dlm.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; rm -f $@; exit 1; }

.PHONY: eco-gds
eco-gds: $(ECO_LAYOUT)/dlm.gds
endif

# SIGN-OFF OF THE ECO
ECO_SIGNOFF := build/signoff/dlm_eco

.PHONY: eco-ready eco-signoff
eco-ready: $(ECO_LAYOUT)/dlm.gds $(ECO)/synth/dlm.v eco-sources

eco-signoff: eco-ready
	signoff run signoff/dlm_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# OWN CHECKS ON THE ECO'S LAYOUT
# The checks of release 1.1, on the ECO's netlist, DEF and extraction. The
# scan chains are release 1.1's, since the ECO adds no register.
ECO_CHECKS := CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO_LAYOUT)/dlm.v CHECK_DEF=$(ECO_LAYOUT)/dlm.def \
  CHECK_CHAINS=$(FLOW)/chains.txt CHECK_RTL="$(ECO_RTL)" XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
  SDF_SPEF_DIR=$(ECO_SIGNOFF)/parasitics SDF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def \
  CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CURRENT_IR_DIR=$(ECO_SIGNOFF)/ir CURRENT_DEF=$(ECO_SIGNOFF)/layout/final.def

.PHONY: eco-own-checks eco-own-checks-cases
eco-own-checks: eco-sources
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks $(ECO_CHECKS)

eco-own-checks-cases: eco-sources
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks-cases $(ECO_CHECKS)

# HAND-OFF VIEWS OF THE ECO'S LAYOUT
ECO_VIEWS := FLOW=$(ECO_LAYOUT) FINAL=dlm HANDOFF=$(ECO)/handoff VIEW_WORK=$(ECO)/views \
  SIGNOFF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics

.PHONY: eco-handoff eco-check-views eco-check-views-case
eco-handoff: $(ECO_LAYOUT)/dlm.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-check-views: $(ECO_LAYOUT)/dlm.gds
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

eco-check-views-case: $(ECO_LAYOUT)/dlm.gds
	$(MAKE) --no-print-directory views-check-case $(ECO_VIEWS)

# LANDING CHECKS OF THE ECO
# Lock, design and bench of the ECO's configuration on the patched copies,
# and the patched unit test of the latency unit.
.PHONY: ci-eco
ci-eco: eco-sources
	signoff run signoff/dlm_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco -j $(CI_ECO_THREADS)
	$(call eco_unit_latency,unit-latency)
