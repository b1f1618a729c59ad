# equivalence of the last netlist of the flow, placed and stitched, with the RTL: eqcheck on a reference that
# gatesyn writes from the RTL, guided by the stages of synthesis, with scan_en held at 0 and scan_out taken off
# both sides. eqcheck refuses inputs in its working folder and paths through a symbolic link (the build folder
# may be one), so each level runs in the real path of build/<level>/equiv with its inputs in in/.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv-ci

equiv_INPUTS = tools/equiv.mk tools/equiv.yaml tools/equiv_netlist.py $($(1)_SOURCES)
equiv_SETTINGS = SS_LIBS MACRO_LIBS $(1)_BLACKBOXES EQUIV_THREADS EQUIV_BUDGET_S

equiv_libraries = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))
comma = ,

$(BUILD)/%/equiv/verdict.txt: $(BUILD)/%/9_detail_place.v $(BUILD)/%/synth/netlist.v $(BUILD)/%/equiv.sha
	rm -rf $(@D)
	mkdir -p $(@D)/in
	gatesyn ref --top $* $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$($*_BLACKBOXES),--blackbox $(box)) --remove-port scan_out --findings $(@D)/findings.txt \
	  -o $(@D)/in/ref.v $($*_SOURCES) > $(@D)/ref.log 2>&1
	$(PYTHON) tools/equiv_netlist.py $(BUILD)/$*/9_detail_place.v $(@D)/in/net.v scan_out
	cp -rl $(BUILD)/$*/synth/stages $(@D)/in/stages
	sed -e 's|@TOP@|$*|g' -e "s|@LIBS@|$(equiv_libraries)|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml > $(@D)/job.yaml
	start=$$SECONDS; (cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	  verdict=$$(grep -h -o 'Verdict: [A-Z-]*' $(@D)/run.log); \
	  echo "$* $${verdict:-Verdict: none} exit $$status in $$((SECONDS - start)) s" > $@.part; cat $@.part; \
	  test $$status -eq 0
	mv $@.part $@

equiv-ci: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv/verdict.txt)
	@cat $^
