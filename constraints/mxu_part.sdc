# MODE
# Sign-off sets SIGNOFF_MODE to func or shift, and judges only those two. The
# flow reads the merged view (no SIGNOFF_MODE): the functional clock with
# scan_en free, so that shift paths get hold repair as well. The partition's
# views are written from it too, so that the top's shift mode finds the
# scan_en arcs.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set period [dict get {merged 1250 func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODES
# scan_en is static at 0 while the chip runs, and 1 while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]    ;# functional use: scan_en held low, as the chip runs
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]    ;# shift enable held high
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take the kit's corner spread.
source constraints/sram_derates.sdc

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

# An input changes at the earliest after a top register's clock-to-output
# and its channel stage's wire. Flat timing of release 1.0 measured 17.7 ps
# after the partition registers' mean arrival at the fast corner, at the
# earliest pin (scripts/part_input_arrivals.tcl). The top's hold repair
# keeps its 12 ps margin at the partitions' pins above this budget, so the
# budget is 5 ps, and flat hold across both levels checks it. Release 1.2's
# routed levels read -2.8 ps at pr_rd at FF, under this budget: a listed
# miss, which the top's timing against the partition's views and flat hold
# cover.
set input_min 5

# The scan inputs come straight from the top's scan_in ports, whose pins lie
# over the partitions. On the routed levels they change at the earliest
# 9.8 ps before the partition registers' mean arrival at SS (6.9 ps at FF),
# so they take -20 ps, and make part-input-arrivals checks the figure. The
# partition's layout up to 5_3_eco was built with 0 for them, and the flow's
# stages that rebuild it read that budget (flow/mxu_part/setup.tcl); the
# repair on sign-off's extraction (5_4_repair) meets -20.
set scan_input_min -20
if {[info exists ::scan_input_min_layout]} {
  set scan_input_min $::scan_input_min_layout
}

# WEIGHT-ROW LOAD
set_input_delay {*}$outside -max $input_budget [get_ports wl_*]
set_input_delay {*}$outside -min $input_min [get_ports wl_*]

# BROADCAST
set_input_delay {*}$outside -max $input_budget [get_ports bc_*]
set_input_delay {*}$outside -min $input_min [get_ports bc_*]

# PARTITION RESULTS
set_input_delay {*}$outside -max $input_budget [get_ports {pr_rd pr_pair* pr_release}]
set_input_delay {*}$outside -min $input_min [get_ports {pr_rd pr_pair* pr_release}]
set_output_delay {*}$outside -max $output_budget [get_ports {pr_valid pr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pr_valid pr_data*}]

# RESET
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# TEST
# The chains run at 100 MHz in shift, and the outside takes 4 ns of each test
# port there, at both levels. In func scan_en is a constant (above), so its
# budget only sets the merged view's. There both levels give it 100 ps, so
# that the flow bounds the shift paths at the functional clock without
# spending cells on a signal that is static while the clock runs at speed.
# scan_en is held constant in both modes, so its minimum delay of 0 bounds
# the flow's merged view alone; the top drives it straight from its own
# scan_en port, as it drives the scan inputs.
set scan_enable_budget [dict get {merged 100 func 100 shift 4000} $mode]
set scan_input_budget [dict get {merged 500 func 500 shift 4000} $mode]
set scan_output_budget [dict get {merged 700 func 700 shift 4000} $mode]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $scan_input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
