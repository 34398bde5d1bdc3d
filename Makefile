SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff
FLOW_THREADS := 6

# KIT
# ASAP7 at the slow corner. LVT comes first, since the first library sets the
# units. SLVT is allowed on up to 35% of the cells. RVT is read only for the
# ports' driving cell, which the constraints name, and no step may use it.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LIBERTY := \
  $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
MACROS := fakeram7_128x64 fakeram7_64x256
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Flops without a scan twin, latches, the smallest cells, which crowd the
# pins, and RVT. Synthesis also leaves scan flops to the swap after the
# floorplan.
LAYOUT_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

export PLATFORM_DIR TECH_LEF CELL_LIBERTY CELL_LEFS MACRO_LIBERTY MACRO_LEFS
export LAYOUT_DONT_USE SYNTH_DONT_USE FLOW_THREADS

include tools/tools.mk

# SOURCES
RTL_SHARED := rtl/mxu_pkg.sv \
  $(filter-out rtl/mxu_pkg.sv rtl/mxu_part.sv rtl/mxu_top.sv,$(sort $(wildcard rtl/mxu_*.sv)))
PART_RTL := $(RTL_SHARED) $(sort $(wildcard rtl/part_*.sv)) rtl/mxu_part.sv
TOP_RTL := $(RTL_SHARED) $(sort $(wildcard rtl/top_*.sv)) rtl/mxu_top.sv

# LEVELS
# Each level's constraints and the folders of its layout settings. A speed
# grade (GRADE) implements both levels again, in a build folder of its own,
# with its own constraints and settings on top of these.
PART_LEVEL := mxu_part
TOP_LEVEL := mxu_top
PART_SDC := constraints/mxu_part.sdc
TOP_SDC := constraints/mxu_top.sdc
PART_FLOW_DIRS := flow/mxu_part
TOP_FLOW_DIRS := flow/mxu_top
SOURCES_READY :=
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
part_flow = $(foreach dir,$(PART_FLOW_DIRS),$(dir)/$(1))
top_flow = $(foreach dir,$(TOP_FLOW_DIRS),$(dir)/$(1))
SDC_mxu_part = $(PART_SDC)
SDC_mxu_top = $(TOP_SDC)

# CONTENT STAMPS
# A stamp holds a digest of its inputs' contents and of the settings named,
# and is written only when that digest changes. Stages depend on stamps, so
# they run again on a change of content, never on a date alone.
define content_stamp
@mkdir -p $(@D)
@digest=$$( { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$digest" ]; then echo "$$digest" > $@; fi
endef

CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# merge_gds DEF, GDS, MACRO LEFS; the SRAMs have no layout of their own.
define merge_gds
@echo "GDS of $(1) in $(2)"
@klayout -zz -r flow/lib/gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(1) -rd gds_out=$(2).part \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(3)" -rd cells="$(CELL_GDS)" -rd allow_empty='fakeram7_.*' \
  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
@grep -q "^wrote " $(2).log || { tail -n 20 $(2).log; exit 1; }
@mv $(2).part $(2)
endef

KIT_SETTINGS = $(PLATFORM_DIR) $(CELL_LIBERTY) $(MACRO_LIBERTY) $(CELL_LEFS) $(MACRO_LEFS) $(FLOW_THREADS)

# PARTITION
PART := $(BUILD)/mxu_part
LAYOUT_COMMON := tools/layout_hooks.tcl flow/lib/start.tcl $(call part_flow,setup.tcl) flow/mxu_top/outline.tcl $(PART_SDC) \
  constraints/sram_derates.sdc

$(PART)/synth.stamp: $(SOURCES_READY) FORCE
	$(call content_stamp,$(PART_RTL) tools/synth.tcl $(PART_SDC) constraints/sram_derates.sdc,$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(PART)/synth.v: $(PART)/synth.stamp
	$(call synthesize,mxu_part,$(PART_RTL),$(PART_SDC),$(PART))

$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	$(call content_stamp,$(PART)/synth.v $(LAYOUT_COMMON) flow/lib/floorplan.tcl flow/lib/tracks.tcl \
	  flow/lib/grid.tcl flow/lib/scan_swap.tcl $(call part_flow,floorplan.tcl),$(KIT_SETTINGS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))

$(PART)/2_floorplan.odb: $(PART)/floorplan.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/floorplan.tcl,$(PART),2_floorplan)

$(PART)/global.stamp: $(PART)/2_floorplan.odb FORCE
	$(call content_stamp,$(PART)/2_floorplan.def $(LAYOUT_COMMON) flow/lib/global_place.tcl \
	  flow/lib/spares.tcl flow/lib/scan_stitch.tcl,$(KIT_SETTINGS))

$(PART)/3_1_global.odb: $(PART)/global.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/global_place.tcl,$(PART),3_1_global)

$(PART)/detail.stamp: $(PART)/3_1_global.odb FORCE
	$(call content_stamp,$(PART)/3_1_global.def $(LAYOUT_COMMON) flow/lib/detail_place.tcl \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/3_2_detail.odb: $(PART)/detail.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/detail_place.tcl,$(PART),3_2_detail)

$(PART)/cts.stamp: $(PART)/3_2_detail.odb FORCE
	$(call content_stamp,$(PART)/3_2_detail.def $(LAYOUT_COMMON) flow/lib/clock_tree.tcl $(call part_flow,clock.tcl) \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/4_cts.odb: $(PART)/cts.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/clock_tree.tcl,$(PART),4_cts)

$(PART)/global_route.stamp: $(PART)/4_cts.odb FORCE
	$(call content_stamp,$(PART)/4_cts.def $(LAYOUT_COMMON) flow/lib/global_route.tcl \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/5_1_global_route.odb: $(PART)/global_route.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/global_route.tcl,$(PART),5_1_global_route)

$(PART)/route.stamp: $(PART)/5_1_global_route.odb FORCE
	$(call content_stamp,$(PART)/5_1_global_route.def $(LAYOUT_COMMON) flow/lib/detail_route.tcl,$(KIT_SETTINGS))

$(PART)/5_2_route.odb: $(PART)/route.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/detail_route.tcl,$(PART),5_2_route)

$(PART)/eco.stamp: $(PART)/5_2_route.odb FORCE
	$(call content_stamp,$(PART)/5_2_route.def $(LAYOUT_COMMON) flow/lib/route_eco.tcl $(call part_flow,eco.tcl) \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/5_3_eco.odb: $(PART)/eco.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/route_eco.tcl,$(PART),5_3_eco)

# The partition's port budgets that make part-input-arrivals checks at the
# top's drivers (ps): release 1.2 bounds its scan inputs alone, since its
# routed levels do not meet the data inputs' 5 ps (a listed miss).
ARRIVAL_BUDGETS ?= ARRIVAL_SCAN_MIN=-20

# Release 1.2's partition is repaired at its scan inputs on sign-off's
# extraction (5_4_repair, flow/mxu_part/setup.tcl), and the top is laid out
# against the views of the same layout finished without that repair
# (5_3_fill). The grade finishes 5_3_eco.
PART_FINISH_FROM ?= 5_4_repair

$(PART)/repair.stamp: $(PART)/5_3_eco.odb FORCE
	$(call content_stamp,$(PART)/5_3_eco.def $(LAYOUT_COMMON) flow/lib/parasitics_repair.tcl flow/lib/extract.tcl \
	  flow/eco/place.tcl flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/5_4_repair.odb: $(PART)/repair.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/parasitics_repair.tcl,$(PART),5_4_repair)

$(PART)/finish.stamp: $(PART)/$(PART_FINISH_FROM).odb FORCE
	$(call content_stamp,$(PART)/$(PART_FINISH_FROM).def $(LAYOUT_COMMON) flow/lib/finish.tcl,$(KIT_SETTINGS))

$(PART)/final.odb: $(PART)/finish.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/finish.tcl,$(PART),final)

$(PART)/fill.stamp: $(PART)/5_3_eco.odb FORCE
	$(call content_stamp,$(PART)/5_3_eco.def $(LAYOUT_COMMON) flow/lib/finish.tcl,$(KIT_SETTINGS))

$(PART)/5_3_fill.odb: export FINISH_FROM = 5_3_eco
$(PART)/5_3_fill.odb: export FINISH_TO = 5_3_fill
$(PART)/5_3_fill.odb: $(PART)/fill.stamp
	$(call layout_stage,$(PART_LEVEL),flow/lib/finish.tcl,$(PART),5_3_fill)

# GDS
# The routed DEF with the cells' own layouts, merged by KLayout with the
# platform's layer map. The SRAMs have no layout and stay empty.
$(PART)/gds.stamp: $(PART)/final.odb FORCE
	$(call content_stamp,$(PART)/final.def flow/lib/gds.py,$(KLAYOUT_TECH) $(CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))

$(PART)/final.gds: $(PART)/gds.stamp
	$(call merge_gds,$(PART)/final.def,$@,$(MACRO_LEFS))

# TIMING ON THE ROUTED PARTITION
# Each mode in a session of its own, on extracted wires.
$(PART)/final_timing_%.txt: export SIGNOFF_MODE = $*
$(PART)/final_timing_%.txt: $(PART)/final.odb flow/lib/final_timing.tcl flow/lib/timing_report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$(PART_LEVEL),flow/lib/final_timing.tcl,$(PART),final_timing_$*)
	@head -n 7 $@

timing-part: $(PART)/final_timing_func.txt $(PART)/final_timing_shift.txt

# SRAM PATHS
# The macros' worst paths at each corner, under their derates (the plan's
# section "Memories"), on the router's extraction.
$(PART)/sram_paths_%.txt: $(PART)/final.spef scripts/sram_paths.tcl $(PART_SDC) constraints/sram_derates.sdc
	@SRAM_CORNER=$* SRAM_SDC=$(PART_SDC) SRAM_LEAD_LIMIT=$(SRAM_LEAD_LIMIT_$*) SRAM_NETLIST=$(PART)/final.v SRAM_SPEF=$(PART)/final.spef SRAM_REPORT=$@.part \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/sram_paths.tcl > $(PART)/sram_paths_$*.log 2>&1 \
	  || { tail -n 20 $(PART)/sram_paths_$*.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

sram-paths: $(PART)/sram_paths_slow.txt $(PART)/sram_paths_fast.txt

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/2_floorplan.odb
global-part: $(PART)/3_1_global.odb
place-part: $(PART)/3_2_detail.odb
cts-part: $(PART)/4_cts.odb
global-route-part: $(PART)/5_1_global_route.odb
route-part: $(PART)/5_2_route.odb
eco-part: $(PART)/5_3_eco.odb
finish-part: $(PART)/final.odb
gds-part: $(PART)/final.gds

# DELAY CELLS
# Hold repair's delay cells on the routed partition, by what they delay:
# the SRAMs' inputs, inputs from one interface's ports, the scan links,
# other functional paths, or more than one of these.
$(PART)/delay_cells.txt: $(PART)/final.odb scripts/delay_cells.py
	@python3 scripts/delay_cells.py --netlist $(PART)/final.v --top mxu_part --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

delay-cells-part: $(PART)/delay_cells.txt

# FLOORPLAN AND SCAN TARGETS
# Cells are held out of the macros' halos only once they are legalised.
TARGET_OPTIONS_3_2_detail := --legal

$(PART)/targets_%.stamp: $(PART)/%.odb FORCE
	$(call content_stamp,$(PART)/$*.def scripts/check_targets.py flow/mxu_part/setup.tcl,)

$(PART)/targets_%.txt: $(PART)/targets_%.stamp
	@python3 scripts/check_targets.py --def $(PART)/$*.def --setup flow/mxu_part/setup.tcl \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(TARGET_OPTIONS_$*) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

check-part: $(PART)/targets_3_2_detail.txt

# SCAN SHIFT
# A pattern through every chain of the routed netlist in shift mode, with
# the cells' models from their Liberty.
SHIFT_MODELS := sim/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/macros/fakeram7_*.sv))

# scan_shift TOP, NETLIST, CHAIN RECORD, WORK FOLDER, OTHER OPTIONS
define scan_shift
@echo "scan shift of $(1) in $(4)"
@python3 scripts/scan_shift.py --top $(1) --netlist $(2) --chains $(3) --work $(4) \
  --liberty $(CELL_LIBERTY) --models $(SHIFT_MODELS) --simulate-command '$(SHIFT_SIMULATION)' $(5) > $(4).txt 2>&1 \
  || { tail -n 20 $(4).txt; exit 1; }
@tail -n 1 $(4).txt
endef

$(PART)/scan_shift.passed: $(PART)/final.odb scripts/scan_shift.py $(SHIFT_MODELS)
	$(call scan_shift,mxu_part,$(PART)/final.v,$(PART)/scan_chains.tsv,$(PART)/scan_shift,)
	@touch $@

scan-shift-part: $(PART)/scan_shift.passed

# EQUIVALENCE
# The netlist of the last stage that CI runs, against the RTL, with scan_en
# held at 0 and the scan outputs taken off both sides.
PART_EQUIVALENCE := $(PART)/equivalence

$(PART)/equivalence.stamp: $(PART)/3_1_global.odb FORCE
	$(call content_stamp,$(PART)/3_1_global.v $(PART_RTL) tools/equivalence_job.yaml \
	  tools/equivalence_inputs.py,$(CELL_LIBERTY) $(MACRO_LIBERTY) $(EQUIVALENCE_VERSION))

$(PART_EQUIVALENCE)/passed: $(PART)/equivalence.stamp
	$(call equivalence_inputs,mxu_part,$(PART_RTL),$(PART)/3_1_global.v,$(PART)/synth_stages,$(PART_EQUIVALENCE),scan_out,clk)
	$(call equivalence_check,$(PART_EQUIVALENCE))
	@touch $@

equivalence-part: $(PART_EQUIVALENCE)/passed

# PARTITION VIEWS
# The top sees each partition as a block: the abstract and one Liberty view
# a corner, written from the routed partition. The views' constraints leave
# out the port driving cell, which would be counted into every arc, and the
# derates, which the top applies itself. PART_VIEW_STAGE=3_2_detail gives
# early views of the placed partition.
PART_VIEWS := $(PART)/views
PART_VIEW_STAGE ?= final
# The views that the top is laid out against: those of the final partition,
# or of 5_3_fill where the partition is repaired after it.
ifeq ($(PART_FINISH_FROM),5_3_eco)
PART_LAYOUT_VIEWS := $(PART_VIEWS)
else
PART_LAYOUT_VIEWS := $(PART)/layout_views
endif
PART_LEF := $(PART_LAYOUT_VIEWS)/mxu_part.lef
PART_LIBERTY := $(PART_LAYOUT_VIEWS)/mxu_part_slow.lib
PART_FINAL_LEF := $(PART_VIEWS)/mxu_part.lef
VIEW_CORNERS := slow typical fast
CORNER_LIBERTY_slow := $(CELL_LIBERTY)
CORNER_LIBERTY_typical := $(subst _SS_,_TT_,$(CELL_LIBERTY))
CORNER_LIBERTY_fast := $(subst _SS_,_FF_,$(CELL_LIBERTY))
export PART_LEF PART_LIBERTY

$(PART_VIEWS)/views.stamp: $(PART)/$(PART_VIEW_STAGE).odb FORCE
	$(call content_stamp,$(PART)/$(PART_VIEW_STAGE).def $(PART_SDC) flow/lib/block_views.tcl,$(KIT_SETTINGS) $(PART_VIEW_STAGE) $(LAYOUT_VERSION))

$(PART_VIEWS)/mxu_part.sdc: $(PART_VIEWS)/views.stamp
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' -e '^source constraints/sram_derates.sdc' \
	  $(PART_SDC) > $@

$(PART_VIEWS)/mxu_part_%.lib: export VIEW_NAME = mxu_part_$*
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_CELL = mxu_part
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_LIBERTY = $(CORNER_LIBERTY_$*) $(MACRO_LIBERTY)
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_ODB = $(PART)/$(PART_VIEW_STAGE).odb
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_ROUTED = $(if $(filter final,$(PART_VIEW_STAGE)),1,0)
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_SDC = $(PART_VIEWS)/mxu_part.sdc
$(PART_VIEWS)/mxu_part_%.lib: export VIEW_LIB = $@
$(PART_VIEWS)/mxu_part_slow.lib: export VIEW_LEF = $(PART_FINAL_LEF)
$(PART_VIEWS)/mxu_part_%.lib: $(PART_VIEWS)/mxu_part.sdc
	$(call layout_stage,$(PART_LEVEL),flow/lib/block_views.tcl,$(PART_VIEWS),mxu_part_$*)

$(PART_FINAL_LEF): $(PART_VIEWS)/mxu_part_slow.lib
	@test -f $@

ifneq ($(PART_LAYOUT_VIEWS),$(PART_VIEWS))
$(PART_LAYOUT_VIEWS)/views.stamp: $(PART)/5_3_fill.odb FORCE
	$(call content_stamp,$(PART)/5_3_fill.def $(PART_SDC) flow/lib/block_views.tcl,$(KIT_SETTINGS) 5_3_fill $(LAYOUT_VERSION))

$(PART_LAYOUT_VIEWS)/mxu_part.sdc: $(PART_LAYOUT_VIEWS)/views.stamp
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' -e '^source constraints/sram_derates.sdc' \
	  $(PART_SDC) > $@

$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_NAME = mxu_part_$*
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_CELL = mxu_part
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_LIBERTY = $(CORNER_LIBERTY_$*) $(MACRO_LIBERTY)
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_ODB = $(PART)/5_3_fill.odb
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_ROUTED = 1
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_SCAN_INPUT_MIN = 0
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_SDC = $(PART_LAYOUT_VIEWS)/mxu_part.sdc
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: export VIEW_LIB = $@
$(PART_LAYOUT_VIEWS)/mxu_part_slow.lib: export VIEW_LEF = $(PART_LEF)
$(PART_LAYOUT_VIEWS)/mxu_part_%.lib: $(PART_LAYOUT_VIEWS)/mxu_part.sdc
	$(call layout_stage,$(PART_LEVEL),flow/lib/block_views.tcl,$(PART_LAYOUT_VIEWS),mxu_part_$*)

$(PART_LEF): $(PART_LIBERTY)
	@test -f $@
endif

views-part: $(PART_FINAL_LEF) $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/mxu_part_$(corner).lib)

# PICTURES
# picture LEVEL, DEF, PNG, LEFS
define picture
@echo "picture of $(1) in $(3)"
@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_LEFS="$(4)" \
  openroad -exit -no_splash flow/lib/picture.tcl > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; exit 1; }
endef

$(PART)/picture.stamp: $(PART)/final.odb FORCE
	$(call content_stamp,$(PART)/final.def flow/lib/picture.tcl,)

$(PART)/mxu_part.png: $(PART)/picture.stamp
	$(call picture,mxu_part,$(PART)/final.def,$@,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

PICTURES := $(PART)/mxu_part.png

# TOP
# Release 1.2 signs off the top that the ECO made from release 1.1's routed
# top. The checks and the hand-off read SIGNED_TOP, and the sign-off run of
# each level has its configuration's name.
TOP := $(BUILD)/mxu_top
TOP_ECO := $(BUILD)/mxu_top_eco
ifeq ($(GRADE),)
SIGNED_TOP := $(TOP_ECO)
SIGNOFF_RUN_mxu_part := mxu_part
SIGNOFF_RUN_mxu_top := mxu_top_eco
SIGNED_TOP_SYNTH = $(ECO_SYNTH)/synth.v
else
SIGNED_TOP := $(TOP)
SIGNOFF_RUN_mxu_part := mxu_part_$(GRADE)
SIGNOFF_RUN_mxu_top := mxu_top_$(GRADE)
SIGNED_TOP_SYNTH = $(TOP)/synth.v
endif

-include flow/mxu_top/rules.mk

# RELEASE 1.2
include eco/rules.mk
include eco/tests.mk
include tests/mutants.mk

# CHECKS
include tests/checks.mk
include tests/targets.mk
include tests/spares.mk
include tests/grade.mk

# GOALS
pictures: $(PICTURES)

ci-part: $(PART)/3_1_global.odb $(PART)/targets_3_1_global.txt $(PART_EQUIVALENCE)/passed

ci: ci-part $(CI_TARGETS)

all: place-part check-part equivalence-part gds-part views-part timing-part scan-shift-part pictures $(ALL_TARGETS)

clean-part:
	rm -rf $(PART)

FORCE:

.PHONY: all ci ci-part pictures synth-part floorplan-part global-part place-part check-part \
  equivalence-part views-part cts-part global-route-part route-part eco-part finish-part gds-part timing-part scan-shift-part \
  sram-paths delay-cells-part clean-part FORCE
