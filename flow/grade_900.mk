# 900 MHZ GRADE
# Both levels again at 1.111 ns, from release 1.2's patched sources, in the
# same outline and with the same pins. Release 1.2 keeps the default build.
BUILD := build/g900
SIGNOFF_OUT := build/signoff
PART_LEVEL := mxu_part_900
TOP_LEVEL := mxu_top_900
PART_SDC := constraints/mxu_part_900.sdc
TOP_SDC := constraints/mxu_top_900.sdc
PART_FLOW_DIRS := flow/mxu_part flow/mxu_part_900
TOP_FLOW_DIRS := flow/mxu_top flow/mxu_top_900

# The partition's RTL is the same in both releases; both levels read the
# patched copy, so that the grade has one source.
SOURCES_READY := $(BUILD)/eco/sources/applied
PART_RTL := $(patsubst rtl/%,$(BUILD)/eco/sources/rtl/%,$(PART_RTL))
TOP_RTL := $(patsubst rtl/%,$(BUILD)/eco/sources/rtl/%,$(TOP_RTL))

# The SRAMs' clock leads are held to the plan's bound at SS once routed.
SRAM_LEAD_LIMIT_slow := 75

# The partition's port budgets, which the top's drivers must meet (ps).
ARRIVAL_BUDGETS := ARRIVAL_INPUT_MIN=-10 ARRIVAL_SCAN_MIN=-80 ARRIVAL_INPUT_MAX=500 ARRIVAL_OUTPUT_MAX=700 \
  ARRIVAL_PERIOD=1111

# Release 1.2's hand-off set, which the grade's LEFs are compared with.
RELEASE_HANDOFF := build/handoff

# Flat timing times each corner in a session of its own, as sign-off does,
# so that the port budgets count from that corner's mean arrival.
FLAT_SESSIONS := slow fast

# Release 1.2's top pins, which the grade's top floorplan keeps.
TOP_FLOORPLAN_INPUTS := flow/mxu_top_900/pins_release_1.2.tsv

# The SRAMs' power holds at 1.25 ns and scales with frequency at 1.111 ns:
# the partition's drop is taken at most 1.25 / 1.111 times its run's.
GRADE_BASE_PERIOD := 1.25
GRADE_PERIOD := 1.111
IR_BLOCK_SCALE := $(shell python3 -c 'print(round($(GRADE_BASE_PERIOD) / $(GRADE_PERIOD), 5))')

# The grade's routed top is timed again on sign-off's extraction, which read
# a delay cell's wire over the slew limit and hold 6 ps below the flow's.
TOP_FINISH_FROM := 5_4_repair

# The grade's partition is built with its own scan-input budget from the
# start and finishes 5_3_eco.
PART_FINISH_FROM := 5_3_eco
