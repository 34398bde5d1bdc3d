# SRAM DERATES
# The SRAMs have a typical view only. Their delays and their setup and hold
# arcs take the spread of the kit's own cells between corners (the plan,
# section "Memories"): BUFx2 and DFFHQNx1 (LVT) are at most 1.525 times slower
# at SS than at TT and at least 0.697 times as fast at FF, over every point
# of their delay tables. The same factors stand at every corner, so that each
# corner covers the whole spread. The check arcs are derated both ways, since
# the timer applies the early factor to hold checks.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.69 -cell_delay $sram_cells
set_timing_derate -late 1.55 -cell_delay $sram_cells
set_timing_derate -early 1.55 -cell_check $sram_cells
set_timing_derate -late 1.55 -cell_check $sram_cells
