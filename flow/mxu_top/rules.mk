
# SYNTHESIS
# The partitions are library cells of their slow view. The SRAMs' views are
# read as well, because the constraints name them.
$(TOP)/synth.stamp: $(SOURCES_READY) $(PART_LIBERTY) $(PART_LAYOUT_VIEWS)/mxu_part_fast.lib FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(PART_LIBERTY),$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP)/synth.v: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(TOP)/synth.v: private MACRO_LEFS := $(MACRO_LEFS) $(PART_LEF)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mxu_top,$(TOP_RTL),$(TOP_SDC),$(TOP))

# LAYOUT
# The top's stamps also hold the layout tool's own settings for the level.
# Stages behind the tree read the partition's fast view as well.
TOP_SETTINGS = $(KIT_SETTINGS) $(LAYOUT_TOOL_SETTINGS_mxu_top)
TOP_LAYOUT_COMMON := tools/layout_hooks.tcl flow/lib/start.tcl $(call top_flow,setup.tcl) flow/mxu_top/outline.tcl \
  $(TOP_SDC) $(PART_LEF) $(PART_LIBERTY) $(PART_LAYOUT_VIEWS)/mxu_part_fast.lib
TOP_FLOORPLAN_SCRIPTS := flow/lib/floorplan.tcl $(call top_flow,floorplan.tcl) flow/mxu_top/pins.tcl \
  $(call top_flow,grid.tcl) flow/lib/grid.tcl flow/mxu_top/fences.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call content_stamp,$(TOP)/synth.v $(TOP_LAYOUT_COMMON) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_FLOORPLAN_INPUTS),$(TOP_SETTINGS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/floorplan.tcl,$(TOP),2_floorplan)

$(TOP)/global.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.def $(TOP_LAYOUT_COMMON) flow/lib/global_place.tcl \
	  flow/lib/spares.tcl flow/lib/scan_stitch.tcl,$(TOP_SETTINGS))

$(TOP)/3_1_global.odb: $(TOP)/global.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/global_place.tcl,$(TOP),3_1_global)

$(TOP)/detail.stamp: $(TOP)/3_1_global.odb FORCE
	$(call content_stamp,$(TOP)/3_1_global.def $(TOP_LAYOUT_COMMON) flow/lib/detail_place.tcl \
	  flow/lib/timing_report.tcl,$(TOP_SETTINGS))

$(TOP)/3_2_detail.odb: $(TOP)/detail.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/detail_place.tcl,$(TOP),3_2_detail)

$(TOP)/cts.stamp: $(TOP)/3_2_detail.odb FORCE
	$(call content_stamp,$(TOP)/3_2_detail.def $(TOP_LAYOUT_COMMON) flow/lib/clock_tree.tcl \
	  $(call top_flow,clock.tcl) flow/lib/timing_report.tcl,$(TOP_SETTINGS))

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/clock_tree.tcl,$(TOP),4_cts)

$(TOP)/global_route.stamp: $(TOP)/4_cts.odb FORCE
	$(call content_stamp,$(TOP)/4_cts.def $(TOP_LAYOUT_COMMON) flow/lib/global_route.tcl \
	  flow/lib/timing_report.tcl,$(TOP_SETTINGS))

$(TOP)/5_1_global_route.odb: $(TOP)/global_route.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/global_route.tcl,$(TOP),5_1_global_route)

$(TOP)/route.stamp: $(TOP)/5_1_global_route.odb FORCE
	$(call content_stamp,$(TOP)/5_1_global_route.def $(TOP_LAYOUT_COMMON) flow/lib/detail_route.tcl,$(TOP_SETTINGS))

$(TOP)/5_2_route.odb: $(TOP)/route.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/detail_route.tcl,$(TOP),5_2_route)

$(TOP)/eco.stamp: $(TOP)/5_2_route.odb FORCE
	$(call content_stamp,$(TOP)/5_2_route.def $(TOP_LAYOUT_COMMON) flow/lib/route_eco.tcl $(call top_flow,eco.tcl) \
	  flow/lib/timing_report.tcl,$(TOP_SETTINGS))

$(TOP)/5_3_eco.odb: $(TOP)/eco.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/route_eco.tcl,$(TOP),5_3_eco)

# REPAIR ON SIGN-OFF'S EXTRACTION
# A level that sets TOP_FINISH_FROM to 5_4_repair times the routed top again
# on the extraction that sign-off uses, and mends what that shows.
TOP_FINISH_FROM ?= 5_3_eco

$(TOP)/repair.stamp: $(TOP)/5_3_eco.odb FORCE
	$(call content_stamp,$(TOP)/5_3_eco.def $(TOP_LAYOUT_COMMON) flow/lib/parasitics_repair.tcl flow/lib/extract.tcl \
	  flow/eco/place.tcl flow/lib/timing_report.tcl,$(TOP_SETTINGS))

$(TOP)/5_4_repair.odb: $(TOP)/repair.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/parasitics_repair.tcl,$(TOP),5_4_repair)

$(TOP)/finish.stamp: $(TOP)/$(TOP_FINISH_FROM).odb FORCE
	$(call content_stamp,$(TOP)/$(TOP_FINISH_FROM).def $(TOP_LAYOUT_COMMON) flow/lib/finish.tcl,$(TOP_SETTINGS))

$(TOP)/final.odb: $(TOP)/finish.stamp
	$(call layout_stage,$(TOP_LEVEL),flow/lib/finish.tcl,$(TOP),final)

# GDS
# The partitions' own GDS takes the place of their abstracts.
# merge_block_gds DEF, GDS, MACRO LEFS, BLOCK GDS
define merge_block_gds
@echo "GDS of $(1) in $(2)"
@klayout -zz -r flow/lib/gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(1) -rd gds_out=$(2).part \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(3)" -rd cells="$(CELL_GDS)" -rd allow_empty='fakeram7_.*' \
  -rd blocks="$(4)" > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
@grep -q "^wrote " $(2).log || { tail -n 20 $(2).log; exit 1; }
@mv $(2).part $(2)
endef

$(TOP)/gds.stamp: $(TOP)/final.odb $(PART)/final.gds $(PART_FINAL_LEF) FORCE
	$(call content_stamp,$(TOP)/final.def $(PART)/final.gds flow/lib/gds.py,$(KLAYOUT_TECH) $(CELL_GDS) \
	  $(CELL_LEFS) $(MACRO_LEFS) $(PART_FINAL_LEF))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call merge_block_gds,$(TOP)/final.def,$@,$(MACRO_LEFS) $(PART_FINAL_LEF),$(PART)/final.gds)

# TIMING ON THE ROUTED TOP
$(SIGNED_TOP)/final_timing_%.txt: export SIGNOFF_MODE = $*
$(SIGNED_TOP)/final_timing_%.txt: $(SIGNED_TOP)/final.odb flow/lib/final_timing.tcl flow/lib/timing_report.tcl $(TOP_LAYOUT_COMMON)
	$(call layout_stage,$(TOP_LEVEL),flow/lib/final_timing.tcl,$(SIGNED_TOP),final_timing_$*)
	@head -n 7 $@

timing-top: $(SIGNED_TOP)/final_timing_func.txt $(SIGNED_TOP)/final_timing_shift.txt

# FLAT TIMING
# Each level's parasitics from the router's extraction, and both levels
# timed as one design in each mode.
$(PART)/final.spef: $(PART)/final.odb flow/lib/parasitics.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$(PART_LEVEL),flow/lib/parasitics.tcl,$(PART),final_spef)

$(SIGNED_TOP)/final.spef: $(SIGNED_TOP)/final.odb flow/lib/parasitics.tcl $(TOP_LAYOUT_COMMON)
	$(call layout_stage,$(TOP_LEVEL),flow/lib/parasitics.tcl,$(SIGNED_TOP),final_spef)

FLAT_INPUTS := $(SIGNED_TOP)/final.spef $(PART)/final.spef $(TOP_SDC) constraints/sram_derates.sdc scripts/flat_timing.tcl \
  scripts/worst_paths.tcl \
  scripts/flat_design.tcl

# FLAT_SESSIONS lists the corners of each timer session, joined by commas.
FLAT_SESSIONS ?= slow,fast

$(BUILD)/flat_timing_%.txt: $(FLAT_INPUTS)
	@echo "flat timing in $* in $@"
	@rm -f $@.part
	@for corners in $(FLAT_SESSIONS); do \
	  FLAT_CORNERS="$${corners//,/ }" FLAT_MODE=$* FLAT_REPORT=$@.$$corners FLAT_SDC=$(TOP_SDC) \
	  FLAT_TOP_NETLIST=$(SIGNED_TOP)/final.v FLAT_PART_NETLIST=$(PART)/final.v \
	  FLAT_TOP_SPEF=$(SIGNED_TOP)/final.spef FLAT_PART_SPEF=$(PART)/final.spef \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl > $(BUILD)/flat_timing_$*_$$corners.log 2>&1 \
	  || { tail -n 20 $(BUILD)/flat_timing_$*_$$corners.log; rm -f $@.part; exit 1; }; \
	  cat $@.$$corners >> $@.part; rm -f $@.$$corners; done
	@mv $@.part $@

$(BUILD)/flat_timing.txt: $(BUILD)/flat_timing_func.txt $(BUILD)/flat_timing_shift.txt
	@cat $^ > $@
	@grep -h "_boundary_" $@

flat-timing: $(BUILD)/flat_timing.txt

# PORT REGISTERS AHEAD OF THE MEAN
# The registers behind the gates that the clock tree feeds early: their
# clock arrival, hold into and out of them, and their gates' enable setup,
# in the functional mode at SS and FF on the routed top.
PORT_CLOCK_GATES = $(shell sed -n 's/^set port_clock_gates {\(.*\)}.*/\1/p' flow/mxu_top/setup.tcl)

$(SIGNED_TOP)/port_clock_paths.txt: $(SIGNED_TOP)/final.spef scripts/port_clock_paths.tcl $(TOP_SDC) flow/mxu_top/setup.tcl
	@rm -f $@.part
	@test -n "$(PORT_CLOCK_GATES)" || { echo "no port_clock_gates in flow/mxu_top/setup.tcl"; exit 1; }
	@for corner in slow fast; do \
	  PORT_MODE=func PORT_CORNER=$$corner PORT_SDC=$(TOP_SDC) PORT_GATES="$(PORT_CLOCK_GATES)" PORT_REPORT=$@.part \
	  PORT_NETLIST=$(SIGNED_TOP)/final.v PORT_SPEF=$(SIGNED_TOP)/final.spef PORT_PART_LIBERTY=$(PART_VIEWS)/mxu_part_$$corner.lib \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/port_clock_paths.tcl > $(SIGNED_TOP)/port_clock_paths_$$corner.log 2>&1 \
	  || { tail -n 20 $(SIGNED_TOP)/port_clock_paths_$$corner.log; rm -f $@.part; exit 1; }; done
	@mv $@.part $@
	@cat $@

port-clock-paths: $(SIGNED_TOP)/port_clock_paths.txt

# SYNCHRONISERS
# Each two-flop synchroniser's settling time at SS; a name that matches no
# synchroniser must fail the script.
$(SIGNED_TOP)/sync_settling.txt: $(SIGNED_TOP)/final.spef scripts/sync_settling.tcl $(TOP_SDC)
	@rm -f $@.part $@.bad
	@SYNC_NETLIST=$(SIGNED_TOP)/final.v SYNC_SPEF=$(SIGNED_TOP)/final.spef SYNC_SDC=$(TOP_SDC) \
	  SYNC_PART_LIBERTY=$(PART_VIEWS)/mxu_part_slow.lib SYNC_REPORT=$@.part \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/sync_settling.tcl > $(SIGNED_TOP)/sync_settling.log 2>&1 \
	  || { tail -n 20 $(SIGNED_TOP)/sync_settling.log; rm -f $@.part; exit 1; }
	@! SYNC_NETLIST=$(SIGNED_TOP)/final.v SYNC_SPEF=$(SIGNED_TOP)/final.spef SYNC_SDC=$(TOP_SDC) \
	  SYNC_PART_LIBERTY=$(PART_VIEWS)/mxu_part_slow.lib SYNC_REPORT=$@.bad SYNC_INSTANCES=u_no_such_sync \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/sync_settling.tcl > $(SIGNED_TOP)/sync_settling_bad.log 2>&1 \
	  || { echo "a synchroniser name that matches nothing passed"; rm -f $@.part; exit 1; }
	@grep -q "u_no_such_sync.first_stage matches 0 instances" $(SIGNED_TOP)/sync_settling_bad.log \
	  || { tail -n 5 $(SIGNED_TOP)/sync_settling_bad.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

sync-settling: $(SIGNED_TOP)/sync_settling.txt

# PARTITION INPUT ARRIVALS
# The earliest change at the partitions' inputs in flat timing, against the
# partition registers' mean clock arrival, by interface and corner. The
# partition's minimum input delay is derived from it (the plan's section
# "Port budgets"); flat timing's hold is the check on the figure.
$(BUILD)/part_input_arrivals.txt: $(FLAT_INPUTS) scripts/part_input_arrivals.tcl
	@echo "partition input arrivals in $@"
	@ARRIVAL_REPORT=$@.part FLAT_SDC=$(TOP_SDC) $(ARRIVAL_BUDGETS) \
	  FLAT_TOP_NETLIST=$(SIGNED_TOP)/final.v FLAT_PART_NETLIST=$(PART)/final.v \
	  FLAT_TOP_SPEF=$(SIGNED_TOP)/final.spef FLAT_PART_SPEF=$(PART)/final.spef \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/part_input_arrivals.tcl > $(BUILD)/part_input_arrivals.log 2>&1 \
	  || { cat $@.part 2>/dev/null; tail -n 20 $(BUILD)/part_input_arrivals.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

part-input-arrivals: $(BUILD)/part_input_arrivals.txt

# TOP VIEWS
# The top as a block for the chip: its abstract and one Liberty view a
# corner, each from a session of its own, with the partitions' views of the
# same corner. The constraints leave out the port driving cell and the
# derates, as the partition's do.
TOP_VIEWS := $(SIGNED_TOP)/views
TOP_LEF := $(TOP_VIEWS)/mxu_top.lef

$(TOP_VIEWS)/views.stamp: $(SIGNED_TOP)/final.odb $(PART_LIBERTY) FORCE
	$(call content_stamp,$(SIGNED_TOP)/final.def $(TOP_SDC) flow/lib/block_views.tcl \
	  $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/mxu_part_$(corner).lib),$(TOP_SETTINGS) $(LAYOUT_VERSION))

$(TOP_VIEWS)/mxu_top.sdc: $(TOP_VIEWS)/views.stamp
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(TOP_SDC) > $@

$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_NAME = mxu_top_$*
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_CELL = mxu_top
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_LIBERTY = $(CORNER_LIBERTY_$*) $(MACRO_LIBERTY) $(PART_VIEWS)/mxu_part_$*.lib
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_ODB = $(SIGNED_TOP)/final.odb
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_ROUTED = 1
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_SDC = $(TOP_VIEWS)/mxu_top.sdc
$(TOP_VIEWS)/mxu_top_%.lib: export VIEW_LIB = $@
$(TOP_VIEWS)/mxu_top_slow.lib: export VIEW_LEF = $(TOP_LEF)
$(TOP_VIEWS)/mxu_top_%.lib: $(TOP_VIEWS)/mxu_top.sdc
	$(call layout_stage,$(TOP_LEVEL),flow/lib/block_views.tcl,$(TOP_VIEWS),mxu_top_$*)

$(TOP_LEF): $(TOP_VIEWS)/mxu_top_slow.lib
	@test -f $@

views-top: $(TOP_LEF) $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mxu_top_$(corner).lib)

# DELAY CELLS
# Hold repair's delay cells on the routed top, by what they delay: inputs
# from one interface's ports, the ring's or the core's scan links, other
# functional paths, or more than one of these.
$(SIGNED_TOP)/delay_cells.txt: $(SIGNED_TOP)/final.odb scripts/delay_cells.py
	@python3 scripts/delay_cells.py --netlist $(SIGNED_TOP)/final.v --top mxu_top --lef $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF) \
	  > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

delay-cells-top: $(SIGNED_TOP)/delay_cells.txt

# After the sign-off run, each level's classes with their power from
# sign-off's power report, as a share of the level's logic power (an
# estimate), and the block's total of eight partitions and the top.
HOLD_CELLS := $(BUILD)/checks/hold_cells

hold-cells:
	@mkdir -p $(HOLD_CELLS)
	@python3 scripts/delay_cells.py --netlist $(PART)/final.v --top mxu_part --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --power $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_part)/power/instances.tsv > $(HOLD_CELLS)/mxu_part.txt \
	  || { cat $(HOLD_CELLS)/mxu_part.txt; exit 1; }
	@python3 scripts/delay_cells.py --netlist $(SIGNED_TOP)/final.v --top mxu_top --lef $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF) \
	  --power $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_top)/power/instances.tsv > $(HOLD_CELLS)/mxu_top.txt \
	  || { cat $(HOLD_CELLS)/mxu_top.txt; exit 1; }
	@cat $(HOLD_CELLS)/mxu_part.txt $(HOLD_CELLS)/mxu_top.txt
	@part=$$(awk '$$1 == "total" {print $$2}' $(HOLD_CELLS)/mxu_part.txt); \
	  top=$$(awk '$$1 == "total" {print $$2}' $(HOLD_CELLS)/mxu_top.txt); \
	  test -n "$$part" && test -n "$$top" || { echo "no total in the delay cell tables"; exit 1; }; \
	  echo "block: 8 x $$part + $$top = $$((8 * part + top)) delay cells" | tee $(HOLD_CELLS)/block.txt

# HAND-OFF
# What chip integration takes of each level: layout, abstract, Liberty and
# parasitics at each corner, the netlist, and standalone constraints for each
# mode and corner. The constraints are the project's with the mode fixed and
# the registers' mean clock arrival of the routed level written in as a
# number, measured by the timer in a session a corner as for the views, on the
# parasitics that the sign-off run extracted. `make signoff` comes first.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach level,mxu_part mxu_top,$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner).sdc)))
SPEF_slow := SS
SPEF_typical := TT
SPEF_fast := FF
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# handoff_arrival LEVEL, NETLIST, LIBERTY; the stem is MODE_CORNER
define handoff_arrival
@mkdir -p $(HANDOFF_WORK)
@ARRIVAL_LEVEL=$(1) ARRIVAL_MODE=$(call handoff_mode,$*) ARRIVAL_NETLIST=$(2) ARRIVAL_LIBERTY="$(3)" \
  ARRIVAL_SPEF=$(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1))/parasitics/$(SPEF_$(call handoff_corner,$*)).spef \
  ARRIVAL_SDC=$(SDC_$(1)) ARRIVAL_REPORT=$@.part \
  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/clock_arrival.tcl > $(HANDOFF_WORK)/$(1)_$*_arrival.log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1)_$*_arrival.log; rm -f $@.part; exit 1; }
@mv $@.part $@
endef

$(SIGNOFF_OUT)/%/report.json:
	@echo "no sign-off run of $* in $(SIGNOFF_OUT): run make signoff first"; exit 1

$(HANDOFF_WORK)/mxu_part_%.arrival: $(PART)/final.odb $(PART_SDC) constraints/sram_derates.sdc \
  scripts/clock_arrival.tcl $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_part)/report.json
	$(call handoff_arrival,mxu_part,$(PART)/final.v,$(CORNER_LIBERTY_$(call handoff_corner,$*)) $(MACRO_LIBERTY))

$(HANDOFF_WORK)/mxu_top_%.arrival: $(SIGNED_TOP)/final.odb $(TOP_SDC) scripts/clock_arrival.tcl \
  $(SIGNOFF_OUT)/$(SIGNOFF_RUN_mxu_top)/report.json $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/mxu_part_$(corner).lib)
	$(call handoff_arrival,mxu_top,$(SIGNED_TOP)/final.v,$(CORNER_LIBERTY_$(call handoff_corner,$*)) $(MACRO_LIBERTY) \
	  $(PART_VIEWS)/mxu_part_$(call handoff_corner,$*).lib)

$(HANDOFF_WORK)/%.sdc: $(HANDOFF_WORK)/%.arrival scripts/handoff_sdc.py
	@python3 scripts/handoff_sdc.py --sdc $(SDC_$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*))) \
	  --mode $(word 3,$(subst _, ,$*)) --corner $(word 4,$(subst _, ,$*)) --arrivals $< --output $@

# handoff_level LEVEL, FOLDER, LEF, LIBERTY FOLDER
define handoff_level
@mkdir -p $(HANDOFF)/$(1)
@cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
@cp $(3) $(HANDOFF)/$(1)/$(1).lef
@$(foreach corner,$(VIEW_CORNERS),cp $(4)/$(1)_$(corner).lib $(HANDOFF)/$(1)/;) true
@cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
@$(foreach corner,$(VIEW_CORNERS),test -s $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1))/parasitics/$(SPEF_$(corner)).spef \
  || { echo "no $(corner) parasitics of $(1) in $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1)): run make signoff first"; exit 1; }; \
  cp $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1))/parasitics/$(SPEF_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;) true
@cp $(filter $(HANDOFF_WORK)/$(1)_%,$(HANDOFF_SDC)) $(HANDOFF)/$(1)/
endef

# The set is then read back in a plain timer session without the sign-off
# installation, a session for each level, mode and corner, and each level is
# timed from it alone. Any warning fails it but the kit Liberty's own.
HANDOFF_READ := $(BUILD)/handoff_read

# Release 1.2's set is compared with release 1.1's, from run 10, so that the
# record says which files chip integration must replace. SPEF and GDS carry
# the date they were written, so the comparison leaves the dates out. A
# grade's set must drop in where release 1.2's stands: its top's LEF pins and
# outline must equal release 1.2's, which comes first. Its partition is its
# own, so the partition's comparison is only listed.
HANDOFF_BEFORE := runs/10_handoff_content.sha256
ifeq ($(GRADE),)
HANDOFF_TOP_GDS := gds-eco
define handoff_compare
@python3 scripts/handoff_changes.py --before $(HANDOFF_BEFORE) --after $(HANDOFF) > $(HANDOFF_WORK)/CHANGES.txt \
  || { cat $(HANDOFF_WORK)/CHANGES.txt; exit 1; }
@mv $(HANDOFF_WORK)/CHANGES.txt $(HANDOFF)/CHANGES.txt
endef
else
HANDOFF_TOP_GDS := gds-top
define handoff_compare
@test -d $(RELEASE_HANDOFF) || { echo "no release 1.2 hand-off in $(RELEASE_HANDOFF): run make handoff"; exit 1; }
@python3 scripts/lef_pins.py --before $(RELEASE_HANDOFF)/mxu_top/mxu_top.lef --after $(HANDOFF)/mxu_top/mxu_top.lef \
  > $(HANDOFF_WORK)/CHANGES.txt || { cat $(HANDOFF_WORK)/CHANGES.txt; exit 1; }
@{ python3 scripts/lef_pins.py --before $(RELEASE_HANDOFF)/mxu_part/mxu_part.lef --after $(HANDOFF)/mxu_part/mxu_part.lef \
  || true; } | tail -n 1 >> $(HANDOFF_WORK)/CHANGES.txt
@mv $(HANDOFF_WORK)/CHANGES.txt $(HANDOFF)/CHANGES.txt
endef
endif

handoff: gds-part views-part $(HANDOFF_TOP_GDS) views-top $(HANDOFF_SDC)
	@rm -rf $(HANDOFF) $(HANDOFF_READ)
	$(call handoff_level,mxu_part,$(PART),$(PART_FINAL_LEF),$(PART_VIEWS))
	$(call handoff_level,mxu_top,$(SIGNED_TOP),$(TOP_LEF),$(TOP_VIEWS))
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	$(call handoff_compare)
	@echo "hand-off in $(HANDOFF):"; ls $(HANDOFF)/mxu_part $(HANDOFF)/mxu_top
	@mkdir -p $(HANDOFF_READ)
	@for level in mxu_part mxu_top; do for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  name=$${level}_$${mode}_$${corner}; \
	  HANDOFF_DIR=$(HANDOFF) READ_LEVEL=$$level READ_MODE=$$mode READ_CORNER=$$corner \
	    READ_REPORT=$(HANDOFF_READ)/$$name.txt openroad -no_splash -exit -threads $(FLOW_THREADS) \
	    scripts/handoff_read.tcl > $(HANDOFF_READ)/$$name.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_READ)/$$name.log; exit 1; }; \
	  if grep -E "^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]" $(HANDOFF_READ)/$$name.log | grep -v "$(PLATFORM_DIR)/"; then \
	    echo "the hand-off set of $$level reads with warnings in $$mode at $$corner"; exit 1; fi; \
	  test -s $(HANDOFF_READ)/$$name.txt || { echo "no timing of $$name"; exit 1; }; \
	done; done; done
	@cat $(HANDOFF_READ)/*.txt | tee $(HANDOFF_READ)/summary.txt
	@cat $(HANDOFF)/CHANGES.txt
ifeq ($(GRADE),)
	$(MAKE) --no-print-directory GRADE=900 handoff
endif

.PHONY: views-top delay-cells-top hold-cells part-input-arrivals port-clock-paths sync-settling handoff

# FEED POINTS
# Sign-off's drop analysis takes the pads on the M9 straps from the grid of
# the floorplan.
# The grade has the same grid and pads, so it reads the same file.
ifeq ($(GRADE),)
signoff/mxu_top.power.toml: $(TOP)/2_floorplan.odb
	@{ echo "# Generated by 'make power-sources-top' from the top's floorplan; do not edit."; \
	  echo "[power]"; cat $(SIGNED_TOP)/power_sources.toml; } > $@.part
	@grep -q '^sources.VDD = \[\["M9"' $@.part && grep -q '^sources.VSS = \[\["M9"' $@.part \
	  || { echo "no feed points on M9 in $(SIGNED_TOP)/power_sources.toml"; rm -f $@.part; exit 1; }
	@mv $@.part $@

power-sources-top: signoff/mxu_top.power.toml
endif

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
global-top: $(TOP)/3_1_global.odb
place-top: $(TOP)/3_2_detail.odb
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_1_global_route.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# SCAN SHIFT
# The partitions stand as their ports alone: their own chains are shifted
# in the partition's run.
$(SIGNED_TOP)/scan_shift.passed: $(SIGNED_TOP)/final.odb $(PART)/final.odb scripts/scan_shift.py $(SHIFT_MODELS)
	$(call scan_shift,mxu_top,$(SIGNED_TOP)/final.v,$(SIGNED_TOP)/scan_chains.tsv,$(SIGNED_TOP)/scan_shift,--block mxu_part $(PART)/final.v)
	@touch $@

scan-shift-top: $(SIGNED_TOP)/scan_shift.passed

# PICTURE
$(SIGNED_TOP)/picture.stamp: $(SIGNED_TOP)/final.odb FORCE
	$(call content_stamp,$(SIGNED_TOP)/final.def flow/mxu_top/picture.tcl,)

$(SIGNED_TOP)/mxu_top.png: $(SIGNED_TOP)/picture.stamp
	@echo "picture of mxu_top in $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SIGNED_TOP)/final.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF)" \
	  openroad -exit -no_splash flow/mxu_top/picture.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

PICTURES += $(SIGNED_TOP)/mxu_top.png
ALL_TARGETS += place-top gds-top timing-top

clean-top:
	rm -rf $(TOP)

.PHONY: scan-shift-top synth-top floorplan-top global-top place-top cts-top global-route-top route-top \
  eco-top finish-top gds-top timing-top power-sources-top flat-timing clean-top
