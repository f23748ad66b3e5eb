# ECO OF RELEASE 1.3.1
# Release 1.3's RTL, tests and flow stay as they are, so that make still
# rebuilds its final layout. Copies in the build folder take the patches
# of this folder, and the ECO's configuration, bench and checks read those
# copies.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUNS    := duplicate_records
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
	  d["bench"]["plusargs"] += ["+test=" + run for run in sys.argv[2:]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC) $(ECO_RUNS)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# TOP-LEVEL BENCH ON THE PATCHED RTL
# make eco-sim [ECO_RUN=duplicate_records]; make eco-sim-frozen runs the
# patched bench on release 1.3's RTL, and make eco-sim-locked the locked
# bench on the patched RTL. Both cross runs must fail.
ECO_RUN ?= $(BENCH_RUNS) $(ECO_RUNS)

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
