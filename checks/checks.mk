# The prerequisites below name LEVELS, the kit's LEFs and the top's block LEFs, so include this file after
# they are set.

.PHONY: cell-shares cell-shares-selftest

# hold-buffer and SLVT shares of each level's layout
CELL_SHARES_STAGE ?= final
cell_shares = $(PYTHON) checks/cell_shares.py --lefs $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(agw_top_BLOCK_LEFS)

cell-shares: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CELL_SHARES_STAGE).def) $(agw_top_BLOCK_LEFS)
	$(cell_shares) --defs $(filter %.def,$^) --pending $(PENDING) 2>&1 | tee $(BUILD)/cell_shares.txt

# the check must give the expected verdict and exit status on copies of the placed levels with one fault each
cell-shares-selftest: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_detail_place.def) $(agw_top_BLOCK_LEFS)
	rm -rf $(BUILD)/cell_shares_selftest
	$(PYTHON) checks/cell_shares_faults.py --build $(BUILD) --out $(BUILD)/cell_shares_selftest \
	  --lefs $(SC_LEFS) $(MACRO_LEFS) $(agw_top_BLOCK_LEFS)
	@count=0; \
	for fault in $(BUILD)/cell_shares_selftest/*/; do \
	  name=$$(basename $$fault); \
	  test -s $$fault/expected || { echo "$$name: no expected verdict"; exit 1; }; \
	  expected=$$(cat $$fault/expected); \
	  case $$expected in PASS*|OPEN*) wanted=0 ;; FAIL*) wanted=1 ;; *) wanted=2 ;; esac; \
	  $(cell_shares) $$(cat $$fault/lefs) --defs $$(cat $$fault/defs) $$(cat $$fault/options) > $$fault/check.txt 2>&1; \
	  status=$$?; \
	  if [ $$status != $$wanted ] || ! grep -Eq "^$$expected" $$fault/check.txt; then \
	    echo "$$name: exit $$status and no line '$$expected', expected exit $$wanted and that line"; \
	    cat $$fault/check.txt; exit 1; \
	  fi; \
	  echo "$$name: exit $$status, $$(grep -Em1 "^$$expected" $$fault/check.txt)"; \
	  count=$$((count + 1)); \
	done; \
	echo "cell-shares-selftest: $$count faults judged as expected"

# router violations and final slack of each routed level, each a miss unless a row of signoff/pending lists its
# figures (see the check's --help)
.PHONY: routed-check routed-check-selftest

routed-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	$(PYTHON) checks/routed.py --build $(BUILD) --pending $(PENDING) 2>&1 | tee $(BUILD)/routed_check.txt; \
	exit $${PIPESTATUS[0]}

# made-up clean and listed levels must pass, and each copy with one fault must fail with the expected line
routed-check-selftest:
	$(PYTHON) checks/routed_faults.py --out $(BUILD)/routed_selftest
	@count=0; \
	for fault in $(BUILD)/routed_selftest/*/; do \
	  name=$$(basename $$fault); expected=$$(cat $$fault/expected); \
	  $(PYTHON) checks/routed.py --build $$fault --pending $$fault/pending --levels agw_slice > $$fault/check.txt 2>&1; \
	  status=$$?; \
	  case $$expected in PASS*|OPEN*) wanted=0 ;; *) wanted=1 ;; esac; \
	  if [ $$status != $$wanted ] || ! grep -q "^$$expected" $$fault/check.txt; then \
	    echo "$$name: exit $$status without '$$expected'"; cat $$fault/check.txt; exit 1; \
	  fi; \
	  echo "$$name: exit $$status, $$(grep -m1 "^$$expected" $$fault/check.txt)"; \
	  count=$$((count + 1)); \
	done; \
	echo "routed-check-selftest: $$count cases judged as expected"
