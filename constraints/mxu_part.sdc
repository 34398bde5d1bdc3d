# MODE
# The flow times func with scan_en free, so that shift paths get hold repair.
# Sign-off sets SIGNOFF_MODE for each of func and shift.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SHIFT
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]    ;# shift enable held high
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port faces the channel stage of its half, up to 250 um of repeated
# wire away, so the top takes 500 ps of an input's period and 700 ps of an
# output's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 500
set output_budget 700

# WEIGHT-ROW LOAD
set_input_delay {*}$outside -max $input_budget [get_ports wl_*]
set_input_delay {*}$outside -min 0 [get_ports wl_*]

# BROADCAST
set_input_delay {*}$outside -max $input_budget [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# PARTITION RESULTS
set_input_delay {*}$outside -max $input_budget [get_ports {pr_rd pr_pair* pr_release}]
set_input_delay {*}$outside -min 0 [get_ports {pr_rd pr_pair* pr_release}]
set_output_delay {*}$outside -max $output_budget [get_ports {pr_valid pr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pr_valid pr_data*}]

# RESET
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST
# scan_en is spread from the die's west edge, so the top takes 700 ps of it.
# In shift the chains cross the channels at 100 MHz.
set scan_enable_budget [dict get {func 700 shift 4000} $mode]
set scan_input_budget [dict get {func 500 shift 4000} $mode]
set scan_output_budget [dict get {func 700 shift 4000} $mode]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
