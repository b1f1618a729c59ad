# The targets name none of their inputs as a prerequisite, so that a check never starts a layout run; a
# missing input fails the check instead.

.PHONY: flat-timing flat-timing-selftest

FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600

# corner, mode and items of each session; the typical corner is timed for the clock alone
FLAT_SESSIONS ?= ss:func:all ss:shift:all ff:func:all ff:shift:all tt:func:clock

# parasitics as sign-off extracts them (make signoff-rc); % in a path stands for the session's corner
FLAT_TOP_NETLIST ?= $(BUILD)/agw_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/agw_top/signoff_rc/%.spef
FLAT_REQ_NETLIST ?= $(BUILD)/agw_req/final.v
FLAT_REQ_SPEF ?= $(BUILD)/agw_req/signoff_rc/%.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/agw_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/agw_slice/signoff_rc/%.spef

flat-timing flat-timing-selftest: THREADS = $(FLAT_THREADS)

# one session: corner, mode, items, output folder, then any input that differs from the routed levels
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) \
  FLAT_REQ_NETLIST=$(FLAT_REQ_NETLIST) FLAT_REQ_SPEF=$(subst %,$(1),$(FLAT_REQ_SPEF)) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(subst %,$(1),$(FLAT_SLICE_SPEF))
flat_session = env $(call flat_inputs,$(1)) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_ITEMS=$(3) FLAT_DIR=$(4) \
  FLAT_SDC=constraints/agw_top_$(2).sdc PENDING=$(PENDING) $(5) timeout $(FLAT_TIMEOUT) $(LAYOUT) checks/flat_timing.tcl

# a session passes only with exit 0 and its own result line; a crash or a time-out leaves neither
flat_verdict = test $$status -eq 0 && grep -q '^result PASS' $(1).txt

flat-timing:
	@mkdir -p $(FLAT_DIR); failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  IFS=: read corner mode items <<< "$$session"; \
	  rm -f $(FLAT_DIR)/$${corner}_$$mode.txt; \
	  $(call flat_session,$$corner,$$mode,$$items,$(FLAT_DIR)) > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|note) ' $(FLAT_DIR)/$${corner}_$$mode.txt 2>/dev/null; \
	  if $(call flat_verdict,$(FLAT_DIR)/$${corner}_$$mode); then \
	    grep '^result' $(FLAT_DIR)/$${corner}_$$mode.txt; \
	  else \
	    echo "result FAIL $$corner $$mode: exit $$status, $$(grep -s '^result' $(FLAT_DIR)/$${corner}_$$mode.txt || echo 'no result line')"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the check must fail on each faulty copy of the inputs, and on the scaled net with a verdict that the good
# inputs did not give; an empty pending list keeps a listed miss from showing as OPEN in both. The port hold
# fault brings a list of its own that names setup alone.
FLAT_SELFTEST_DIR ?= $(FLAT_DIR)/selftest
flat_selftest_session = $(call flat_session,ss,func,all,$(1),PENDING=$(FLAT_SELFTEST_DIR)/no_pending $(2))

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	$(PYTHON) checks/flat_timing_faults.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(subst %,ss,$(FLAT_TOP_SPEF)) \
	  --req-spef $(subst %,ss,$(FLAT_REQ_SPEF)) --sdc constraints/agw_top_func.sdc --out $(FLAT_SELFTEST_DIR)
	touch $(FLAT_SELFTEST_DIR)/no_pending
	@$(call flat_selftest_session,$(FLAT_SELFTEST_DIR)/good) > $(FLAT_SELFTEST_DIR)/good.log 2>&1; \
	grep -q '^result' $(FLAT_SELFTEST_DIR)/good/ss_func.txt || { echo "good inputs: no result line"; exit 1; }; \
	echo "good inputs: $$(grep '^result' $(FLAT_SELFTEST_DIR)/good/ss_func.txt)"; \
	count=0; \
	for fault in $(FLAT_SELFTEST_DIR)/faults/*/; do \
	  name=$$(basename $$fault); \
	  $(call flat_selftest_session,$$fault,$$(cat $$fault/inputs)) > $$fault/run.log 2>&1; status=$$?; \
	  expected=$$(cat $$fault/expected); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a faulty input"; exit 1; fi; \
	  if [ "$$expected" = new ]; then \
	    flipped=$$(grep '^FAIL' $$fault/ss_func.txt | while read -r line; do \
	      item=$${line#FAIL }; item=$${item%%:*}; \
	      grep -Fq "PASS $$item:" $(FLAT_SELFTEST_DIR)/good/ss_func.txt && echo "$$line"; \
	    done); \
	    line=$${flipped:+$$(echo "$$flipped" | wc -l) items newly failed, first: $$(echo "$$flipped" | head -1)}; \
	  else \
	    line=$$(grep -Em1 "^$$expected" $$fault/ss_func.txt); \
	  fi; \
	  if [ -z "$$line" ]; then echo "$$name: exit $$status without the expected verdict '$$expected'"; exit 1; fi; \
	  echo "$$name: exit $$status, $$line"; \
	  count=$$((count + 1)); \
	done; \
	test $$count -gt 0; \
	echo "flat-timing-selftest: $$count faults failed as expected"
