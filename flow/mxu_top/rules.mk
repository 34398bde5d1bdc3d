TOP := $(BUILD)/mxu_top

# PARTITION VIEWS
# The top sees each partition as a block: the abstract and one Liberty view
# a corner, written from the placed partition. The views' constraints leave
# out the port driving cell, which would be counted into every arc, and the
# derates, which the top applies itself.
TOP_VIEWS := $(TOP)/views
PART_LEF := $(TOP_VIEWS)/mxu_part.lef
PART_LIBERTY := $(TOP_VIEWS)/mxu_part_slow.lib
VIEW_CORNERS := slow fast typical
VIEW_LIBERTY_slow := $(CELL_LIBERTY)
VIEW_LIBERTY_fast := $(subst _SS_,_FF_,$(CELL_LIBERTY))
VIEW_LIBERTY_typical := $(subst _SS_,_TT_,$(CELL_LIBERTY))
export PART_LEF PART_LIBERTY

$(TOP_VIEWS)/views.stamp: $(PART)/3_2_detail.odb FORCE
	$(call content_stamp,$(PART)/3_2_detail.def constraints/mxu_part.sdc flow/mxu_top/partition_views.tcl,$(KIT_SETTINGS) $(LAYOUT_VERSION))

$(TOP_VIEWS)/mxu_part.sdc: $(TOP_VIEWS)/views.stamp
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' constraints/mxu_part.sdc > $@

$(TOP_VIEWS)/mxu_part_%.lib: export VIEW_CORNER = $*
$(TOP_VIEWS)/mxu_part_%.lib: export VIEW_LIBERTY = $(VIEW_LIBERTY_$*) $(MACRO_LIBERTY)
$(TOP_VIEWS)/mxu_part_%.lib: export VIEW_ODB = $(PART)/3_2_detail.odb
$(TOP_VIEWS)/mxu_part_%.lib: export VIEW_SDC = $(TOP_VIEWS)/mxu_part.sdc
$(TOP_VIEWS)/mxu_part_%.lib: export VIEW_LIB = $@
$(TOP_VIEWS)/mxu_part_slow.lib: export VIEW_LEF = $(PART_LEF)
$(TOP_VIEWS)/mxu_part_%.lib: $(TOP_VIEWS)/mxu_part.sdc
	$(call layout_stage,mxu_part,flow/mxu_top/partition_views.tcl,$(TOP_VIEWS),mxu_part_$*)

$(PART_LEF): $(PART_LIBERTY)
	@test -f $@

views-top: $(PART_LEF) $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mxu_part_$(corner).lib)

# SYNTHESIS
# The partitions are library cells of their slow view. The SRAMs' views are
# read as well, because the constraints name them. The RVT cells are read
# for the ports' driving cell only.
TOP_SYNTH_DONT_USE := $(SYNTH_DONT_USE) *_ASAP7_75t_R

$(TOP)/synth.stamp: $(PART_LIBERTY) FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl constraints/mxu_top.sdc $(PART_LIBERTY),$(KIT_SETTINGS) $(TOP_SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP)/synth.v: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(TOP)/synth.v: private MACRO_LEFS := $(MACRO_LEFS) $(PART_LEF)
$(TOP)/synth.v: private SYNTH_DONT_USE := $(TOP_SYNTH_DONT_USE)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mxu_top,$(TOP_RTL),constraints/mxu_top.sdc,$(TOP))

# LAYOUT
TOP_LAYOUT_COMMON := flow/lib/start.tcl flow/mxu_top/setup.tcl flow/mxu_top/check_setup.tcl \
  constraints/mxu_top.sdc $(PART_LEF) $(PART_LIBERTY)
TOP_FLOORPLAN_SCRIPTS := flow/mxu_top/stage_floorplan.tcl flow/mxu_top/floorplan.tcl flow/mxu_top/pins.tcl \
  flow/mxu_top/grid.tcl flow/mxu_top/fences.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call content_stamp,$(TOP)/synth.v $(TOP_LAYOUT_COMMON) $(TOP_FLOORPLAN_SCRIPTS),$(KIT_SETTINGS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_stage,mxu_top,flow/mxu_top/stage_floorplan.tcl,$(TOP),2_floorplan)

$(TOP)/global.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.def $(TOP_LAYOUT_COMMON) flow/mxu_top/stage_global.tcl,$(KIT_SETTINGS))

$(TOP)/3_1_global.odb: $(TOP)/global.stamp
	$(call layout_stage,mxu_top,flow/mxu_top/stage_global.tcl,$(TOP),3_1_global)

$(TOP)/detail.stamp: $(TOP)/3_1_global.odb FORCE
	$(call content_stamp,$(TOP)/3_1_global.def $(TOP_LAYOUT_COMMON) flow/lib/detail_place.tcl \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(TOP)/3_2_detail.odb: $(TOP)/detail.stamp
	$(call layout_stage,mxu_top,flow/lib/detail_place.tcl,$(TOP),3_2_detail)

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
global-top: $(TOP)/3_1_global.odb
place-top: $(TOP)/3_2_detail.odb

# PICTURE
$(TOP)/picture.stamp: $(TOP)/3_2_detail.odb FORCE
	$(call content_stamp,$(TOP)/3_2_detail.def flow/mxu_top/picture.tcl,)

$(TOP)/mxu_top.png: $(TOP)/picture.stamp
	@echo "picture of mxu_top in $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/3_2_detail.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF)" \
	  openroad -exit -no_splash flow/mxu_top/picture.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

PICTURES += $(TOP)/mxu_top.png
ALL_TARGETS += place-top

clean-top:
	rm -rf $(TOP)

.PHONY: views-top synth-top floorplan-top global-top place-top clean-top
