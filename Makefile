include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth-core synth-top synth-merge_core synth-neuse_mrg equiv-core equiv-top \
	equiv-merge_core equiv-neuse_mrg bench signoff-ci early-core early-top \
	pin-order check-floorplan test-floorplan-check

core_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/merge_core.json"))["files"]))')
top_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/neuse_mrg.json"))["files"]))')

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates, because the checkout
# is laid anew each session while build/ stays. Each stage keeps one hash of its input files, its
# settings and its tool's version, and that file is rewritten only when the hash changes.
# $(call hashed,STAGE_DIR,INPUT_FILES,SETTINGS,VERSION_COMMAND,STAGES_BEFORE)
define hashed
$(1)/inputs.sha256: FORCE $(5)
	@mkdir -p $(1)
	@{ echo "$(3)"; $(4); sha256sum $(2); } | sha256sum > $(1)/inputs.sha256.new
	@if cmp -s $(1)/inputs.sha256.new $(1)/inputs.sha256; then rm $(1)/inputs.sha256.new; \
	else mv $(1)/inputs.sha256.new $(1)/inputs.sha256; fi
endef

# SYNTHESIS
# The top is synthesized against the partition's slow view, so that its paths to the cores are
# sized for the partition's real pin timing; the view comes from the partition's layout.
TOP_BLOCK_LIB = build/merge_core/abstract/merge_core_SS.lib

$(eval $(call hashed,build/merge_core/synth,designs/merge_core.json $(core_files) constraints/merge_core.func.sdc \
	tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,merge_core,$(SYNTH_VERSION),))
$(eval $(call hashed,build/neuse_mrg/synth,designs/neuse_mrg.json $(top_files) constraints/neuse_mrg.func.sdc \
	tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $$(TOP_BLOCK_LIB),neuse_mrg $$(TOP_BLOCK_LIB),$(SYNTH_VERSION),\
	build/merge_core/abstract/done))

build/merge_core/synth/done: build/merge_core/synth/inputs.sha256
	$(call synthesize,merge_core,build/merge_core/synth,,)
	@touch $@

build/neuse_mrg/synth/done: build/neuse_mrg/synth/inputs.sha256
	$(call synthesize,neuse_mrg,build/neuse_mrg/synth,"",$(TOP_BLOCK_LIB))
	@touch $@

synth-core synth-merge_core: build/merge_core/synth/done
synth-top synth-neuse_mrg: build/neuse_mrg/synth/done

# EQUIVALENCE
# $(call equivalence,LEVEL,FILES,BLACK_BOXES)
define equivalence
build/$(1)/synth/equivalence/done: build/$(1)/synth/done
	$$(call prove_netlist,$(1),build/$(1)/synth/equivalence,$(2),$(3))
	@touch $$@
endef
$(eval $(call equivalence,merge_core,$(core_files),))
$(eval $(call equivalence,neuse_mrg,$(top_files),$$(if $$(TOP_BLOCK_LIB),,merge_core)))

equiv-core equiv-merge_core: build/merge_core/synth/equivalence/done
equiv-top equiv-neuse_mrg: build/neuse_mrg/synth/equivalence/done

# LAYOUT
# Each stage runs flow/STAGE.tcl on the database of the stage before it.
layout_inputs = flow/common.tcl $(wildcard flow/$(1)/*.tcl) constraints/$(1).func.sdc /opt/signoff/sdc.tcl tools/tools.mk \
	$(BANK_LEF)

# BANK ABSTRACT
# The layout reads a copy of the kit's register-file abstract whose supply stripes stay clear of the
# signal pins; scripts/bank_lef.tcl gives the reason.
BANK_LEF = build/lef/fakeregfile_128x64.lef
$(BANK_LEF): scripts/bank_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	$(TCLSH) scripts/bank_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

# $(call layout_stage,LEVEL,STAGE,PREVIOUS_STAGE,SHORT_LEVEL)
define layout_stage
$(call hashed,build/$(1)/$(2),flow/$(2).tcl $(call layout_inputs,$(1)) \
	$(if $(3),build/$(1)/$(3)/$(3).odb,build/$(1)/synth/$(1).v) $$(layout_extra_$(1)_$(2)),$(1) $(2),$(PNR_VERSION),\
	$(if $(3),build/$(1)/$(3)/done,build/$(1)/synth/done) $$(stages_before_$(1)_$(2)) $(BANK_LEF))

build/$(1)/$(2)/done: build/$(1)/$(2)/inputs.sha256
	$$(call place_and_route,$(1),flow/$(2).tcl,build/$(1)/$(2)/$(2).log)
	$$(after_$(1)_$(2))
	@touch $$@

.PHONY: $(1)-$(2) $(2)-$(4)
$(1)-$(2) $(2)-$(4): build/$(1)/$(2)/done
endef

# The top's floorplan needs the partition's views and the pin order. The stages that call the router's
# own commands also hash the hook procedures.
stages_before_neuse_mrg_floorplan = build/merge_core/abstract/done
layout_extra_neuse_mrg_floorplan = build/merge_core/abstract/*.lef build/merge_core/abstract/*.lib \
	build/merge_core/abstract/*.latency flow/neuse_mrg/pin_order.txt tools/layout_hooks.tcl
layout_extra_merge_core_floorplan = tools/layout_hooks.tcl
layout_extra_merge_core_place = tools/layout_hooks.tcl
layout_extra_neuse_mrg_place = tools/layout_hooks.tcl

$(eval $(call layout_stage,merge_core,floorplan,,core))
$(eval $(call layout_stage,merge_core,pins,floorplan,core))
$(eval $(call layout_stage,merge_core,grid,pins,core))
$(eval $(call layout_stage,merge_core,scan_swap,grid,core))
$(eval $(call layout_stage,merge_core,global,scan_swap,core))
$(eval $(call layout_stage,merge_core,scan_stitch,global,core))
$(eval $(call layout_stage,merge_core,place,scan_stitch,core))
$(eval $(call layout_stage,neuse_mrg,floorplan,,top))
$(eval $(call layout_stage,neuse_mrg,pins,floorplan,top))
$(eval $(call layout_stage,neuse_mrg,grid,pins,top))
$(eval $(call layout_stage,neuse_mrg,scan_swap,grid,top))
$(eval $(call layout_stage,neuse_mrg,global,scan_swap,top))
$(eval $(call layout_stage,neuse_mrg,scan_stitch,global,top))
$(eval $(call layout_stage,neuse_mrg,place,scan_stitch,top))

# CLOCK TREE AND ROUTING
# Each stage reads the previous stage's database and writes its reports beside its log. The repair after
# detailed routing writes the final database and DEF to build/<level>/final/ (at the top, the closing stage below).
layout_extra_merge_core_cts = flow/reports.tcl tools/layout_hooks.tcl
layout_extra_merge_core_groute = flow/reports.tcl
layout_extra_merge_core_droute = flow/reports.tcl tools/layout_hooks.tcl
layout_extra_merge_core_repair = flow/reports.tcl tools/layout_hooks.tcl
layout_extra_neuse_mrg_cts = flow/reports.tcl build/merge_core/abstract/*.lib tools/layout_hooks.tcl
layout_extra_neuse_mrg_groute = flow/reports.tcl build/merge_core/abstract/*.lib
layout_extra_neuse_mrg_droute = flow/reports.tcl build/merge_core/abstract/*.lib tools/layout_hooks.tcl
layout_extra_neuse_mrg_repair = flow/reports.tcl build/merge_core/abstract/*.lib tools/layout_hooks.tcl

$(eval $(call layout_stage,merge_core,cts,place,core))
$(eval $(call layout_stage,merge_core,groute,cts,core))
$(eval $(call layout_stage,merge_core,droute,groute,core))
$(eval $(call layout_stage,neuse_mrg,cts,place,top))
$(eval $(call layout_stage,neuse_mrg,groute,cts,top))
$(eval $(call layout_stage,neuse_mrg,droute,groute,top))
$(eval $(call layout_stage,merge_core,repair,droute,core))
$(eval $(call layout_stage,neuse_mrg,repair,droute,top))

# CLOSING STAGE AT THE TOP
# The router's own extraction reads the top's long wires faster than the open router's (flow/extract.tcl). The
# top's repaired layout is kept in build/neuse_mrg/repair/, timed there on the open router's parasitics, mended,
# routed again where touched and written to build/neuse_mrg/final/; the final layout is then extracted and
# timed again, and a miss that signoff/pending does not list stops the stage.
after_neuse_mrg_repair = cp build/neuse_mrg/final/final.odb build/neuse_mrg/repair/repair.odb && \
	cp build/neuse_mrg/final/final.def build/neuse_mrg/repair/repair.def
close_dir = build/neuse_mrg/close
$(eval $(call hashed,$(close_dir),flow/close.tcl flow/extract.tcl $(call layout_inputs,neuse_mrg) flow/reports.tcl \
	tools/layout_hooks.tcl build/merge_core/abstract/*.lib build/merge_core/abstract/*.lef \
	build/neuse_mrg/repair/repair.odb build/neuse_mrg/repair/repair.def,neuse_mrg close,$(PNR_VERSION); $(OPENROAD) -version,\
	build/neuse_mrg/repair/done))

$(close_dir)/done: $(close_dir)/inputs.sha256
	LEVEL=neuse_mrg DEF=build/neuse_mrg/repair/repair.def SPEF=$(close_dir)/before.spef \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(close_dir)/extract_before.log 2>&1
	CLOSE_STEP=repair SPEF=$(close_dir)/before.spef $(call place_and_route,neuse_mrg,flow/close.tcl,$(close_dir)/close.log)
	LEVEL=neuse_mrg DEF=build/neuse_mrg/final/final.def SPEF=$(close_dir)/after.spef \
		$(OPENROAD) -no_init -exit flow/extract.tcl > $(close_dir)/extract_after.log 2>&1
	CLOSE_STEP=check SPEF=$(close_dir)/after.spef $(call place_and_route,neuse_mrg,flow/close.tcl,$(close_dir)/check.log)
	@touch $@

.PHONY: neuse_mrg-close close-top
neuse_mrg-close close-top: $(close_dir)/done

# The congestion map is drawn from the global route's DEF and report.
.PHONY: merge_core-congestion neuse_mrg-congestion congestion-core congestion-top
merge_core-congestion congestion-core: build/merge_core/groute/done
	$(call draw,merge_core,flow/congestion.tcl,build/merge_core/groute/picture.log)
neuse_mrg-congestion congestion-top: build/neuse_mrg/groute/done
	$(call draw,neuse_mrg,flow/congestion.tcl,build/neuse_mrg/groute/picture.log)

# GDS
# The top's stream takes the partition's.
stream_inputs = flow/gds.tcl scripts/gds.py flow/$(1)/settings.tcl build/$(1)/final/final.def

build/merge_core/final/final.gds: build/merge_core/repair/done $(call stream_inputs,merge_core)
	$(call stream,merge_core,build/merge_core/final/gds.log)

build/neuse_mrg/final/final.gds: build/neuse_mrg/close/done build/merge_core/final/final.gds $(call stream_inputs,neuse_mrg)
	$(call stream,neuse_mrg,build/neuse_mrg/final/gds.log)

.PHONY: merge_core-gds neuse_mrg-gds gds-core gds-top
merge_core-gds gds-core: build/merge_core/final/final.gds
neuse_mrg-gds gds-top: build/neuse_mrg/final/final.gds

# PARTITION VIEWS
# Each corner's view is written in a session of its own, since a session with several corners
# gives every view the slow corner's clock-to-output. ABSTRACT_SOURCE names the partition's stage that
# the views come from: place or cts for a trial top, final for the top that is built on them and handed off.
ABSTRACT_SOURCE ?= final
abstract_stage_place = place
abstract_stage_cts = cts
abstract_stage_final = repair
abstract_database = build/merge_core/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb

$(eval $(call hashed,build/merge_core/abstract,flow/abstract.tcl $(call layout_inputs,merge_core) \
	constraints/merge_core.abstract.sdc $(abstract_database),merge_core abstract $(ABSTRACT_SOURCE) SS TT FF,$(PNR_VERSION),\
	build/merge_core/$(abstract_stage_$(ABSTRACT_SOURCE))/done))

build/merge_core/abstract/done: build/merge_core/abstract/inputs.sha256
	for corner in SS TT FF; do \
		CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			$(call place_and_route,merge_core,flow/abstract.tcl,build/merge_core/abstract/abstract_$$corner.log) || exit 1; \
	done
	@touch $@

.PHONY: merge_core-abstract abstract-core
merge_core-abstract abstract-core: build/merge_core/abstract/done

# HAND-OFF VIEWS
# Netlist, constraints and parasitics of each routed level, beside its GDS. The partition's LEF and
# Liberty come from the abstract step on the routed partition (ABSTRACT_SOURCE=final).
$(eval $(call hashed,build/merge_core/views,flow/views.tcl $(call layout_inputs,merge_core) constraints/merge_core.shift.sdc build/merge_core/final/final.odb,merge_core views,$(PNR_VERSION),build/merge_core/repair/done))
$(eval $(call hashed,build/neuse_mrg/views,flow/views.tcl $(call layout_inputs,neuse_mrg) constraints/neuse_mrg.shift.sdc build/neuse_mrg/final/final.odb,neuse_mrg views,$(PNR_VERSION),build/neuse_mrg/close/done))

build/%/views/done: build/%/views/inputs.sha256
	for mode in func shift; do \
		MODE=$$mode $(call place_and_route,$*,flow/views.tcl,build/$*/views/views_$$mode.log) || exit 1; \
	done
	@touch $@

.PHONY: views-core views-top handoff
views-core merge_core-views: build/merge_core/views/done
views-top neuse_mrg-views: build/neuse_mrg/views/done
handoff: build/merge_core/views/done build/neuse_mrg/views/done build/merge_core/final/final.gds \
	build/neuse_mrg/final/final.gds build/merge_core/abstract/done
	$(MAKE) eco-gds-core eco-abstract-core eco-views-core eco-gds-top

# PIN ORDER, PICTURES AND FLOORPLAN CHECKS
# The top's north pin order is committed with its generator. pin-order writes it anew from the RTL, and
# check-pin-order fails when the committed file differs from what the generator gives.
pin-order:
	$(TCLSH) scripts/pin_order.tcl rtl/top/neuse_mrg.sv flow/neuse_mrg/pin_order.txt

check-pin-order:
	@mkdir -p build/neuse_mrg/pins
	$(TCLSH) scripts/pin_order.tcl rtl/top/neuse_mrg.sv build/neuse_mrg/pins/pin_order.txt
	diff -q flow/neuse_mrg/pin_order.txt build/neuse_mrg/pins/pin_order.txt

.PHONY: pin-order check-pin-order merge_core-picture neuse_mrg-picture picture-core picture-top
merge_core-picture picture-core: build/merge_core/place/done
	$(call draw,merge_core,flow/picture.tcl,build/merge_core/place/picture.log)
neuse_mrg-picture picture-top: build/neuse_mrg/place/done
	$(call draw,neuse_mrg,flow/picture.tcl,build/neuse_mrg/place/picture.log)

# Pictures of the final layouts, small enough to commit, go to doc/images/.
.PHONY: pictures
pictures: build/merge_core/repair/done build/neuse_mrg/close/done
	for level in merge_core neuse_mrg; do \
		PICTURE_STAGE=final PICTURE_WIDTH=800 $(call draw,$$level,flow/picture.tcl,build/$$level/final/picture.log) || exit 1; \
		cp build/$$level/final/layout.png doc/images/$${level}_final.png; \
	done

check-floorplan:
	for level in merge_core neuse_mrg; do \
		LEVEL=$$level DEF=build/$$level/place/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# The check must refuse a layout with a partition pin on the east edge, and say why.
test-floorplan-check: build/merge_core/place/done
	mkdir -p build/merge_core/check
	awk -f tests/cases/floorplan_east_pin.awk build/merge_core/place/place.def > build/merge_core/check/east_pin.def
	LEVEL=merge_core DEF=build/merge_core/check/east_pin.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> build/merge_core/check/east_pin.log 2>&1; test $$? -eq 1
	grep -q "FAIL  pin sides" build/merge_core/check/east_pin.log

# MACRO AND SUPPLY CHECK
# The placed layout of each level must have legal macros and every supply pin connected.
.PHONY: verify-layout test-verify-layout
verify-layout: build/merge_core/place/done build/neuse_mrg/place/done
	for level in merge_core neuse_mrg; do \
		$(call place_and_route,$$level,flow/verify.tcl,build/$$level/place/verify.log) || exit 1; \
	done

# The check must refuse overlapping macros and a cut supply pin.
test-verify-layout: build/merge_core/place/done
	mkdir -p build/merge_core/check
	$(call place_and_route,merge_core,tests/cases/verify_overlap.tcl,build/merge_core/check/verify_overlap_build.log)
	VERIFY_DB=build/merge_core/check/verify_overlap.odb $(call place_and_route,merge_core,flow/verify.tcl,build/merge_core/check/verify_overlap.log); \
		test $$? -eq 1
	grep -q "FAIL  macros .* overlap" build/merge_core/check/verify_overlap.log
	grep -q "FAIL  supply pin" build/merge_core/check/verify_overlap.log

# SIMULATION
bench:
	tools/run_bench.sh

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the folder that it writes.
signoff-ci: $(BANK_LEF)
	status=0; \
	for level in merge_core neuse_mrg; do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
			--out build/signoff/$$level.ci || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The sign-off command's checks of the function beside the flow at full size to the final layout of both
# levels, which stops on a router violation or on slack that signoff/pending does not list. Then the
# project's own checks, each with its failing case, and the sign-off command's early check on each
# level's placed DEF.
.PHONY: ci ci-layout ci-checks early-placed
ci:
	$(MAKE) -j 2 signoff-ci ci-layout
	$(MAKE) -k ci-checks

ci-layout: build/merge_core/views/done build/neuse_mrg/views/done

ci-checks: verify-layout test-verify-layout check-floorplan test-floorplan-check check-targets test-check-targets \
	scan-sim-core scan-sim-top test-scan-check test-scan-sim xcheck-core xcheck-top test-xcheck \
	equiv-final-core equiv-final-top test-equiv-final flat-timing test-flat-timing early-placed check-pin-order

early-placed: build/merge_core/place/done build/neuse_mrg/place/done
	status=0; \
	for level in merge_core neuse_mrg; do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --early build/$$level/place/place.def \
			--out build/signoff/$$level.early || status=1; \
	done; \
	exit $$status

# The early check takes the placed layout where there is one, else the synthesized netlist.
early-core: build/merge_core/synth/done
	$(SIGNOFF) run signoff/merge_core.toml -j $(SIGNOFF_CORES) \
		--early $(firstword $(wildcard build/merge_core/place/place.def) build/merge_core/synth/merge_core.v)
early-top: build/neuse_mrg/synth/done
	$(SIGNOFF) run signoff/neuse_mrg.toml -j $(SIGNOFF_CORES) \
		--early $(firstword $(wildcard build/neuse_mrg/place/place.def) build/neuse_mrg/synth/neuse_mrg.v)

# PROJECT CHECKS
# Scripts of the project's own checks keep their rules beside each other in mk/.
include $(sort $(wildcard mk/*.mk))

# SIGN-OFF
# Every level from the sources to GDS and its hand-off views, then the sign-off command on the partition
# and on the top, which reads the partition's run, then the project's own checks. It runs outside CI.
# A whole run of the command takes most of the machine's memory, so the levels run one after another.
SIGNOFF_FULL_CORES := 4
.PHONY: signoff
signoff: handoff
	status=0; \
	for level in merge_core neuse_mrg; do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_FULL_CORES) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k check-floorplan check-targets check-pin-order scan-sim-core scan-sim-top xcheck-core xcheck-top \
		equiv-final-core equiv-final-top flat-timing top-ir \
		|| status=1; \
	$(MAKE) eco-designs bench-eco test-bench-eco-unknown equiv-eco-core || status=1; \
	for level in merge_core neuse_mrg; do \
		$(SIGNOFF) run signoff/$${level}_eco.toml -j $(SIGNOFF_FULL_CORES) --out build/signoff/$${level}_eco || status=1; \
	done; \
	$(MAKE) top-ir-eco || status=1; \
	exit $$status
