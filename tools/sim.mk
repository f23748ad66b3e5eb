# Four-state simulation by poppy; see tools/README.rst.

# The clock muxes have no reset and settle from any two-state start, so
# only they start from two-state values that the seed draws, and every
# other state starts unknown. In the RTL that is the module dlm_clocks.
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs
simulate_rtl_four_state = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) \
  --two-state=random:$(3) --two-state-module dlm_clocks $(4)

# Options that start one module from two-state values that the seed draws.
# $(1) module
random_start = --two-state-module $(1)

# A netlist is flat, so the sequential cells of u_clocks are named one by
# one, from a file of instance paths. The kit's cell models run without
# their timing checks and paths.
# $(1) file list, $(2) top, $(3) seed, $(4) file of instances, $(5) plusargs
simulate_netlist_four_state = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) -nospecify \
  --two-state=random:$(3) $$(sed 's/^/--two-state-scope /' $(4)) $(5)

# A netlist with the layout's delays from SDF and the cell models' timing
# checks on. Negative hold limits stay negative (+neg_tchk). A violation
# leaves the flop's value alone and is written to the report, which the
# check reads. The two-state start above can't go with SDF, so a testbench
# sets the clock mux state itself.
# $(1) file list, $(2) top, $(3) seed, $(4) min or max, $(5) SDF files,
# $(6) report of violations, $(7) plusargs
simulate_netlist_timed = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) +neg_tchk \
  $(foreach sdf,$(5),-sdf $(4):$(2).dut=$(sdf)) -tchk_report $(6) $(7)

# Whether the simulator took every cell of an SDF: $(1) log, $(2) SDF
sdf_taken = grep -h "^\[sdf\] $(2) " $(1) | grep -q "cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch).* parse errors 0"

# Timing check violations in the simulator's report from a time on, other
# than at the first stage of a synchronizer, which samples an asynchronous
# input by design. $(1) report, $(2) time in ps
late_violations = awk -F'\t' -v from=$(2) 'NR > 1 && $$1 >= from && $$2 !~ /\.stage1\$$/' $(1)

# Unit tests: compile and run in one call, two threads.
SIM_RUN = poppy sim --threads 2
