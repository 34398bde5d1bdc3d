# MUTANT KILLS
# The survivors of the mutant check's extra draws (seeds 2 to 5 of the
# changed top), and mutants planted by hand in release 1.2's new logic, each
# a patch on the patched sources. A survivor is answered by a unit testbench
# that must fail on it, or by proofs that it changes nothing the partition's
# ports show, which must pass. A planted mutant is answered by the locked
# testbench, which must fail. On the unpatched sources every unit testbench
# and the locked testbench must pass, and so must every proof, comparing the
# sources with themselves. Every proof must fail on its own bad input.
MUTANT_KILLS := $(BUILD)/mutant_kills
MUTANT_JOBS ?= 8
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_PATCHES)))
UNIT_CELLS := sim/cells/ICGx1_ASAP7_75t_L.v

# ANSWERS
MUTANT_ANSWER_seed2_02_delay_line_read_pointer := unit delay_line
MUTANT_ANSWER_seed2_09_scale_store_read_taken_high := proof scale_store_read
MUTANT_ANSWER_seed2_13_accumulate_augend_infinite := proof accumulate_augend
MUTANT_ANSWER_seed2_96_weight_store_enable := proof weight_store_enable
MUTANT_ANSWER_seed2_104_scale_store_read_taken_inverted := proof scale_store_read
MUTANT_ANSWER_seed3_12_results_row_count_reset := unit results
MUTANT_ANSWER_seed3_106_scale_store_read_taken_reset := proof scale_store_read
MUTANT_ANSWER_seed4_10_ring_node_stage_write_reset := unit ring_node
MUTANT_ANSWER_seed4_13_delay_line_head_tile_end := unit delay_line
MUTANT_ANSWER_seed4_20_normalise_count_bit4 := unit normalise
MUTANT_ANSWER_seed4_24_rescale_stage2_test_pin := proof rescale_column rescale_stage2
MUTANT_ANSWER_seed4_97_accumulate_row_done_reset := proof accumulate_row_done
MUTANT_ANSWER_seed4_106_scale_store_word_pending := proof scale_store_writes
MUTANT_ANSWER_seed5_12_weight_load_buffer_after := unit weight_load
MUTANT_ANSWER_seed5_91_result_port_last_reset := unit result_port
MUTANT_ANSWER_seed5_100_partition_load_scale := unit partition
MUTANT_ANSWER_seed5_105_rescale_column_idle := proof rescale_column
MUTANT_ANSWER_new_exponent_bit_inverted := bench
MUTANT_ANSWER_new_exponent_even_only := bench
MUTANT_ANSWER_new_exponent_odd_only := bench
MUTANT_ANSWER_new_exponent_seven_bits := bench
MUTANT_ANSWER_new_exponent_slice_shifted := bench
MUTANT_ANSWER_new_take_ready_only := bench
MUTANT_ANSWER_new_take_valid_only := bench

# UNIT TESTBENCHES
# Each runs tests/units/NAME_tb.sv on the files named, from an RTL folder.
UNIT_TESTS := delay_line results ring_node normalise weight_load result_port partition
UNIT_FILES_delay_line := mxu_clock_gate.sv top_delay_line.sv
UNIT_FILES_results := mxu_pkg.sv mxu_clock_gate.sv part_results.sv
UNIT_FILES_ring_node := mxu_sync.sv top_ring_node.sv
UNIT_FILES_normalise := part_normalise.sv
UNIT_FILES_weight_load := mxu_pkg.sv top_weight_load.sv
UNIT_FILES_result_port := mxu_clock_gate.sv top_result_port.sv
UNIT_FILES_partition := mxu_pkg.sv mxu_clock_gate.sv mxu_sram_128x64.sv mxu_sram_64x256.sv \
  macros/fakeram7_128x64.sv macros/fakeram7_64x256.sv part_accumulate.sv part_column_sum.sv part_normalise.sv \
  part_products.sv part_rescale.sv part_results.sv part_scale_store.sv part_weight_store.sv mxu_part.sv

# unit_run NAME, RTL FOLDER, WORK FOLDER
define unit_run
@mkdir -p $(3)
@printf '%s\n' $(addprefix $(2)/,$(UNIT_FILES_$(1))) $(UNIT_CELLS) tests/units/$(1)_tb.sv > $(3)/$(1).f
$(call simulate,$(3)/$(1).f,$(1)_tb,$(3)/$(1),)
endef

# unit_passed WORK FOLDER: the run ended with status 0 and its PASS line
unit_passed = [ "$$(cat $(1)/status)" = 0 ] && grep -q "^[A-Z ]* PASS" $(1)/run.log

define unit_rule
unit-$(subst _,-,$(1)): $$(ECO_SOURCES)/applied
	$$(call unit_run,$(1),$$(ECO_SOURCES)/rtl,$$(MUTANT_KILLS)/units)
	@if ! $$(call unit_passed,$$(MUTANT_KILLS)/units/$(1)); then grep -h "^FAIL" $$(MUTANT_KILLS)/units/$(1)/run.log | head -n 10; \
	  tail -n 3 $$(MUTANT_KILLS)/units/$(1)/run.log; echo "the unit testbench $(1)_tb failed"; exit 1; fi
	@grep -h "^[A-Z ]* PASS" $$(MUTANT_KILLS)/units/$(1)/run.log
endef

$(foreach unit,$(UNIT_TESTS),$(eval $(call unit_rule,$(unit))))

# PROOFS
# Each compares a copy of the unpatched RTL with a mutated one (design and
# mutant folders) under tests/proofs/NAME.sby. The bad input of a proof is a
# change that the proof must reject.
PROOF_SECONDS := 300
PROOF_BAD_scale_store_read := tests/proofs/scale_store_read_bad.patch
PROOF_BAD_scale_store_writes := tests/proofs/scale_store_writes_bad.patch
PROOF_BAD_accumulate_augend := tests/mutants/seed4_20_normalise_count_bit4.patch
PROOF_BAD_accumulate_row_done := tests/mutants/seed3_12_results_row_count_reset.patch
PROOF_BAD_rescale_column := tests/proofs/rescale_column_bad.patch
PROOF_BAD_rescale_stage2 := tests/proofs/rescale_stage2_bad.patch
PROOF_BAD_weight_store_enable := tests/proofs/weight_store_enable_bad.patch
PROOFS := $(sort $(patsubst PROOF_BAD_%,%,$(filter PROOF_BAD_%,$(.VARIABLES))))

# proof_run NAME, MUTANT RTL FOLDER, WORK FOLDER; the verdict (PASS, FAIL,
# UNKNOWN, ERROR or TIMEOUT) goes to WORK FOLDER/NAME.status
define proof_run
@rm -rf $(3)/$(1)
@mkdir -p $(3)/$(1)/design $(3)/$(1)/mutant
@cp -r $(ECO_SOURCES)/rtl $(3)/$(1)/design/
@cp -r $(2) $(3)/$(1)/mutant/rtl
@cp $(UNIT_CELLS) $(3)/$(1)/design/rtl/
@cp $(UNIT_CELLS) $(3)/$(1)/mutant/rtl/
@cp tests/proofs/$(1).sby tests/proofs/$(1).sv tests/proofs/*_stub.sv $(3)/$(1)/
@(cd $(3)/$(1) && timeout $(PROOF_SECONDS) sby -f $(1).sby > sby.log 2>&1) || true
@status=$$(tail -n 1 $(3)/$(1)/sby.log | grep -o "DONE ([A-Z]*" | cut -c7- || true); \
  echo "$${status:-TIMEOUT}" > $(3)/$(1).status
endef

# LOCKED TESTBENCH
# Built by Verilator and run from the project's root, as the sign-off
# command's bench check does: every plusargs entry of the changed top's
# design file, with the first clock's period added.
BENCH_PERIOD := +period_ns=1.25
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "~") for run in \
  json.load(open("designs/mxu_top_eco.json"))["bench"]["plusargs"]))')
BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# bench_run SOURCES FOLDER, WORK FOLDER; one line a run in WORK FOLDER/runs.txt
define bench_run
@mkdir -p $(2)
@verilator $(BENCH_OPTIONS) --Mdir $(2)/obj --top-module mxu_tb -o bench $(1)/rtl/mxu_pkg.sv \
  $$(ls $(1)/rtl/*.sv | grep -v /mxu_pkg.sv) $(1)/rtl/macros/*.sv $(UNIT_CELLS) $(1)/tb/mxu_tb.sv \
  > $(2)/build.log 2>&1 || echo "build failed" > $(2)/runs.txt
@[ -f $(2)/runs.txt ] || for run in $(BENCH_RUNS); do \
  run=$$(echo $$run | tr '~' ' '); log=$(2)/$$(echo $$run | tr -d '+' | tr ' =' ',_').log; \
  timeout 60 $(2)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 $$run $(BENCH_PERIOD) > $$log 2>&1 || true; \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
    echo "pass $$run"; else echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL' $$log | cut -c1-110)"; fi; \
  done > $(2)/runs.txt
endef

# MUTANTS
# mutant_answer_KIND NAME, FOLDER writes FOLDER/result, one line that starts
# with caught, equivalent, NOT caught or NOT proven.
define mutant_answer_unit
$(call unit_run,$(word 2,$(MUTANT_ANSWER_$(1))),$(2)/sources/rtl,$(2))
@unit=$(word 2,$(MUTANT_ANSWER_$(1))); log=$(2)/$$unit/run.log; \
  if grep -q "^[A-Z ]* FAIL" $$log; then \
    echo "caught      $(1) by $${unit}_tb: $$(grep -m 1 '^FAIL' $$log | cut -c7-100)"; \
  elif $(call unit_passed,$(2)/$$unit); then echo "NOT caught  $(1) by $${unit}_tb, which passes"; \
  else echo "NOT caught  $(1): $${unit}_tb gave no verdict, see $$log"; fi > $(2)/result
endef

define mutant_answer_proof
$(call proof_run,$(word 2,$(MUTANT_ANSWER_$(1))),$(2)/sources/rtl,$(2))
$(if $(word 3,$(MUTANT_ANSWER_$(1))),$(call proof_run,$(word 3,$(MUTANT_ANSWER_$(1))),$(2)/sources/rtl,$(2)))
@verdict=equivalent; detail=""; for proof in $(wordlist 2,3,$(MUTANT_ANSWER_$(1))); do \
  status=$$(cat $(2)/$$proof.status); detail="$$detail$${detail:+, }$$proof $$status"; \
  [ "$$status" = PASS ] || verdict="NOT proven"; done; \
  if [ "$$verdict" = equivalent ]; then echo "equivalent  $(1): proof $$detail"; \
  else echo "NOT proven  $(1): proof $$detail"; fi > $(2)/result
endef

define mutant_answer_bench
$(call bench_run,$(2)/sources,$(2)/bench)
@failed=$$(grep -c -v "^pass" $(2)/bench/runs.txt || true); \
  if grep -q "^build failed" $(2)/bench/runs.txt; then echo "NOT caught  $(1): the bench did not build"; \
  elif [ "$$failed" != 0 ]; then echo "caught      $(1) by the locked testbench, $$failed of \
$$(wc -l < $(2)/bench/runs.txt) runs fail, first $$(grep -m 1 -v '^pass' $(2)/bench/runs.txt | cut -c6-)"; \
  else echo "NOT caught  $(1) by the locked testbench, every run passes"; fi > $(2)/result
endef

$(MUTANT_KILLS)/mutants/%/result: tests/mutants/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)/sources
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(@D)/sources/
	@patch -s -d $(@D)/sources -p1 --no-backup-if-mismatch < $< || { echo "$* does not apply"; exit 1; }
	$(call mutant_answer_$(firstword $(MUTANT_ANSWER_$*)),$*,$(@D))

# UNPATCHED SOURCES
$(MUTANT_KILLS)/unpatched/unit_%/result:
	$(call unit_run,$*,$(ECO_SOURCES)/rtl,$(@D))
	@if $(call unit_passed,$(@D)/$*); then echo "passes      $*_tb on the unpatched sources"; \
	  else echo "FAILS       $*_tb on the unpatched sources: $$(grep -m 1 '^FAIL' $(@D)/$*/run.log)"; fi > $@

$(MUTANT_KILLS)/unpatched/bench/result:
	$(call bench_run,$(ECO_SOURCES),$(@D))
	@if ! grep -q -v "^pass" $(@D)/runs.txt; then echo "passes      the locked testbench on the unpatched sources, $$(wc -l < $(@D)/runs.txt) runs"; \
	  else echo "FAILS       the locked testbench on the unpatched sources: $$(grep -m 1 -v '^pass' $(@D)/runs.txt)"; fi > $@

$(MUTANT_KILLS)/unpatched/proof_%/result:
	$(call proof_run,$*,$(ECO_SOURCES)/rtl,$(@D))
	@if [ "$$(cat $(@D)/$*.status)" = PASS ]; then echo "passes      proof $* on the unpatched sources"; \
	  else echo "FAILS       proof $* on the unpatched sources ($$(cat $(@D)/$*.status))"; fi > $@

$(MUTANT_KILLS)/bad_inputs/%/result:
	@rm -rf $(@D)
	@mkdir -p $(@D)/sources
	@cp -r $(ECO_SOURCES)/rtl $(@D)/sources/
	@patch -s -d $(@D)/sources -p1 --no-backup-if-mismatch < $(PROOF_BAD_$*)
	$(call proof_run,$*,$(@D)/sources/rtl,$(@D))
	@if [ "$$(cat $(@D)/$*.status)" = FAIL ]; then echo "rejects     its bad input: proof $*"; \
	  else echo "ACCEPTS     its bad input: proof $* ($$(cat $(@D)/$*.status))"; fi > $@

# The locked testbench's builds go first, since they take longest.
MUTANT_RESULTS := $(MUTANT_KILLS)/unpatched/bench/result \
  $(foreach name,$(MUTANT_NAMES),$(if $(filter bench,$(MUTANT_ANSWER_$(name))),$(MUTANT_KILLS)/mutants/$(name)/result)) \
  $(foreach name,$(MUTANT_NAMES),$(if $(filter bench,$(MUTANT_ANSWER_$(name))),,$(MUTANT_KILLS)/mutants/$(name)/result)) \
  $(foreach unit,$(UNIT_TESTS),$(MUTANT_KILLS)/unpatched/unit_$(unit)/result) \
  $(foreach proof,$(PROOFS),$(MUTANT_KILLS)/unpatched/proof_$(proof)/result) \
  $(foreach proof,$(PROOFS),$(MUTANT_KILLS)/bad_inputs/$(proof)/result)

mutant-kills-results: $(MUTANT_RESULTS)

mutant-kills: $(ECO_SOURCES)/applied
	@rm -rf $(MUTANT_KILLS)
	@mkdir -p $(MUTANT_KILLS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) mutant-kills-results || true; \
	  echo $$(( $$(date +%s) - start )) > $(MUTANT_KILLS)/seconds
	@for result in $(foreach name,$(MUTANT_NAMES),$(MUTANT_KILLS)/mutants/$(name)/result); do [ -f $$result ] \
	  || { mkdir -p $$(dirname $$result); echo "NOT caught  $$(basename $$(dirname $$result)): no answer" > $$result; }; done
	@for result in $(filter-out $(MUTANT_KILLS)/mutants/%,$(MUTANT_RESULTS)); do [ -f $$result ] \
	  || { mkdir -p $$(dirname $$result); echo "FAILS       $$(basename $$(dirname $$result)): no verdict" > $$result; }; done
	@cat $(foreach name,$(MUTANT_NAMES),$(MUTANT_KILLS)/mutants/$(name)/result) \
	  $(filter-out $(MUTANT_KILLS)/mutants/%,$(MUTANT_RESULTS)) | tee $(MUTANT_KILLS)/summary.txt
	@count() { grep -c "$$1" $(MUTANT_KILLS)/summary.txt || true; }; \
	  missed=$$(count "^NOT"); broken=$$(count "^FAILS\|^ACCEPTS"); \
	  echo "mutant kills: $$(count '^caught') caught, $$(count '^equivalent') proven equivalent, $$missed not caught or \
not proven, $$broken checks of the unpatched sources or bad inputs failed, $$(cat $(MUTANT_KILLS)/seconds) s"; \
	  [ "$$missed" = 0 ] && [ "$$broken" = 0 ]

.PHONY: mutant-kills mutant-kills-results $(foreach unit,$(UNIT_TESTS),unit-$(subst _,-,$(unit)))
