# INTERNAL-KEY CHANGE
# The change is a patch on a copy of the frozen sources, so the base revision keeps building from rtl/ as it is.
# The synthesis script reads designs/<level>.json and the constraints from its working folder, so the patched
# partition is synthesized inside build/eco/, which holds a design list for the copy and links to the
# constraints and the scripts.
eco_dir := build/eco
eco_rtl_files := $(sort $(shell find rtl -type f -name '*.sv'))
eco_core_files = $(addprefix $(eco_dir)/src/,$(core_files))

.PHONY: eco-src synth-eco

# PATCHED SOURCES
$(eval $(call hashed,$(eco_dir)/src,eco/rtl.patch $(eco_rtl_files),eco sources,patch --version | head -n 1,))

$(eco_dir)/src/done: $(eco_dir)/src/inputs.sha256
	rm -rf $(eco_dir)/src/rtl
	cp -r rtl $(eco_dir)/src/rtl
	patch -d $(eco_dir)/src -p1 --forward --batch --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

eco-src: $(eco_dir)/src/done

# DESIGN LIST
$(eco_dir)/designs/merge_core.json: designs/merge_core.json mk/eco.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = ["src/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=2)' $< > $@

# SYNTHESIS
$(eval $(call hashed,$(eco_dir)/merge_core/synth,$(eco_dir)/designs/merge_core.json $(eco_core_files) \
	constraints/merge_core.func.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,merge_core eco,$(SYNTH_VERSION),\
	$(eco_dir)/src/done $(eco_dir)/designs/merge_core.json))

# The links are laid again on every run, since the checkout may have moved while build/ stayed.
$(eco_dir)/merge_core/synth/done: $(eco_dir)/merge_core/synth/inputs.sha256
	ln -sfn $(CURDIR)/tools $(eco_dir)/tools
	ln -sfn $(CURDIR)/constraints $(eco_dir)/constraints
	cd $(eco_dir) && $(call synthesize,merge_core,merge_core/synth,,)
	@touch $@

synth-eco: $(eco_dir)/merge_core/synth/done

# SIGN-OFF DESIGN LISTS
# The list above serves the synthesis, which reads its sources from inside build/eco/. The sign-off command reads
# paths from the checkout's root, so each level gets a list of its own with the patched sources, the patched
# benches and the runs of eco/<level>.runs.
$(eco_dir)/signoff/%.json: designs/%.json eco/%.runs mk/eco.mk $(eco_dir)/src/done $(eco_dir)/bench/done
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		copy = lambda name: sys.argv[3] + name if name.split("/")[0] in ("rtl", "tb") else name; \
		design["files"] = [copy(name) for name in design["files"]]; \
		design["bench"]["files"] = [copy(name) for name in design["bench"]["files"]]; \
		design["bench"]["plusargs"] = [line.strip() for line in open(sys.argv[2]) if line.strip()]; \
		json.dump(design, sys.stdout, indent=2)' $< eco/$*.runs $(eco_dir)/src/ > $@

.PHONY: eco-designs
eco-designs: $(eco_dir)/signoff/merge_core.json $(eco_dir)/signoff/neuse_mrg.json
