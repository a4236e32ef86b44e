# ROUTED NETLIST EQUIVALENCE
# The netlist written from each level's routed database against its RTL, in functional mode. The top
# compares the partitions at their pins.
# $(call prove_routed,LEVEL,NETLIST,WORK_DIR,BLACK_BOXES)
prove_routed = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" $(TCLSH) tools/eqcheck_final.tcl $(1) $(2) $(3) $(EQUIV_THREADS) "$(4)"
prove_routed_scripts = tools/eqcheck_final.tcl tools/eqcheck_job.tcl

build/merge_core/equiv_final/done: build/merge_core/views/done designs/merge_core.json $(core_files) $(prove_routed_scripts)
	$(call prove_routed,merge_core,build/merge_core/views/merge_core.v,build/merge_core/equiv_final/routed,)
	@touch $@

build/neuse_mrg/equiv_final/done: build/neuse_mrg/views/done designs/neuse_mrg.json $(top_files) $(prove_routed_scripts)
	$(call prove_routed,neuse_mrg,build/neuse_mrg/views/neuse_mrg.v,build/neuse_mrg/equiv_final/routed,merge_core)
	@touch $@

.PHONY: equiv-final-core equiv-final-top test-equiv-final
equiv-final-core: build/merge_core/equiv_final/done
equiv-final-top: build/neuse_mrg/equiv_final/done

# The proof must find the routed partition unequal to its RTL once the inverter that drives out_valid
# becomes a buffer.
equiv_inverter_dir := build/merge_core/equiv_final/port_inverter
test-equiv-final: build/merge_core/views/done
	@mkdir -p $(equiv_inverter_dir)
	awk -v port=out_valid -f tests/cases/equiv_port_inverter.awk build/merge_core/views/merge_core.v \
		> $(equiv_inverter_dir).v
	test $$(diff build/merge_core/views/merge_core.v $(equiv_inverter_dir).v | grep -c '^>') -eq 1
	$(call prove_routed,merge_core,$(equiv_inverter_dir).v,$(equiv_inverter_dir),) > $(equiv_inverter_dir).log 2>&1; \
		test $$? -eq 1
	grep -q "^EQUIV FAIL merge_core: not equal" $(equiv_inverter_dir).log
