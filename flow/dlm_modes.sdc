set tap_mux  u_clocks.u_tap_mux.u_join
set core_mux u_clocks.u_core_mux.u_join

# CLOCKS
if {$dlm_mode eq "shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
} else {
  create_clock -name ref_1g  -period 8.0  [get_ports ref_1g]
  create_clock -name ref_2g5 -period 6.4  [get_ports ref_2g5]
  create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
  create_generated_clock -name ref_2g5_div2 -source [get_ports ref_2g5] -divide_by 2 \
    [get_pins u_clocks.u_test_div2/X]
}

# CLOCK MUXES
# The deselected source of each mux is tied off at its join input, so that
# each mux output carries one clock in each mode.
if {$dlm_mode eq "g"} {
  set_case_analysis 0 [get_pins $tap_mux/B]  ;# ref_2g5 deselected in g mode
  set_case_analysis 0 [get_pins $core_mux/B] ;# ref_2g5_div2 deselected in g mode
  create_generated_clock -name tap_clk -source [get_ports ref_1g] -master_clock ref_1g -divide_by 1 \
    [get_pins $tap_mux/X]
  create_generated_clock -name core_clk -source [get_ports ref_1g] -master_clock ref_1g -divide_by 1 \
    [get_pins $core_mux/X]
} elseif {$dlm_mode eq "x"} {
  set_case_analysis 0 [get_pins $tap_mux/A]  ;# ref_1g deselected in x mode
  set_case_analysis 0 [get_pins $core_mux/A] ;# ref_1g deselected in x mode
  create_generated_clock -name tap_clk -source [get_ports ref_2g5] -master_clock ref_2g5 -divide_by 1 \
    [get_pins $tap_mux/X]
  create_generated_clock -name core_clk -source [get_pins u_clocks.u_test_div2/X] \
    -master_clock ref_2g5_div2 -divide_by 1 [get_pins $core_mux/X]
} else {
  set_case_analysis 0 [get_pins $tap_mux/B]  ;# scan shift passes the first mux input alone
  set_case_analysis 0 [get_pins $core_mux/B] ;# scan shift passes the first mux input alone
}

if {$dlm_mode ne "shift"} {
  create_generated_clock -name core_clk_out -source [get_pins $core_mux/X] -master_clock core_clk \
    -divide_by 1 [get_ports core_clk_out]
} else {
  create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_ports core_clk_out]
}

# TEST PINS
if {$dlm_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode] ;# test muxes pass scan_clk in shift
  set_case_analysis 1 [get_ports scan_en]   ;# shift paths only
} else {
  set_case_analysis 0 [get_ports scan_mode] ;# functional clocks through the test muxes
  set_case_analysis 0 [get_ports scan_en]   ;# functional paths only
}

# UNCERTAINTY AND DERATES
if {$dlm_mode eq "shift"} {
  set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk core_clk_out}]
  set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk core_clk_out}]
} else {
  set core_period [expr {$dlm_mode eq "g" ? 8.0 : 12.8}]
  set tap_period  [expr {$dlm_mode eq "g" ? 8.0 : 6.4}]
  foreach {clock period} [list ref_1g 8.0 ref_2g5 6.4 ref_2g5_div2 12.8 apb_clk 20.0 \
                              tap_clk $tap_period core_clk $core_period core_clk_out $core_period] {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
  }
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transitions within 10% of the period of the clock that launches them,
# and no more than 0.75 ns, where the slow flop's setup has grown by
# 0.21 ns: 0.64 ns for ref_2g5 in both modes and tap_clk in x, 0.75 ns
# for the rest. The timer holds the trees' pins to these limits too.
if {$dlm_mode ne "shift"} {
  set_max_transition 0.75 [current_design]
  set_max_transition -data_path 0.64 [get_clocks ref_2g5]
}
if {$dlm_mode eq "x"} {
  set_max_transition -data_path 0.64 [get_clocks tap_clk]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

if {$dlm_mode ne "shift"} {
  # taps, 40% of the tap period
  set taps [get_ports {tap0_* tap1_* tap2_* tap3_*}]
  set outside [at_mean_arrival tap_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $tap_period}] $taps
  set_input_delay {*}$outside -min 0.5 $taps

  # APB
  set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set outside [at_mean_arrival apb_clk]
  set_input_delay {*}$outside -max 10.0 $apb_inputs
  set_input_delay {*}$outside -min 0.0 $apb_inputs
  set_output_delay {*}$outside -max 10.0 $apb_outputs
  set_output_delay {*}$outside -min 0.0 $apb_outputs

  # records, half the core period against the forwarded clock at its pin
  set half_core [expr {0.5 * $core_period}]
  set_input_delay -clock core_clk_out -max $half_core [get_ports rec_ready]
  set_input_delay -clock core_clk_out -min 0.0 [get_ports rec_ready]
  set_output_delay -clock core_clk_out -max $half_core [get_ports {rec_valid rec_data*}]
  set_output_delay -clock core_clk_out -min 0.0 [get_ports {rec_valid rec_data*}]

  # Scan data means nothing outside shift and has no budget there.
  set_max_delay $core_period -from [get_ports scan_in*] ;# scan data idle outside shift, bounded only
  set_max_delay $core_period -to [get_ports scan_out*]  ;# scan data idle outside shift, bounded only
} else {
  # scan, 40% of the scan period
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 16.0 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

  # The functional ports carry nothing while the chains shift.
  set functional_inputs [get_ports {tap0_* tap1_* tap2_* tap3_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* rec_ready}]
  set functional_outputs [get_ports {apb_prdata* apb_pready apb_pslverr rec_valid rec_data*}]
  set_max_delay 40.0 -from $functional_inputs ;# functional inputs idle in shift, bounded only
  set_max_delay 40.0 -to $functional_outputs  ;# functional outputs idle in shift, bounded only
}

# RESETS
# Both resets are asynchronous pins that enter through synchronizers, so
# they get a bound of the fastest clock's period in place of a budget. The
# input delay only gives the bound a start.
if {$dlm_mode eq "shift"} {
  set reset_bound 40.0
  set_input_delay 0.0 -clock scan_clk [get_ports {rst_n apb_rst_n}]
} else {
  set reset_bound 6.4
  set_input_delay 0.0 -clock ref_1g [get_ports rst_n]
  set_input_delay 0.0 -clock apb_clk [get_ports apb_rst_n]
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] ;# asynchronous reset pins, bounded
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] ;# asynchronous reset pins have no hold relation

# CROSSINGS
# Every path between engine domains passes a synchronizer or is qualified
# by one, so each gets the faster clock's period as a bound and no hold
# check. Tap and core keep the bound in g too, where both run on ref_1g.
if {$dlm_mode ne "shift"} {
  set crossings [list \
    apb_clk ref_1g 8.0 \
    ref_1g apb_clk 8.0 \
    apb_clk ref_2g5 6.4 \
    ref_2g5 apb_clk 6.4 \
    ref_1g ref_2g5 6.4 \
    ref_2g5 ref_1g 6.4 \
    apb_clk tap_clk $tap_period \
    tap_clk apb_clk $tap_period \
    apb_clk core_clk $core_period \
    core_clk apb_clk $core_period \
    tap_clk core_clk [expr {min($tap_period, $core_period)}] \
    core_clk tap_clk [expr {min($tap_period, $core_period)}]]

  # The muxed clocks follow one reference in each mode, and the other
  # reference still runs, so its sinks (the mux synchronizers and the scan
  # lockup latches on its tree) cross to them like any other engine domain.
  if {$dlm_mode eq "g"} {
    lappend crossings \
      ref_2g5 tap_clk 6.4 tap_clk ref_2g5 6.4 ref_2g5 core_clk 6.4 core_clk ref_2g5 6.4 \
      ref_2g5_div2 tap_clk 8.0 tap_clk ref_2g5_div2 8.0 ref_2g5_div2 core_clk 8.0 core_clk ref_2g5_div2 8.0
  } else {
    lappend crossings \
      ref_1g tap_clk 6.4 tap_clk ref_1g 6.4 ref_1g core_clk 8.0 core_clk ref_1g 8.0
  }
  foreach {launch capture bound} $crossings {
    # synchronized crossing, bounded by the faster period
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # synchronized crossing, no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
