# scan shift of the placed netlists in Poppy, four-state, with the kit's cell models and no timing. The top runs with
# its partitions' netlists linked in, so that the shift passes through every chain of the chip.
BUILD ?= build
PYTHON ?= python3
SCAN_THREADS ?= 3
SCAN_ARGS ?=
SCAN_OUT ?= $(BUILD)/scan_shift
SCAN_LEVELS = agw_slice agw_req agw_top
SCAN_CELL_MODELS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SCAN_RTL = rtl/common/agw_pkg.sv $(wildcard rtl/models/*.sv)

agw_slice_SCAN_NETLIST ?= $(BUILD)/agw_slice/9_detail_place.v
agw_req_SCAN_NETLIST ?= $(BUILD)/agw_req/9_detail_place.v
agw_top_SCAN_NETLIST ?= $(BUILD)/agw_top/9_detail_place.v
agw_slice_SCAN_LINKED = $(agw_slice_SCAN_NETLIST)
agw_req_SCAN_LINKED = $(agw_req_SCAN_NETLIST)
agw_top_SCAN_LINKED = $(agw_top_SCAN_NETLIST) $(agw_req_SCAN_NETLIST) $(agw_slice_SCAN_NETLIST)

.PHONY: scan-shift scan-shift-selftest

# the kit models its regular-Vt cells only; a run-time copy gives the low and super-low ones
$(SCAN_OUT)/cells/cells.f: tb/scan/cell_models.py
	$(PYTHON) tb/scan/cell_models.py --models $(SCAN_CELL_MODELS) --out $(@D)

# one run of the bench in folder $(1), on level $(2), with netlists $(3), the level's own first
scan_sim = mkdir -p $(1) && \
  $(PYTHON) tb/scan/scan_facts.py --top $(2) --scope g_dut.dut --out $(1)/scan_facts.svh $(3) > $(1)/facts.log 2>&1 && \
  printf '%s\n' -f $(SCAN_OUT)/cells/cells.f $(SCAN_RTL) $(3) +incdir+$(1) tb/scan/scan_shift_tb.sv > $(1)/files.f && \
  poppy sim -nospecify -f $(1)/files.f --top scan_shift_tb -G "LEVEL=\"$(2)\"" --threads $(SCAN_THREADS) \
    --build-threads $(SCAN_THREADS) $(SCAN_ARGS) > $(1)/run.log 2>&1

# a run passes only with exit 0, the pass line and no failure line
scan-shift: $(SCAN_OUT)/cells/cells.f $(foreach level,$(SCAN_LEVELS),$($(level)_SCAN_LINKED))
	@failed=0; for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    agw_slice) netlists="$(agw_slice_SCAN_LINKED)";; \
	    agw_req) netlists="$(agw_req_SCAN_LINKED)";; \
	    agw_top) netlists="$(agw_top_SCAN_LINKED)";; \
	  esac; \
	  folder=$(SCAN_OUT)/$$level; rm -rf $$folder; start=$$(date +%s); \
	  $(call scan_sim,$$folder,$$level,$$netlists); status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$folder/run.log && ! grep -q '^FAIL' $$folder/run.log; then \
	    echo "$$(grep '^SCAN SHIFT PASS' $$folder/run.log) in $$seconds s" | tee $$folder/verdict.txt; \
	  else \
	    echo "FAIL $$level (exit $$status in $$seconds s, see $$folder/facts.log and run.log)" \
	      | tee $$folder/verdict.txt; \
	    grep '^FAIL' $$folder/run.log | head -20; failed=1; \
	  fi; \
	done; test $$failed -eq 0

# the bench must fail on copies of the netlists with one scan fault each, with the line that names the fault
scan-shift-selftest: $(SCAN_OUT)/cells/cells.f $(agw_top_SCAN_LINKED)
	rm -rf $(SCAN_OUT)/selftest
	$(PYTHON) tb/scan/scan_faults.py --slice $(agw_slice_SCAN_NETLIST) --req $(agw_req_SCAN_NETLIST) \
	  --top $(agw_top_SCAN_NETLIST) --package rtl/common/agw_pkg.sv --out $(SCAN_OUT)/selftest
	@for fault in $(SCAN_OUT)/selftest/*/; do \
	  fault=$${fault%/}; name=$$(basename $$fault); \
	  level=$$(cat $$fault/level); netlists=$$(cat $$fault/netlists); expected=$$(cat $$fault/expected); \
	  if $(call scan_sim,$$fault/run,$$level,$$netlists); then \
	    echo "$$name: the bench passed a broken netlist"; exit 1; \
	  fi; \
	  if ! grep -q '^SCAN SHIFT FAIL' $$fault/run/run.log || ! grep -qE "$$expected" $$fault/run/run.log; then \
	    echo "$$name: the bench did not fail with '$$expected'"; \
	    tail -20 $$fault/run/run.log $$fault/run/facts.log; exit 1; \
	  fi; \
	  echo "$$name: failed as expected: $$(grep -m1 -E "$$expected" $$fault/run/run.log)"; \
	done
