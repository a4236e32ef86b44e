# INTERNAL-KEY LAYOUT CHANGE
# flow/eco.tcl adds the patched partition's new logic to a copy of the routed partition and writes
# build/merge_core/eco/. The base database is only read, so the base revision keeps building as it is.
eco_layout_dir := build/merge_core/eco
eco_layout_inputs = flow/eco.tcl flow/reports.tcl scripts/eco_patch.py scripts/scan_trace.tcl tools/layout_hooks.tcl \
	$(call layout_inputs,merge_core) build/merge_core/final/final.odb build/eco/merge_core/synth/merge_core.v

.PHONY: eco-core eco-gds-core equiv-eco-core test-equiv-eco

$(eval $(call hashed,$(eco_layout_dir),$(eco_layout_inputs),merge_core eco,$(PNR_VERSION),\
	build/merge_core/repair/done build/eco/merge_core/synth/done $(BANK_LEF)))

$(eco_layout_dir)/done: $(eco_layout_dir)/inputs.sha256
	PYTHON=$(PYTHON) $(call place_and_route,merge_core,flow/eco.tcl,$(eco_layout_dir)/eco.log)
	@touch $@

eco-core: $(eco_layout_dir)/done

# GDS
# The stream stage reads build/<level>/final/final.def, so it runs in a folder of its own in which that
# path leads to the ECO's DEF and the flow, scripts and abstracts are links to the checkout's.
eco_stream_dir := $(eco_layout_dir)/stream

$(eco_layout_dir)/eco.gds: $(eco_layout_dir)/done flow/gds.tcl scripts/gds.py flow/merge_core/settings.tcl
	rm -rf $(eco_stream_dir)
	mkdir -p $(eco_stream_dir)/build/merge_core/final
	ln -s $(CURDIR)/flow $(CURDIR)/scripts $(eco_stream_dir)/
	ln -s $(CURDIR)/build/lef $(eco_stream_dir)/build/lef
	ln -s $(CURDIR)/$(eco_layout_dir)/eco.def $(eco_stream_dir)/build/merge_core/final/final.def
	cd $(eco_stream_dir) && $(call stream,merge_core,$(CURDIR)/$(eco_layout_dir)/gds.log)
	mv $(eco_stream_dir)/build/merge_core/final/final.gds $@
	rm -rf $(eco_stream_dir)

eco-gds-core: $(eco_layout_dir)/eco.gds

# PARTITION VIEWS
# The top of the change reads the partition's LEF, one Liberty view per corner (each in a session of its own,
# as for the base) and the mean register latencies, written from the ECO database to a folder of their own.
eco_abstract_dir := $(eco_layout_dir)/abstract

$(eval $(call hashed,$(eco_abstract_dir),flow/abstract.tcl $(call layout_inputs,merge_core) \
	constraints/merge_core.abstract.sdc $(eco_layout_dir)/eco.odb,merge_core eco abstract SS TT FF,$(PNR_VERSION),\
	$(eco_layout_dir)/done))

$(eco_abstract_dir)/done: $(eco_abstract_dir)/inputs.sha256
	for corner in SS TT FF; do \
		CORNER=$$corner ABSTRACT_SOURCE=eco ABSTRACT_DIR=$(eco_abstract_dir) \
			$(call place_and_route,merge_core,flow/abstract.tcl,$(eco_abstract_dir)/abstract_$$corner.log) || exit 1; \
	done
	@touch $@

# Netlist, constraints of both modes and parasitics, as for the base.
eco_views_dir := $(eco_layout_dir)/views

$(eval $(call hashed,$(eco_views_dir),flow/views.tcl $(call layout_inputs,merge_core) constraints/merge_core.shift.sdc \
	$(eco_layout_dir)/eco.odb,merge_core eco views,$(PNR_VERSION),$(eco_layout_dir)/done))

$(eco_views_dir)/done: $(eco_views_dir)/inputs.sha256
	for mode in func shift; do \
		MODE=$$mode VIEWS_SOURCE=eco VIEWS_DIR=$(eco_views_dir) \
			$(call place_and_route,merge_core,flow/views.tcl,$(eco_views_dir)/views_$$mode.log) || exit 1; \
	done
	@touch $@

.PHONY: eco-abstract-core eco-views-core
eco-abstract-core: $(eco_abstract_dir)/done
eco-views-core: $(eco_views_dir)/done

# EQUIVALENCE
# The ECO's netlist against the patched sources, which mk/eco.mk lays out under build/eco.
eco_equiv_dir := $(eco_layout_dir)/equiv

$(eco_equiv_dir)/done: $(eco_layout_dir)/done build/eco/merge_core/synth/done build/eco/designs/merge_core.json \
		tools/eqcheck_final.tcl tools/eqcheck_job.tcl
	EQUIV_SOURCES=build/eco $(call prove_routed,merge_core,$(eco_layout_dir)/merge_core.v,$(eco_equiv_dir)/routed,)
	@touch $@

equiv-eco-core: $(eco_equiv_dir)/done

# The base partition must fail against the patched sources, since CORE_CTRL reads back its new bit there.
# The checker ends such a run either as not equal (1) or, when the registers that differ keep it from pairing
# the others, as undecided (2). Either is a failed proof, and any other end is a fault of the test.
test-equiv-eco: build/merge_core/views/done build/eco/merge_core/synth/done build/eco/designs/merge_core.json
	@mkdir -p $(eco_equiv_dir)
	EQUIV_SOURCES=build/eco $(call prove_routed,merge_core,build/merge_core/views/merge_core.v,$(eco_equiv_dir)/base,) \
		> $(eco_equiv_dir)/base.log 2>&1; status=$$?; test $$status -eq 1 -o $$status -eq 2
	grep -Eq "^EQUIV FAIL merge_core: (not equal|undecided)" $(eco_equiv_dir)/base.log

# TOP OF THE CHANGE
# The top keeps its base layout and takes the changed partition, whose pins and outline are those of the base.
# The changed partition's fill_ready leaves it 3.9 ps later at SS, and the base top's path from it to a fill
# entry's clock gate then missed by 3.5 ps: the top's own change is the closing stage (flow/close.tcl) on the
# base top's final layout with the changed partition's views, under the partition's rules (at most 400 cells
# added or moved, clock tree, pins and outline frozen).
eco_close_dir := build/neuse_mrg/eco_close
$(eval $(call hashed,$(eco_close_dir),flow/close.tcl flow/extract.tcl $(call layout_inputs,neuse_mrg) flow/reports.tcl \
	tools/layout_hooks.tcl $(eco_abstract_dir)/*.lib $(eco_abstract_dir)/*.lef build/neuse_mrg/final/final.odb \
	build/neuse_mrg/final/final.def,neuse_mrg eco close,$(PNR_VERSION); $(OPENROAD) -version,\
	build/neuse_mrg/close/done $(eco_abstract_dir)/done))

eco_close_settings = PARTITION_VIEWS=$(eco_abstract_dir) CLOSE_IN=build/neuse_mrg/final/final CLOSE_OUT=$(eco_close_dir)/eco \
	CLOSE_REPORTS=$(eco_close_dir) CLOSE_NAME=neuse_mrg_eco

$(eco_close_dir)/done: $(eco_close_dir)/inputs.sha256
	PARTITION_VIEWS=$(eco_abstract_dir) LEVEL=neuse_mrg DEF=build/neuse_mrg/final/final.def SPEF=$(eco_close_dir)/before.spef \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(eco_close_dir)/extract_before.log 2>&1
	$(eco_close_settings) CLOSE_STEP=repair SPEF=$(eco_close_dir)/before.spef \
		$(call place_and_route,neuse_mrg,flow/close.tcl,$(eco_close_dir)/close.log)
	PARTITION_VIEWS=$(eco_abstract_dir) LEVEL=neuse_mrg DEF=$(eco_close_dir)/eco.def SPEF=$(eco_close_dir)/after.spef \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(eco_close_dir)/extract_after.log 2>&1
	$(eco_close_settings) CLOSE_STEP=check SPEF=$(eco_close_dir)/after.spef \
		$(call place_and_route,neuse_mrg,flow/close.tcl,$(eco_close_dir)/check.log)
	@touch $@

.PHONY: eco-close-top
eco-close-top: $(eco_close_dir)/done

# The top's stream runs in a folder of its own in which the partition's abstract and GDS lead to the change's.
eco_top_dir := build/neuse_mrg/eco
eco_top_stream := $(eco_top_dir)/stream

$(eco_top_dir)/eco.gds: $(eco_close_dir)/done $(eco_layout_dir)/eco.gds $(eco_abstract_dir)/done \
		flow/gds.tcl scripts/gds.py flow/neuse_mrg/settings.tcl
	rm -rf $(eco_top_stream)
	mkdir -p $(eco_top_stream)/build/merge_core/final $(eco_top_stream)/build/neuse_mrg/final
	ln -s $(CURDIR)/flow $(CURDIR)/scripts $(eco_top_stream)/
	ln -s $(CURDIR)/build/lef $(eco_top_stream)/build/lef
	ln -s $(CURDIR)/$(eco_abstract_dir) $(eco_top_stream)/build/merge_core/abstract
	ln -s $(CURDIR)/$(eco_layout_dir)/eco.gds $(eco_top_stream)/build/merge_core/final/final.gds
	ln -s $(CURDIR)/$(eco_close_dir)/eco.def $(eco_top_stream)/build/neuse_mrg/final/final.def
	cd $(eco_top_stream) && $(call stream,neuse_mrg,$(CURDIR)/$(eco_top_dir)/gds.log)
	mv $(eco_top_stream)/build/neuse_mrg/final/final.gds $@
	rm -rf $(eco_top_stream)

.PHONY: eco-gds-top
eco-gds-top: $(eco_top_dir)/eco.gds
