# four-state runs of the bench in Poppy: every run from tb/runs.txt must end in BENCH PASS with exit 0, and the
# bench fails any run whose control outputs are unknown once reset has acted
SIM_THREADS ?= 4
SIM_RTL = rtl/common/agw_pkg.sv $(filter-out rtl/common/agw_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/models/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/req/*.sv) $(wildcard rtl/top/*.sv) \
  tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: four-state

$(BUILD)/four_state/files.f: $(SIM_RTL) tb/bench.f $(wildcard tb/*.sv)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) > $@.part
	cat tb/bench.f >> $@.part
	mv $@.part $@

four-state: $(BUILD)/four_state/files.f tb/runs.txt
	@failed=0; while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(BUILD)/four_state/$$name.log; \
	  poppy sim -f $(BUILD)/four_state/files.f --top agw_tb --seed $${seed:-1} --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) $$args +period_ns=0.833 > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^\s*$$' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$args (exit $$status, see $$log)"; failed=1; \
	  else echo "pass $$args"; fi; \
	done < tb/runs.txt; test $$failed -eq 0
