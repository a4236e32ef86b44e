# FLAT TIMING
# The routed top with every partition instance bound to the routed partition's netlist and parasitics.
# Each level is extracted once, by the open router as sign-off does, then each mode and corner is timed in a session of its own, since
# several corners in one session mix their delays.
.PHONY: flat-timing test-flat-timing

FLAT_DIR := build/flat
flat_modes := func shift
flat_corners := SS TT FF
flat_levels := merge_core neuse_mrg
flat_inputs = $(foreach level,$(flat_levels),$(FLAT_DIR)/$(level).spef $(FLAT_DIR)/$(level).v $(FLAT_DIR)/$(level).pins)

# $(call flat_extract,LEVEL)
define flat_extract
$(FLAT_DIR)/$(1).spef $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).pins &: build/$(1)/final/final.odb build/$(1)/final/final.def \
		scripts/flat_timing.tcl flow/extract.tcl flow/common.tcl flow/$(1)/settings.tcl
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$(1).spef
	LEVEL=$(1) DEF=build/$(1)/final/final.def SPEF=$(FLAT_DIR)/$(1).spef \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(FLAT_DIR)/$(1).extract.log 2>&1
	FLAT_STEP=extract FLAT_DIR=$(FLAT_DIR) $$(call place_and_route,$(1),scripts/flat_timing.tcl,$(FLAT_DIR)/$(1).log)
endef
$(foreach level,$(flat_levels),$(eval $(call flat_extract,$(level))))

# $(call flat_session,MODE,CORNER,SDC)
flat_session = rm -f $(FLAT_DIR)/$(1)_$(2)/figures.txt && mkdir -p $(FLAT_DIR)/$(1)_$(2) && \
	FLAT_STEP=time FLAT_DIR=$(FLAT_DIR) MODE=$(1) CORNER=$(2) SDC=$(3) \
	$(call place_and_route,neuse_mrg,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2)/timing.log)

# A session that stops leaves no figures, and the summary then fails on them.
flat-timing: $(flat_inputs)
	for mode in $(flat_modes); do \
		for corner in $(flat_corners); do \
			$(call flat_session,$${mode},$${corner},constraints/neuse_mrg.$${mode}.sdc) || \
				echo "Flat timing of $$mode at $$corner stopped, see $(FLAT_DIR)/$${mode}_$$corner/timing.log"; \
		done; \
	done
	$(TCLSH) scripts/flat_summary.tcl $(FLAT_DIR) "$(flat_modes)" "$(flat_corners)" $(FLAT_DIR)/summary.txt

# The check must fail on the functional constraints with clk at half its period, and name the figure.
# It must also stop when the top's extraction lacks the wires of an input port that has loads.
test-flat-timing: $(flat_inputs)
	$(call flat_session,half_period,SS,tests/cases/flat_half_period.sdc)
	$(TCLSH) scripts/flat_summary.tcl $(FLAT_DIR) half_period SS $(FLAT_DIR)/half_period_summary.txt \
		> $(FLAT_DIR)/half_period_summary.log 2>&1; test $$? -eq 1
	grep -q "FAIL  flat_timing_half_period_SS_setup  negative slack" $(FLAT_DIR)/half_period_summary.log
	rm -rf $(FLAT_DIR)/port_case && mkdir -p $(FLAT_DIR)/port_case/func_SS
	for file in merge_core.spef merge_core.v merge_core.pins neuse_mrg.v neuse_mrg.pins; do \
		ln -s ../$$file $(FLAT_DIR)/port_case/$$file || exit 1; \
	done
	awk -v net='m_axi_rdata[5]' -f tests/cases/flat_port_net.awk $(FLAT_DIR)/neuse_mrg.spef > $(FLAT_DIR)/port_case/neuse_mrg.spef
	FLAT_STEP=time FLAT_DIR=$(FLAT_DIR)/port_case MODE=func CORNER=SS SDC=constraints/neuse_mrg.func.sdc \
		$(call place_and_route,neuse_mrg,scripts/flat_timing.tcl,$(FLAT_DIR)/port_case/func_SS/timing.log); test $$? -ne 0
	test ! -e $(FLAT_DIR)/port_case/func_SS/figures.txt
	grep -q "drivers without parasitics: 0 in part, 1 with loads, such as {\?m_axi_rdata\[5\]" $(FLAT_DIR)/port_case/func_SS/timing.log
