# MODE
# Sign-off sets SIGNOFF_MODE to func or shift, and judges only those two. The
# flow reads the merged view (no SIGNOFF_MODE): the functional clock with
# scan_en and scan_mode free, so that shift paths get hold repair as well.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set period [dict get {merged 1111 func 1111 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# TEST MODES
# scan_en and scan_mode are static at 0 while the chip runs, and both 1 while
# the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]    ;# functional use: scan_en held low, as the chip runs
  set_case_analysis 0 [get_ports scan_mode]  ;# functional use: scan_mode held low, as the chip runs
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]    ;# shift enable held high
  set_case_analysis 1 [get_ports scan_mode]  ;# test mode held high
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs sit inside the partitions behind their port registers, so no path
# of the top passes them and they need no derate here.

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# The ring and the core exchange a four-phase request and acknowledge through
# two-flop synchronisers, and the transfer word stands still while the request
# is up. Each crossing is bounded to one core period of the grade, so that the
# word has settled before the request is seen, and hold does not apply across
# it.
set crossing_bound 1111
# Core to ring, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring, asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ASYNCHRONOUS RESETS
# Each reset pin goes straight into the first stage of its own domain's
# synchroniser. The input delay of 0 only makes the pin a start point, so that
# the first stage is timed at all. The bound then replaces the clock's setup
# check and keeps the wire to the first stage short.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Core reset pin, asynchronous to clk, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# Ring reset pin, asynchronous to ring_clk, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Core reset pin, no hold check: the pin may change at any time against clk
set_false_path -hold -from [get_ports rst_n]
# Ring reset pin, no hold check: the pin may change at any time against ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# INPUT HOLD
# The flow times both corners in one session, where the budgets' reference
# register sits up to 27 ps off the fast corner's mean arrival. Its hold
# repair then left the activation inputs at +2 ps against sign-off's
# reference, and the scan inputs at -10 ps into the partitions' first flops
# in flat timing. The merged view gives the stream and scan inputs 20 ps less
# minimum delay, so that the flow repairs them with that margin; sign-off's
# modes keep 0.
set input_hold_min [dict get {merged -20 func 0 shift 0} $mode]

# WEIGHTS IN
set_input_delay {*}$outside -max 550 [get_ports {wt_valid wt_data* wt_last}]
set_input_delay {*}$outside -min $input_hold_min [get_ports {wt_valid wt_data* wt_last}]
set_output_delay {*}$outside -max 550 [get_ports wt_ready]
set_output_delay {*}$outside -min 0 [get_ports wt_ready]

# ACTIVATIONS IN
set_input_delay {*}$outside -max 500 [get_ports {act_valid act_data* act_last act_tile_end}]
set_input_delay {*}$outside -min $input_hold_min [get_ports {act_valid act_data* act_last act_tile_end}]
set_output_delay {*}$outside -max 500 [get_ports act_ready]
set_output_delay {*}$outside -min 0 [get_ports act_ready]

# RESULTS OUT
set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min $input_hold_min [get_ports res_ready]
set_output_delay {*}$outside -max 450 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* res_last}]

# RING
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# TEST
# The chains run at 100 MHz in shift, and the outside takes 4 ns of each test
# port there, at both levels; chain 148 is the ring chain, on ring_clk. In func
# scan_en and scan_mode are constants (above), so their budget only sets the
# merged view's. There both levels give them 100 ps, so that the flow bounds
# the shift paths at the functional clock. At 1.111 ns the enables' trees to
# the ring and to the far partitions missed that view by up to 240 ps, and
# the flow's setup repair stalled on them, leaving real paths unrepaired. No
# sign-off mode times the enables, since they are static in both, so the
# merged view bounds their paths at the 6 ns that a 10 ns shift cycle leaves
# after the 4 ns outside.
set test_enable_budget [dict get {merged 100 func 100 shift 4000} $mode]
set scan_budget [dict get {merged 500 func 500 shift 4000} $mode]
set_input_delay {*}$outside -max $test_enable_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
if {$mode eq "merged"} {
  # Scan enables, flow view only: bounded as in a shift cycle
  set_max_delay 6000 -from [get_ports {scan_en scan_mode}]
}

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 148} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min $input_hold_min [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[148]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[148]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[148]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[148]}]
