# RELEASE 1.2
# The functional change after release 1.1: STATUS bit 8 (nonfinite) and ID
# 0x4D585502. The RTL, model and testbench of release 1.1 stay as committed;
# the change is a set of patches, applied here to a copy.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(1))
ECO_TOP_RTL := $(call ECO_RTL,$(TOP_RTL))

$(ECO)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv) $(wildcard model/*.py) tb/mxu_tb.sv,)

$(ECO_SOURCES)/applied: $(ECO)/sources.stamp
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

eco-sources: $(ECO_SOURCES)/applied

# Function checks of the changed top: its design, the patched testbench, coverage and mutants.
function-top-eco: $(ECO_SOURCES)/applied
	signoff run signoff/mxu_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top_eco.function

.PHONY: eco-sources function-top-eco

# THE CHANGED TOP
# A script on release 1.1's routed top: the new cells, their places, clock
# branches and scan links, and their routes (6_1_change), repair on extracted
# wires (6_2_repair), and fill (final).
TOP_ECO := $(BUILD)/mxu_top_eco
ECO_SETTINGS = $(TOP_SETTINGS)
export RELEASE_RESULTS = $(TOP)

$(TOP_ECO)/change.stamp: $(TOP)/final.odb FORCE
	$(call content_stamp,$(TOP)/final.def $(TOP)/scan_chains.txt $(TOP_LAYOUT_COMMON) flow/eco/change.tcl flow/eco/place.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/6_1_change.odb: $(TOP_ECO)/change.stamp
	@ln -sfn $(abspath $(TOP)/final.odb) $(TOP_ECO)/6_0_start.odb
	$(call layout_stage,mxu_top,flow/eco/change.tcl,$(TOP_ECO),6_1_change)

eco-change: $(TOP_ECO)/6_1_change.odb

.PHONY: eco-change

$(TOP_ECO)/repair.stamp: $(TOP_ECO)/6_1_change.odb FORCE
	$(call content_stamp,$(TOP_ECO)/6_1_change.def $(TOP_LAYOUT_COMMON) flow/eco/repair.tcl flow/eco/place.tcl flow/lib/timing_report.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/6_2_repair.odb: $(TOP_ECO)/repair.stamp
	$(call layout_stage,mxu_top,flow/eco/repair.tcl,$(TOP_ECO),6_2_repair)

$(TOP_ECO)/finish.stamp: $(TOP_ECO)/6_2_repair.odb FORCE
	$(call content_stamp,$(TOP_ECO)/6_2_repair.def $(TOP_LAYOUT_COMMON) flow/eco/finish.tcl,$(ECO_SETTINGS))

$(TOP_ECO)/final.odb: $(TOP_ECO)/finish.stamp
	$(call layout_stage,mxu_top,flow/eco/finish.tcl,$(TOP_ECO),final)

eco-repair: $(TOP_ECO)/6_2_repair.odb
eco-top: $(TOP_ECO)/final.odb

.PHONY: eco-repair eco-top

# SYNTHESIS OF THE PATCHED RTL
# The changed top's own netlist is not made from it: it is the reference that
# the layout's netlist is compared with.
ECO_SYNTH := $(ECO)/mxu_top

$(ECO_SYNTH)/synth.stamp: $(ECO_SOURCES)/applied $(PART_LIBERTY) FORCE
	$(call content_stamp,$(ECO_TOP_RTL) tools/synth.tcl constraints/mxu_top.sdc $(PART_LIBERTY),$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(ECO_SYNTH)/synth.v: private MACRO_LIBERTY := $(MACRO_LIBERTY) $(PART_LIBERTY)
$(ECO_SYNTH)/synth.v: private MACRO_LEFS := $(MACRO_LEFS) $(PART_LEF)
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp
	$(call synthesize,mxu_top,$(ECO_TOP_RTL),constraints/mxu_top.sdc,$(ECO_SYNTH))

synth-top-eco: $(ECO_SYNTH)/synth.v

# GDS OF THE CHANGED TOP
$(TOP_ECO)/gds.stamp: $(TOP_ECO)/final.odb $(PART)/final.gds FORCE
	$(call content_stamp,$(TOP_ECO)/final.def $(PART)/final.gds flow/lib/gds.py,$(KLAYOUT_TECH) $(CELL_GDS) \
	  $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF))

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.stamp
	$(call merge_block_gds,$(TOP_ECO)/final.def,$@,$(MACRO_LEFS) $(PART_LEF),$(PART)/final.gds)

gds-top-eco: $(TOP_ECO)/final.gds

.PHONY: synth-top-eco gds-top-eco
