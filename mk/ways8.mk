# BENCHES AT EIGHT WAYS
# The released design has 16 ways and the sign-off benches may not override a parameter, so this
# build runs both benches from a copy of the package with WAYS = 8. The top bench adds the run map's
# directed test, whose DESC_ERROR case exists only below 16 ways.
ways8_dir := build/ways8
ways8_package := $(ways8_dir)/neuse_pkg.sv
ways8_models = $(sort $(wildcard sim/models/*.v))
ways8_extra_merge_core_tb :=
ways8_extra_neuse_mrg_tb := +test=run_map +seed=14
bench_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["bench"]["files"]))')

# The copy must differ from the package in the WAYS line alone.
$(ways8_package): rtl/common/neuse_pkg.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int WAYS = \)16;/\18;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1
	grep -q '^  parameter int WAYS = 8;' $@

# $(call ways8_list,RTL_FILES,BENCH_FILES,LIST)
define ways8_list
	@mkdir -p $(dir $(3))
	@printf '%s\n' $(subst rtl/common/neuse_pkg.sv,$(ways8_package),$(1)) $(ways8_models) $(2) > $(3)
endef

# $(call ways8_verdict,LOG): the last line is BENCH PASS and no line says BENCH FAIL
ways8_verdict = ! grep -q "BENCH FAIL" $(1) && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ]

# $(call ways8_bench,BENCH,DESIGN,RTL_FILES)
# Each entry of the sign-off list runs with its own seed, and an entry that starts Verilator from a
# random state starts the simulator's DUT from a random two-state value instead.
define ways8_bench
	$(call ways8_list,$(3),$(call bench_files,$(2)),$(ways8_dir)/$(1).f)
	@{ cat tb/$(1).runs; echo "$(ways8_extra_$(1))"; } | grep -v '^\s*$$' > $(ways8_dir)/$(1).runs
	@status=0; \
	while read -r entry; do \
		name=$$(echo "$$entry" | sed 's/+verilator+[^ ]*//g; s/^+//; s/ *+/,/g; s/ *$$//'); \
		plusargs=$$(echo "$$entry" | sed 's/+verilator+[^ ]*//g'); \
		seed=$$(echo "$$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		start=; \
		case "$$entry" in *+verilator+rand+reset*) start="$(call random_start,$(2),$$seed)" ;; esac; \
		log=$(ways8_dir)/$(1).$$name.log; \
		$(call simulate_pinned,$(ways8_dir)/$(1).f,$(1),$$seed) $$start $$plusargs +period_ns=0.851 \
			< /dev/null > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && $(call ways8_verdict,$$log); then \
			echo "$(1) $$name: BENCH PASS"; \
		else \
			echo "$(1) $$name: FAIL (exit $$code) $$(grep -m1 'BENCH FAIL at' $$log)"; status=1; \
		fi; \
	done < $(ways8_dir)/$(1).runs; \
	exit $$status
endef

.PHONY: bench-ways8 bench-ways8-core bench-ways8-top test-bench-ways8
bench-ways8: bench-ways8-core bench-ways8-top

bench-ways8-core: $(ways8_package)
	$(call ways8_bench,merge_core_tb,merge_core,$(core_files))

bench-ways8-top: $(ways8_package)
	$(call ways8_bench,neuse_mrg_tb,neuse_mrg,$(top_files))

# The run map's check must fail when the first job is expected without DESC_ERROR.
ways8_bad_log = $(ways8_dir)/bad/neuse_mrg_tb.run_map.log
test-bench-ways8: $(ways8_package)
	$(call ways8_list,$(top_files),$(call bench_files,neuse_mrg),$(ways8_dir)/bad/neuse_mrg_tb.f)
	$(call simulate_pinned,$(ways8_dir)/bad/neuse_mrg_tb.f,neuse_mrg_tb,14) +test=run_map +seed=14 +desc_error=0 \
		+period_ns=0.851 > $(ways8_bad_log) 2>&1 || true
	! { $(call ways8_verdict,$(ways8_bad_log)); }
	grep -q "BENCH FAIL at .*: TOP_STATUS 0001002[0-9a-f], expected idle with sticky bits 04" $(ways8_bad_log)
