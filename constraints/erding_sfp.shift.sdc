# Erding-SFP scan shift constraints

source /opt/signoff/sdc.tcl

# Core clock
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# Configuration clock
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# Keep cfg_clk 30 ps to 70 ps behind core_clk at the pins, as in functional
# mode. The chip's test clocks must hold the same phase.
set_clock_latency -source -early 30.0 [get_clocks cfg_clk]
set_clock_latency -source -late 70.0 [get_clocks cfg_clk]

# Clock margins
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set cell_derate 0.05
set net_derate 0.05
set_timing_derate -early [expr {1.0 - $cell_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $cell_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $net_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $net_derate}] -net_delay

# The bank macro has only a typical view, so its own delays get twice the
# standard-cell derate.
set macro_derate 0.10
set_timing_derate -early [expr {1.0 - $macro_derate}] -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late [expr {1.0 + $macro_derate}] -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Apply one budget to the inputs and outputs of an interface
proc budget_ports {edge budget patterns} {
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set_${direction}_delay {*}$edge -max $budget $ports
    set_${direction}_delay {*}$edge -min 0.0 $ports
  }
}

# Clock edges for the port budgets
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Core ports and chains 0 to 7
# scan_en is left free, so that its paths to every SE pin and clock gate
# test enable are timed against the tester budget like any other input.
set tester_budget 3000.0
budget_ports $core_edge $tester_budget {vin_* vout_* wload_* wdrain_*}
budget_ports $core_edge $tester_budget {scan_en scan_in[7:0] scan_out[7:0]}

# Core reset
# core_rst_n is asynchronous and held inactive while the tester shifts.
# Bound the pin-to-first-stage path to the functional core_clk period.
set core_reset_bound 937.5
# Reference the pin to core_clk, so that the first stage is a constrained endpoint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the hold check of core_rst_n, since the pin is asynchronous.
set_false_path -hold -from [get_ports core_rst_n]

# Configuration ports and chain 8
budget_ports $cfg_edge $tester_budget {s_axil_*}
budget_ports $cfg_edge $tester_budget {scan_in[8] scan_out[8]}

# Configuration reset
# cfg_rst_n is asynchronous and held inactive while the tester shifts.
# Bound the pin-to-first-stage path to the functional cfg_clk period.
set cfg_reset_bound 1875.0
# Reference the pin to cfg_clk, so that the first stage is a constrained endpoint.
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $cfg_reset_bound -ignore_clock_latency -from [get_ports cfg_rst_n]
# Drop the hold check of cfg_rst_n, since the pin is asynchronous.
set_false_path -hold -from [get_ports cfg_rst_n]
