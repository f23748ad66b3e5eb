# ECO OF RELEASE 1.3.1
# Release 1.3's RTL, tests and flow stay as they are, so that make still
# rebuilds its final layout. Copies in the build folder take the patches
# of this folder, and the ECO's configuration, bench and checks read those
# copies.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/dlm_tb.sv tb/dlm_model_pkg.sv $(wildcard tb/models/*.v) tests/xcheck/xcheck_tb.sv design.json

$(ECO_SRC)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk,)

# Every patch must apply without fuzz or offset, so that a change of the
# frozen files shows here rather than as a different ECO.
$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/xcheck
	cp -r rtl tb $(ECO_SRC)/
	cp tests/xcheck/xcheck_tb.sv $(ECO_SRC)/tests/xcheck/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  ! grep -q "offset\|fuzz" $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[1] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# TOP-LEVEL BENCH ON THE PATCHED RTL
# make eco-sim [ECO_RUN=duplicate_records]; make eco-sim-frozen runs the
# patched bench on release 1.3's RTL, and make eco-sim-locked the locked
# bench on the patched RTL. Both cross runs must fail. The sign-off command
# takes at most 12 runs, so the patched backpressure run starts with the
# duplicate records test, which also runs alone under its own name.
ECO_RUN ?= $(BENCH_RUNS)

eco_sim = $(MAKE) --no-print-directory sim BENCH_RTL="$(1)" RUN="$(4)" \
  BENCH_SOURCES="$(2)/tb/dlm_model_pkg.sv $(2)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/$(3) SIM_DIR=$(ECO)/$(3)/sim

.PHONY: eco-sim eco-sim-frozen eco-sim-locked
eco-sim: eco-sources
	$(call eco_sim,$(ECO_RTL),$(ECO_SRC),bench,$(ECO_RUN))

eco-sim-frozen: eco-sources
	$(call eco_sim,$(RTL),$(ECO_SRC),bench_frozen,$(ECO_RUN))

eco-sim-locked: eco-sources
	$(call eco_sim,$(ECO_RTL),.,bench_locked,$(BENCH_RUNS))

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence check, and the netlist that the
# edits are compared with.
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
# FLOW, so these rules stand only beside release 1.3's own flow folder.
ifeq ($(FLOW),$(BUILD)/flow)
ECO_LAYOUT  := $(ECO)/layout
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The edit list is found by query in release 1.3's routed netlist.
$(ECO)/edits.tcl: $(FLOW)/$(FINAL).odb scripts/eco_edits.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_edits.py $(FLOW)/$(FINAL).v --liberty $(ECO_LIBERTY) --out $@.new > $(ECO)/edits.log \
	  || { cat $(ECO)/edits.log; exit 1; }
	@cat $(ECO)/edits.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/layout.stamp: $(ECO)/edits.tcl FORCE
	$(call content_stamp,flow/eco_records.tcl $(FLOW_SHARED) $(PNR_INPUTS) $(ECO)/edits.tcl $(FLOW)/$(FINAL).odb,$(THREADS))

$(ECO_LAYOUT)/dlm.odb: $(ECO)/layout.stamp
	@mkdir -p $(@D)
	DLM_FINAL=$(FINAL) DLM_ECO_OUT=$(ECO_LAYOUT) DLM_ECO_EDITS=$(ECO)/edits.tcl \
	  $(call place_and_route,flow/eco_records.tcl) > $(ECO)/layout.log 2>&1 || { tail -30 $(ECO)/layout.log; exit 1; }
	@$(call names_found,$(ECO)/layout.log)
	@cat $(ECO_LAYOUT)/edit.log

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/dlm.odb

# The ECO's GDS by the same merge as release 1.3's.
$(ECO_LAYOUT)/dlm.gds: $(ECO_LAYOUT)/dlm.odb $(FLOW)/dlm.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=dlm -rd in_def=$(ECO_LAYOUT)/dlm.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/dlm.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; rm -f $@; exit 1; }

.PHONY: eco-gds eco-layers
eco-gds: $(ECO_LAYOUT)/dlm.gds

# Layers of the ECO's GDS that differ from release 1.3's: the masks that
# the change would remake.
eco-layers: $(ECO_LAYOUT)/dlm.gds $(FLOW)/dlm.gds
	python3 scripts/gds_layers.py --before $(FLOW)/dlm.gds --after $(ECO_LAYOUT)/dlm.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp | tee $(ECO)/layers.txt

# The layer report must find the changed layers of a GDS whose Metal3 and
# Via2 shapes of one cell were moved.
eco-layers-case: $(FLOW)/dlm.gds
	python3 tests/cases/gds_layers_moved.py $(FLOW)/dlm.gds $(ECO)/layers_case.gds
	python3 scripts/gds_layers.py --before $(FLOW)/dlm.gds --after $(ECO)/layers_case.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO)/layers_case.txt
	grep -x "masks: Metal3, Via2" $(ECO)/layers_case.txt
endif

# MEMORY ACCESSES OF THE WORKLOAD
# The ECO's configuration takes release 1.3's memory access power of the G
# window, which holds only while the patched workload run makes the same
# accesses. This derives it again and compares.
.PHONY: eco-memory-power
eco-memory-power: eco-sources $(ECO)/synth/dlm.v
	$(MAKE) --no-print-directory $(ECO)/power/access_g.log BENCH_RTL="$(ECO_RTL)" \
	  BENCH_SOURCES="$(ECO_SRC)/tb/dlm_model_pkg.sv $(ECO_SRC)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/bench POWER_DIR=$(ECO)/power
	python3 scripts/memory_power.py $(ECO)/power/access_g.log $(ECO)/synth/dlm.v --window g > $(ECO)/power/memory_g.toml
	diff signoff/memory_g.toml $(ECO)/power/memory_g.toml

# SIGN-OFF OF THE ECO
ECO_SIGNOFF := $(BUILD)/signoff/dlm_eco

.PHONY: eco-ready eco-signoff
eco-ready: $(ECO)/layout/dlm.gds $(ECO)/synth/dlm.v eco-sources

eco-signoff: eco-ready
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/dlm_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# OWN CHECKS ON THE ECO'S LAYOUT
# The checks of release 1.3, on the ECO's netlist, DEF and extraction. The
# scan chains are release 1.3's, since the field register is not on one.
ECO_CHECKS := CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO)/layout/dlm.v CHECK_DEF=$(ECO)/layout/dlm.def \
  CHECK_CHAINS=$(FLOW)/chains.txt CHECK_RTL="$(ECO_RTL)" XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
  SDF_SPEF_DIR=$(ECO_SIGNOFF)/parasitics SDF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def \
  CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CURRENT_IR_DIR=$(ECO_SIGNOFF)/ir CURRENT_DEF=$(ECO_SIGNOFF)/layout/final.def

.PHONY: eco-own-checks eco-own-checks-cases eco-check-scan-coverage
eco-own-checks: eco-sources
	@status=0; \
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-check-scan-coverage || status=1; \
	exit $$status

# Chains and scan coverage of the floorplan check on the ECO's layout. The
# rest of that check holds the placed design's utilization, which the
# routed layout exceeds by its clock tree and repair cells.
eco-check-scan-coverage:
	@mkdir -p $(ECO)/checks
	-python3 scripts/check_floorplan.py --def $(ECO)/layout/dlm.def --netlist $(ECO)/layout/dlm.v \
	  --settings flow/settings.tcl --pins flow/dlm.pins > $(ECO)/checks/floorplan.log 2>&1
	grep "^pass  scan chains" $(ECO)/checks/floorplan.log
	grep "^pass  scan coverage" $(ECO)/checks/floorplan.log || { grep "scan coverage" $(ECO)/checks/floorplan.log; exit 1; }

eco-own-checks-cases: eco-sources
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks-cases $(ECO_CHECKS)

# HAND-OFF VIEWS OF THE ECO'S LAYOUT
ECO_VIEWS := FLOW=$(ECO)/layout FINAL=dlm HANDOFF=$(ECO)/handoff VIEW_WORK=$(ECO)/views \
  SIGNOFF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics

# LANDING CHECKS OF THE ECO
# Lock, design and bench of the ECO's configuration on the patched copies.
CI_ECO_THREADS := 4

.PHONY: ci-eco
ci-eco: eco-sources
	signoff run signoff/dlm_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco -j $(CI_ECO_THREADS)

# The hand-off is release 1.3.1's: the views of the ECO's layout in
# build/eco/handoff. make views builds release 1.3's own in build/handoff.
.PHONY: handoff check-views check-views-case
handoff: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

check-views: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

check-views-case: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views-check-case $(ECO_VIEWS)

# PICTURE OF THE CHANGE
# The region of the change: used spares red, other spares pink, and the
# wires of the touched nets coloured by layer.
ECO_PICTURE := runs/eco_release_1_3_1.png

.PHONY: eco-picture
eco-picture: $(ECO)/layout/dlm.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO)/layout/dlm.def --edit-log $(ECO)/layout/edit.log --out $(ECO_PICTURE) \
	  --lefs $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
