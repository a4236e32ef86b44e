# TARGETS ON THE ROUTED LAYOUTS
# Each level is checked on its newest routed layout: the final DEF, or the global route's DEF where detailed
# routing has not run since the last global route.
TARGETS_DIR ?= build/targets
newest_routed = ls -t build/$(1)/final/final.def build/$(1)/groute/groute.def 2>/dev/null | head -n 1

# $(call check_targets,LEVEL,DEF,LOG[,GROUTE[,PENDING[,SPEF]]])
check_targets = LEVEL=$(1) DEF=$(2) $(if $(5),PENDING=$(5)) $(if $(6),SPEF=$(6)) $(if $(4),GROUTE=$(4)) $(OPENROAD) -no_init -exit scripts/check_targets.tcl > $(3) 2>&1

.PHONY: check-targets test-check-targets
check-targets: $(BANK_LEF)
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in merge_core neuse_mrg; do \
		layout=$$($(call newest_routed,$$level)); \
		if [ -z "$$layout" ]; then echo "$$level: no routed layout"; status=1; continue; fi; \
		echo "$$level: $$layout"; \
		spef=build/$$level/views/$${level}_SS.spef; \
		if [ ! -f $$spef ] || [ $$spef -ot $$layout ]; then spef=; fi; \
		$(call check_targets,$$level,$$layout,$(TARGETS_DIR)/$$level.log,,,$$spef) || status=1; \
		grep -E '^(pass|FAIL|LISTED|Error|targets:)' $(TARGETS_DIR)/$$level.log || tail -n 5 $(TARGETS_DIR)/$$level.log; \
	done; \
	exit $$status

# Each check must refuse a layout that misses its target, and say why, with no miss listed as pending. The partition's cases start from its
# newest routed layout, the top's from the top's.
targets_cases = $(TARGETS_DIR)/cases
test-check-targets: core_layout = $(shell $(call newest_routed,merge_core))
test-check-targets: top_layout = $(shell $(call newest_routed,neuse_mrg))
test-check-targets: $(BANK_LEF)
	test -n "$(core_layout)" -a -n "$(top_layout)"
	@echo "cases from $(core_layout) and $(top_layout)"
	mkdir -p $(targets_cases)/band
	awk -f tests/cases/targets_slvt.awk $(core_layout) > $(targets_cases)/slvt.def
	$(call check_targets,merge_core,$(targets_cases)/slvt.def,$(targets_cases)/slvt.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  SLVT share: 100.0 %" $(targets_cases)/slvt.log
	awk -f tests/cases/targets_north_rows.awk $(core_layout) > $(targets_cases)/north_rows.def
	$(call check_targets,merge_core,$(targets_cases)/north_rows.def,$(targets_cases)/north_rows.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  utilization: 1[0-9][0-9]\.[0-9] %" $(targets_cases)/north_rows.log
	awk -f tests/cases/targets_south_pin.awk $(core_layout) > $(targets_cases)/south_pin.def
	$(call check_targets,merge_core,$(targets_cases)/south_pin.def,$(targets_cases)/south_pin.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  pin sides: .*ring_clk on the south edge, wants west" $(targets_cases)/south_pin.log
	awk -v folder=$(targets_cases)/band -f tests/cases/targets_band_marker.awk $(core_layout) build/merge_core/groute/overflow.txt
	$(call check_targets,merge_core,$(core_layout),$(targets_cases)/band.log,$(targets_cases)/band,/dev/null); test $$? -eq 1
	grep -q "^FAIL  bank-channel overflow: 1 gcells over capacity in the band" $(targets_cases)/band.log
	awk -f tests/cases/targets_east_column.awk $(top_layout) > $(targets_cases)/east_column.def
	$(call check_targets,neuse_mrg,$(targets_cases)/east_column.def,$(targets_cases)/east_column.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  channel width: [1-9][0-9]\.[0-9]* and [1-9][0-9]\.[0-9]* um between the columns" $(targets_cases)/east_column.log
	awk -f tests/cases/targets_read_byte.awk $(top_layout) > $(targets_cases)/read_byte.def
	$(call check_targets,neuse_mrg,$(targets_cases)/read_byte.def,$(targets_cases)/read_byte.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  pin order: .*holds '[^']*' where the file has 'm_axi_rdata\[0\]'" $(targets_cases)/read_byte.log
	grep -q "^FAIL  byte alternation: .*out of turn" $(targets_cases)/read_byte.log
	awk -f tests/cases/targets_core_clock.awk $(top_layout) > $(targets_cases)/core_clock.def
	$(call check_targets,neuse_mrg,$(targets_cases)/core_clock.def,$(targets_cases)/core_clock.log,,/dev/null); test $$? -eq 1
	grep -q "^FAIL  partition clock balance at SS: cores 0 to 3 at -[1-9][0-9][0-9]\.[0-9]," $(targets_cases)/core_clock.log
	rm -f $(targets_cases)/*.def
