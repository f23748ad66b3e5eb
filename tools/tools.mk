# Synthesis by gatesyn, layout by laypnr, simulation by poppy and
# equivalence by eqcheck; see tools/README.rst.
KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# $(1) output folder, $(2) constraints
synthesize = DLM_SYNTH_OUT=$(1) DLM_SDC=$(2) DLM_RTL_FILES="$(RTL)" DLM_DEFINES="$(DEFINES)" DLM_MACROS="$(MACROS)" \
  DLM_THREADS=$(THREADS) gatesyn tools/synth.tcl

# LAYOUT
# $(1) the stage's script; it reads the kit, the build folder and the mode
# from the environment.
place_and_route = DLM_BUILD=$(FLOW) DLM_HOOKS=tools/hooks laypnr -exit $(1)
PNR_INPUTS := tools/tools.mk $(wildcard tools/hooks/*.tcl)

# A name in the constraints that matches nothing is only a warning of the
# timer (STA-0363 pin, STA-0366 port, and their kin), so the log is read.
names_found = ! grep -E '\[WARNING STA-03(5[0-9]|6[0-9])\].* not found' $(1)

# SIMULATION
# $(1) sources, $(2) seed; the mux state has no reset, so it starts from
# two-state values that the seed draws.
simulate_clk_mux = poppy sim $(1) --top clk_mux_tb --seed $(2) --two-state=random:$(2) --two-state-module dlm_clocks

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off: the reference
# and a copy of the netlist lose the scan outputs, and eqcheck runs in the
# real folder with its inputs one folder below.
EQUIV := $(FLOW)/equiv

$(EQUIV)/in/ref.v: $(FLOW)/synth/dlm.v
	@mkdir -p $(@D)
	gatesyn ref --top dlm $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach define,$(DEFINES),-D $(define)) --remove-port scan_out \
	  --findings $(EQUIV)/in/findings.txt -o $@ $(RTL) > $(EQUIV)/ref.log 2>&1 || { tail -20 $(EQUIV)/ref.log; exit 1; }
	rm -rf $(EQUIV)/in/stages
	cp -r $(FLOW)/synth/stages $(EQUIV)/in/stages

$(EQUIV)/in/net.v: $(FLOW)/7_place.odb tools/strip_scan_out.py
	@mkdir -p $(@D)
	python3 tools/strip_scan_out.py $(FLOW)/7_place.v $@

$(EQUIV)/pass: $(EQUIV)/in/ref.v $(EQUIV)/in/net.v tools/equiv.yaml
	cp tools/equiv.yaml $(EQUIV)/job.yaml
	printf "liberty_files: [%s]\n" "$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))" >> $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	tail -3 $(EQUIV)/equiv.log
	touch $@

comma := ,
