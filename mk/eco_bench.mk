# INTERNAL-KEY BENCHES
# The benches of the change are a patch on a copy of tb/, which stays as the base revision needs it.
# Every run of eco/<level>.runs goes to the simulator on the patched sources. ECO_BENCH_SOURCES names
# the folder whose rtl/ the benches read: `make bench-eco ECO_BENCH_SOURCES=.` runs them on the base
# revision, where the runs of the change must fail.
ECO_BENCH_SOURCES := $(eco_dir)/src
eco_bench_dir := $(eco_dir)/bench
eco_tb_files := $(sort $(wildcard tb/*.sv tb/*.runs))
eco_sim_models = $(sort $(wildcard sim/models/*.v))
eco_bench_files = $(addprefix $(eco_dir)/src/,$(shell $(PYTHON) -c 'import json; \
	print(" ".join(json.load(open("designs/$(1).json"))["bench"]["files"]))'))

.PHONY: bench-eco test-bench-eco-unknown

# PATCHED BENCHES
$(eval $(call hashed,$(eco_bench_dir),eco/tb.patch $(eco_tb_files),eco benches,patch --version | head -n 1,))

$(eco_bench_dir)/done: $(eco_bench_dir)/inputs.sha256
	mkdir -p $(eco_dir)/src
	rm -rf $(eco_dir)/src/tb
	cp -r tb $(eco_dir)/src/tb
	patch -d $(eco_dir)/src -p1 --forward --batch --no-backup-if-mismatch < eco/tb.patch
	@touch $@

# RUNS
# $(call eco_bench,BENCH,DESIGN,RTL_FILES)
# A run passes when the simulator exits 0, no line says BENCH FAIL and the last line is BENCH PASS.
# An entry that starts Verilator from a random state starts the simulator's DUT from a random
# two-state value instead.
define eco_bench
( printf '%s\n' $(addprefix $(ECO_BENCH_SOURCES)/,$(3)) $(eco_sim_models) $(call eco_bench_files,$(2)) \
	> $(eco_bench_dir)/$(1).f; \
status=0; \
while read -r entry; do \
	[ -z "$$entry" ] && continue; \
	name=$$(echo "$$entry" | sed 's/+verilator+[^ ]*//g; s/^+//; s/ *+/,/g; s/ *$$//'); \
	plusargs=$$(echo "$$entry" | sed 's/+verilator+[^ ]*//g'); \
	seed=$$(echo "$$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	start=; \
	case "$$entry" in *+verilator+rand+reset*) start="$(call random_start,$(2),$${seed:-1})" ;; esac; \
	log=$(eco_bench_dir)/$(1).$$name.log; \
	$(call simulate_pinned,$(eco_bench_dir)/$(1).f,$(1),$${seed:-1}) $$start $$plusargs +period_ns=0.851 \
		< /dev/null > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $$log && \
		[ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(1) $$name: BENCH PASS $$(grep -h '^FIGURE' $$log)"; \
	else \
		echo "$(1) $$name: FAIL (exit $$code) $$(grep -m1 'BENCH FAIL at' $$log)"; \
		status=1; \
	fi; \
done < eco/$(2).runs; \
exit $$status )
endef

# Both benches run, even when the first one fails.
bench-eco: $(eco_bench_dir)/done $(eco_dir)/src/done
	@status=0; \
	$(call eco_bench,merge_core_tb,merge_core,$(core_files)) || status=1; \
	$(call eco_bench,neuse_mrg_tb,neuse_mrg,$(top_files)) || status=1; \
	exit $$status

# UNKNOWN OUTPUT WATCH
# The first job's watch must name out_data, and nothing else may fail, when the patched core's
# output register loses that field's reset. A missing reset on a control register does not
# serve here, because the simulator takes the else branch while the synchronized reset is still
# unknown and so loads a known value before the reset ends.
eco_unknown_dir := $(eco_dir)/unknown
eco_unknown_rtl := rtl/core/output_assembler.sv

test-bench-eco-unknown: $(eco_bench_dir)/done $(eco_dir)/src/done
	@mkdir -p $(eco_unknown_dir)
	sed -f tests/cases/bench_unknown_data.sed $(eco_dir)/src/$(eco_unknown_rtl) > $(eco_unknown_dir)/output_assembler.sv
	test $$(diff $(eco_dir)/src/$(eco_unknown_rtl) $(eco_unknown_dir)/output_assembler.sv | grep -c '^[<>]') -eq 1
	printf '%s\n' $(subst $(eco_dir)/src/$(eco_unknown_rtl),$(eco_unknown_dir)/output_assembler.sv,$(addprefix $(eco_dir)/src/,$(core_files))) \
		$(eco_sim_models) $(call eco_bench_files,merge_core) > $(eco_unknown_dir)/merge_core_tb.f
	seed=$$(grep -m1 '+test=first_job_known' eco/merge_core.runs | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	test -n "$$seed" && \
	{ $(call simulate_pinned,$(eco_unknown_dir)/merge_core_tb.f,merge_core_tb,$$seed) +test=first_job_known +seed=$$seed +eco \
		+period_ns=0.851 < /dev/null > $(eco_unknown_dir)/run.log 2>&1; true; } && \
	test "$$(grep -v '^\s*$$' $(eco_unknown_dir)/run.log | tail -n 1)" = "BENCH FAIL" && \
	test $$(grep -c 'BENCH FAIL at' $(eco_unknown_dir)/run.log) -eq 1 && \
	grep 'BENCH FAIL at .*: unknown output in the first job: out_data,' $(eco_unknown_dir)/run.log
