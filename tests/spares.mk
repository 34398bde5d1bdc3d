# SPARE CELLS
# The spare cell check runs on a small generated layout that must pass, and
# on copies of it with one fault each, which must fail with their own
# message. The copy cut short must be refused as unreadable (exit 2).
SPARES := $(BUILD)/spares

spare-cells-bad-inputs:
	@python3 tests/spares/make_cases.py --out $(SPARES)
	@wrong=0; cases=0; \
	while IFS=$$'\t' read -r name status expected options; do \
	  cases=$$((cases + 1)); result=0; \
	  python3 scripts/spare_cells.py $$options < /dev/null > $(SPARES)/$$name.txt 2>&1 || result=$$?; \
	  if [ "$$result" = "$$status" ] && grep -qF -- "$$expected" $(SPARES)/$$name.txt; then \
	    echo "spare cells $$name: exit $$result, $$(grep -F -m 1 -- "$$expected" $(SPARES)/$$name.txt)"; \
	  else \
	    echo "spare cells $$name: exit $$result, not $$status with \"$$expected\" (see $(SPARES)/$$name.txt)"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done < $(SPARES)/cases.tsv; \
	echo "spare cells bad inputs: $$((cases - wrong)) of $$cases cases as expected"; \
	[ "$$wrong" = 0 ]

.PHONY: spare-cells-bad-inputs
