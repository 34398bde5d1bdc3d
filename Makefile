SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
FLOW_THREADS := 6

# KIT
# ASAP7 at the slow corner. LVT comes first, since the first library sets the
# units. SLVT is allowed on up to 35% of the cells, and the RVT buffers hold
# the ports' driving cell.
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

# Flops without a scan twin, latches, and the smallest cells, which crowd
# the pins. Synthesis also leaves scan flops to the swap after the floorplan.
LAYOUT_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

export PLATFORM_DIR TECH_LEF CELL_LIBERTY CELL_LEFS MACRO_LIBERTY MACRO_LEFS
export LAYOUT_DONT_USE SYNTH_DONT_USE FLOW_THREADS

include tools/tools.mk

# SOURCES
RTL_SHARED := rtl/mxu_pkg.sv \
  $(filter-out rtl/mxu_pkg.sv rtl/mxu_part.sv rtl/mxu_top.sv,$(sort $(wildcard rtl/mxu_*.sv)))
PART_RTL := $(RTL_SHARED) $(sort $(wildcard rtl/part_*.sv)) rtl/mxu_part.sv
TOP_RTL := $(RTL_SHARED) $(sort $(wildcard rtl/top_*.sv)) rtl/mxu_top.sv

# CONTENT STAMPS
# A stamp holds a digest of its inputs' contents and of the settings named,
# and is written only when that digest changes. Stages depend on stamps, so
# they run again on a change of content, never on a date alone.
define content_stamp
@mkdir -p $(@D)
@digest=$$( { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$digest" ]; then echo "$$digest" > $@; fi
endef

KIT_SETTINGS = $(PLATFORM_DIR) $(CELL_LIBERTY) $(MACRO_LIBERTY) $(CELL_LEFS) $(MACRO_LEFS) $(FLOW_THREADS)

# PARTITION
PART := $(BUILD)/mxu_part
LAYOUT_COMMON := flow/lib/start.tcl flow/mxu_part/setup.tcl constraints/mxu_part.sdc

$(PART)/synth.stamp: FORCE
	$(call content_stamp,$(PART_RTL) tools/synth.tcl constraints/mxu_part.sdc,$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(PART)/synth.v: $(PART)/synth.stamp
	$(call synthesize,mxu_part,$(PART_RTL),constraints/mxu_part.sdc,$(PART))

$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	$(call content_stamp,$(PART)/synth.v $(LAYOUT_COMMON) flow/lib/floorplan.tcl flow/lib/tracks.tcl \
	  flow/lib/grid.tcl flow/lib/scan_swap.tcl flow/mxu_part/floorplan.tcl,$(KIT_SETTINGS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))

$(PART)/2_floorplan.odb: $(PART)/floorplan.stamp
	$(call layout_stage,mxu_part,flow/lib/floorplan.tcl,$(PART),2_floorplan)

$(PART)/global.stamp: $(PART)/2_floorplan.odb FORCE
	$(call content_stamp,$(PART)/2_floorplan.def $(LAYOUT_COMMON) flow/lib/global_place.tcl,$(KIT_SETTINGS))

$(PART)/3_1_global.odb: $(PART)/global.stamp
	$(call layout_stage,mxu_part,flow/lib/global_place.tcl,$(PART),3_1_global)

$(PART)/detail.stamp: $(PART)/3_1_global.odb FORCE
	$(call content_stamp,$(PART)/3_1_global.def $(LAYOUT_COMMON) flow/lib/detail_place.tcl \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(PART)/3_2_detail.odb: $(PART)/detail.stamp
	$(call layout_stage,mxu_part,flow/lib/detail_place.tcl,$(PART),3_2_detail)

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/2_floorplan.odb
global-part: $(PART)/3_1_global.odb
place-part: $(PART)/3_2_detail.odb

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

# PICTURES
# picture LEVEL, DEF, PNG, LEFS
define picture
@echo "picture of $(1) in $(3)"
@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_LEFS="$(4)" \
  openroad -exit -no_splash flow/lib/picture.tcl > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; exit 1; }
endef

$(PART)/picture.stamp: $(PART)/3_2_detail.odb FORCE
	$(call content_stamp,$(PART)/3_2_detail.def flow/lib/picture.tcl,)

$(PART)/mxu_part.png: $(PART)/picture.stamp
	$(call picture,mxu_part,$(PART)/3_2_detail.def,$@,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

PICTURES := $(PART)/mxu_part.png

# TOP
-include flow/mxu_top/rules.mk

# GOALS
pictures: $(PICTURES)

ci-part: $(PART)/3_1_global.odb $(PART)/targets_3_1_global.txt $(PART_EQUIVALENCE)/passed

ci: ci-part $(CI_TARGETS)

all: place-part check-part equivalence-part pictures $(ALL_TARGETS)

clean-part:
	rm -rf $(PART)

FORCE:

.PHONY: all ci ci-part pictures synth-part floorplan-part global-part place-part check-part \
  equivalence-part clean-part FORCE
