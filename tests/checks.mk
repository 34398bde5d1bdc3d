# CHECKS
# The project's test command is `make test`: the model's own checks and the
# patched model's, the scale store's unit testbench, the IR split check on
# its bad inputs, the sign-off command's function checks at both levels and
# on release 1.2's patched top (coverage and mutants included), the
# four-state reset simulation of both releases' RTL, the flow through global
# placement of the partition with its equivalence and target checks, the
# early sign-off checks of both levels, the 900 MHz grade's design records,
# the spare listing's and LEF comparison's bad inputs, and the tests that kill
# the mutant check's survivors.
SIGNOFF_CORES := 8

model-check:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	python3 -m model.cases --check

# UNIT TESTBENCHES
# The partition's scale store alone, with reads that take the single port
# between the halves of a word. SCALE_STORE_RTL can name another copy of the
# store.
UNITS := $(BUILD)/units
SCALE_STORE_RTL := rtl/part_scale_store.sv
SCALE_STORE_SOURCES = rtl/mxu_clock_gate.sv rtl/mxu_sram_64x256.sv rtl/macros/fakeram7_64x256.sv \
  sim/cells/ICGx1_ASAP7_75t_L.v $(SCALE_STORE_RTL) tests/units/scale_store_tb.sv

unit-scale-store:
	@mkdir -p $(UNITS)
	@printf '%s\n' $(SCALE_STORE_SOURCES) > $(UNITS)/scale_store.f
	$(call simulate,$(UNITS)/scale_store.f,scale_store_tb,$(UNITS)/scale_store,)
	@if [ "$$(cat $(UNITS)/scale_store/status)" != 0 ] || ! grep -q "^SCALE STORE PASS" $(UNITS)/scale_store/run.log; then \
	  grep -h "^FAIL\|^ERROR" $(UNITS)/scale_store/run.log | head -n 10 || true; tail -n 3 $(UNITS)/scale_store/run.log; \
	  echo "the scale store's unit testbench failed"; exit 1; fi
	@grep -h "^SCALE STORE PASS" $(UNITS)/scale_store/run.log

function-part:
	signoff run signoff/mxu_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_part.function

function-top:
	signoff run signoff/mxu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top.function

# The 900 MHz grade's design records and sources; its RTL is release 1.2's,
# whose bench, coverage and mutants function-eco runs.
design-grade:
	$(MAKE) --no-print-directory GRADE=900 eco-sources
	signoff run signoff/mxu_part_900.toml --only lock,design --out $(SIGNOFF_OUT)/mxu_part_900.design
	signoff run signoff/mxu_top_900.toml --only lock,design --out $(SIGNOFF_OUT)/mxu_top_900.design

# The partition is judged on the database that CI placed, the top on its
# synthesized netlist, since CI does not place the top.
early-part: $(PART)/3_1_global.odb
	signoff run signoff/mxu_part.toml --early $(PART)/3_1_global.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_part.early

early-top: $(BUILD)/mxu_top/synth.v views-part
	signoff run signoff/mxu_top.toml --early $(BUILD)/mxu_top/synth.v -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mxu_top.early

# The three function checks run side by side, on five cores each, to keep CI
# near ten minutes.
functions:
	$(MAKE) --no-print-directory -j 3 -O function-part function-top function-eco SIGNOFF_CORES=5

test: model-check model-check-eco unit-scale-store ir-split-bad-inputs functions reset-x reset-x-eco ci \
  early-part early-top design-grade spare-cells-bad-inputs lef-pins-bad-inputs grade-power-bad-inputs \
  bench-lost-window flat-summary-bad-input mutant-kills
	@echo "checks: 19 passed, 0 failed"

# LOST WINDOW
# Release 1.2's bench with the reset's old wait must fail the ring run at
# 1.111 ns with its own lost-window message, and as it stands must pass.
BENCH_LOST_WINDOW := $(BUILD)/checks/bench_lost_window

bench-lost-window:
	@rm -rf $(BENCH_LOST_WINDOW)
	@tests/bench/lost_window_bad_input.sh $(BENCH_LOST_WINDOW)/old_wait
	@tests/bench/lost_window_bad_input.sh $(BENCH_LOST_WINDOW)/corrected --corrected

# FLAT SUMMARY
# On a small two-clock netlist whose first path group does not hold the worst
# path, the flat report's summary must name the timer's worst path, and its
# cross-check must refuse the first group's path.
flat-summary-bad-input:
	@rm -rf $(BUILD)/checks/flat_summary
	@bash tests/flat_summary/run.sh $(BUILD)/checks/flat_summary

.PHONY: model-check unit-scale-store function-part function-top functions design-grade early-part early-top bench-lost-window flat-summary-bad-input test

# SIGN-OFF
# Every level from the checkout to GDS, release 1.2's change on release 1.1's
# routed top, the sign-off command on the partition and on the changed top,
# the partition first because the top's levels check reads its run, and the
# project's own scripts, four at a time; beside it the same for the 900 MHz
# grade in its own build. It runs outside CI; its failures are the next work.
# A release runs it with SIGNOFF_FLAGS=--release, under which nothing may be
# open.
SIGNOFF_FLAGS ?=

# One sign-off run at a time, since they share runs/signoff.csv and each
# takes much of the memory.
SIGNOFF_ONE = flock $(abspath $(dir $(SIGNOFF_OUT)))/signoff.lock
# The layouts come first, since some checks read the files as they stand.
SIGNOFF_LAYOUTS := gds-part views-part gds-eco synth-eco
SIGNOFF_CHECKS := timing-top sram-paths check-part check-top check-top-routed scan-shift-part scan-shift-top \
  reset-x reset-x-eco reset-x-netlist reset-x-layout flat-timing delay-cells-part delay-cells-top \
  part-input-arrivals port-clock-paths sync-settling equivalence-eco

signoff:
	$(MAKE) --no-print-directory -k -j 2 signoff-release-1.2 signoff-grade-900

# A failing check stops neither the other checks nor the sign-off runs; the
# step fails at the end.
signoff-release-1.2:
	$(MAKE) --no-print-directory -j 4 $(SIGNOFF_LAYOUTS)
	@failed=0; \
	  $(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_CHECKS) || failed=$$((failed + 1)); \
	  for config in mxu_part mxu_top_eco; do \
	    echo "signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; \
	    $(SIGNOFF_ONE) signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  done; \
	  $(MAKE) --no-print-directory ir-split || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory hold-cells || failed=$$((failed + 1)); \
	  if [ $$failed -gt 0 ]; then echo "release 1.2's sign-off: $$failed steps failed"; exit 1; fi

signoff-grade-900:
	$(MAKE) --no-print-directory GRADE=900 signoff-grade

# Release 1.1's routed top under its own configuration.
signoff-top-1.1: gds-part views-part gds-top
	signoff run signoff/mxu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-release-1.2 signoff-grade-900 signoff-top-1.1
