# FOUR-STATE RESET CHECK
# Both levels from their RTL and the project's macro and clock gate models.
xcheck_dir := build/xcheck
xcheck_models = $(sort $(wildcard sim/models/*.v))

# $(call xcheck_list,FILES,LIST)
define xcheck_list
	@mkdir -p $(dir $(2))
	printf '%s\n' $(1) $(xcheck_models) sim/xcheck/xcheck_tb.sv > $(2)
endef

.PHONY: xcheck-core xcheck-top test-xcheck
xcheck-core:
	$(call xcheck_list,$(core_files),$(xcheck_dir)/merge_core.f)
	tools/run_xcheck.sh merge_core $(xcheck_dir)/merge_core.f $(xcheck_dir)/merge_core.log

xcheck-top:
	$(call xcheck_list,$(top_files),$(xcheck_dir)/neuse_mrg.f)
	tools/run_xcheck.sh neuse_mrg $(xcheck_dir)/neuse_mrg.f $(xcheck_dir)/neuse_mrg.log

# The check must fail on out_valid when the output assembler's copy loses that register's reset.
xcheck_patched = $(xcheck_dir)/no_reset/output_assembler.sv
test-xcheck:
	@mkdir -p $(xcheck_dir)/no_reset
	sed -f tests/cases/xcheck_no_reset.sed rtl/core/output_assembler.sv > $(xcheck_patched)
	test $$(diff rtl/core/output_assembler.sv $(xcheck_patched) | grep -c '^>') -eq 1
	$(call xcheck_list,$(subst rtl/core/output_assembler.sv,$(xcheck_patched),$(core_files)),$(xcheck_dir)/no_reset/merge_core.f)
	tools/run_xcheck.sh merge_core $(xcheck_dir)/no_reset/merge_core.f $(xcheck_dir)/no_reset/merge_core.log \
		> $(xcheck_dir)/no_reset/run.log 2>&1; test $$? -eq 1
	grep -q "^XCHECK UNKNOWN out_valid = x" $(xcheck_dir)/no_reset/merge_core.log
	test $$(grep "^XCHECK UNKNOWN" $(xcheck_dir)/no_reset/merge_core.log | grep -vc "out_valid") -eq 0
