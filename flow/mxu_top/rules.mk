TOP := $(BUILD)/mxu_top

# SYNTHESIS
# The partitions are library cells of their slow view. The SRAMs' views are
# read as well, because the constraints name them.
$(TOP)/synth.stamp: $(PART_LIBERTY) FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl constraints/mxu_top.sdc $(PART_LIBERTY),$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(TOP)/synth.v: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(TOP)/synth.v: private MACRO_LEFS := $(MACRO_LEFS) $(PART_LEF)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mxu_top,$(TOP_RTL),constraints/mxu_top.sdc,$(TOP))

# LAYOUT
TOP_LAYOUT_COMMON := flow/lib/start.tcl flow/mxu_top/setup.tcl flow/mxu_top/outline.tcl \
  constraints/mxu_top.sdc $(PART_LEF) $(PART_LIBERTY)
TOP_FLOORPLAN_SCRIPTS := flow/lib/floorplan.tcl flow/mxu_top/floorplan.tcl flow/mxu_top/pins.tcl \
  flow/mxu_top/grid.tcl flow/lib/grid.tcl flow/mxu_top/fences.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call content_stamp,$(TOP)/synth.v $(TOP_LAYOUT_COMMON) $(TOP_FLOORPLAN_SCRIPTS),$(KIT_SETTINGS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_stage,mxu_top,flow/lib/floorplan.tcl,$(TOP),2_floorplan)

$(TOP)/global.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.def $(TOP_LAYOUT_COMMON) flow/lib/global_place.tcl \
	  flow/lib/scan_stitch.tcl,$(KIT_SETTINGS))

$(TOP)/3_1_global.odb: $(TOP)/global.stamp
	$(call layout_stage,mxu_top,flow/lib/global_place.tcl,$(TOP),3_1_global)

$(TOP)/detail.stamp: $(TOP)/3_1_global.odb FORCE
	$(call content_stamp,$(TOP)/3_1_global.def $(TOP_LAYOUT_COMMON) flow/lib/detail_place.tcl \
	  flow/lib/timing_report.tcl,$(KIT_SETTINGS))

$(TOP)/3_2_detail.odb: $(TOP)/detail.stamp
	$(call layout_stage,mxu_top,flow/lib/detail_place.tcl,$(TOP),3_2_detail)

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
global-top: $(TOP)/3_1_global.odb
place-top: $(TOP)/3_2_detail.odb

# SCAN SHIFT
# The partitions stand as their ports alone: their own chains are shifted
# in the partition's run.
$(TOP)/scan_shift.passed: $(TOP)/3_2_detail.odb $(PART)/final.odb scripts/scan_shift.py $(SHIFT_MODELS)
	$(call scan_shift,mxu_top,$(TOP)/3_2_detail.v,$(TOP)/scan_chains.tsv,$(TOP)/scan_shift,--block mxu_part $(PART)/final.v)
	@touch $@

scan-shift-top: $(TOP)/scan_shift.passed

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

.PHONY: scan-shift-top synth-top floorplan-top global-top place-top clean-top
