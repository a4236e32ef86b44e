# SCAN CHAINS AND SHIFT SIMULATION
# The chains are read from each level's layout: the routed DEF where it is at least as new as the placed one,
# else the placed DEF. A routed DEF older than the placement belongs to an earlier layout.
# SCAN_DEF_<level> reads another layout of that level instead, such as build/merge_core/eco/eco.def.
scan_dir := build/scan
scan_def = $(or $(SCAN_DEF_$(1)),$(shell if [ -f build/$(1)/final/final.def ] && [ ! build/$(1)/place/place.def -nt build/$(1)/final/final.def ]; \
	then echo build/$(1)/final/final.def; else echo build/$(1)/place/place.def; fi))

# The kit's cell models are for its RVT cells. A copy for each threshold voltage that the layouts use takes
# their names, and leaves out the clock gate, whose model is the project's own.
stdcell_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan_cells = $(scan_dir)/cells/asap7_L.v $(scan_dir)/cells/asap7_SL.v

$(scan_dir)/cells/asap7_%.v:
	@mkdir -p $(@D)
	cat $(stdcell_models)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
		$(stdcell_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(stdcell_models)/empty.v \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g; /^module ICGx1_ASAP7_75t_$* /,/^endmodule/d' > $@
	grep -q "^module SDFHx1_ASAP7_75t_$* " $@

# $(call scan_chains,LEVEL,EXTRA_ENVIRONMENT)
define scan_chains
	@def=$(call scan_def,$(1)); test -f $$def || { echo "scan chains of $(1): no layout $$def"; exit 1; }; \
	echo "scan chains of $(1) from $$def"; \
	mkdir -p $(scan_dir)/$(1); \
	LEVEL=$(1) DEF=$$def OUT=$(scan_dir)/$(1) $(2) $(OPENROAD) -no_init -exit scripts/scan_chains.tcl \
		> $(scan_dir)/$(1)/chains.log 2>&1 || { grep -E "^scan_chains:|ERROR|^Error" $(scan_dir)/$(1)/chains.log; exit 1; }
	@grep "^Chain " $(scan_dir)/$(1)/chains.log
endef

.PHONY: scan-chains-core scan-chains-top scan-sim-core scan-sim-top test-scan-check test-scan-sim
scan-chains-core:
	$(call scan_chains,merge_core)

scan-chains-top: scan-chains-core
	$(call scan_chains,neuse_mrg,PARTITION_CHAINS=$(scan_dir)/merge_core/chains.txt)

scan-sim-core: scan-chains-core $(scan_cells)
	tools/run_scan_sim.sh merge_core $(scan_dir)/merge_core $(scan_dir)/merge_core/merge_core.v $(scan_cells)

# The top's netlist takes the partition's netlist for its four cores.
scan-sim-top: scan-chains-top $(scan_cells)
	tools/run_scan_sim.sh neuse_mrg $(scan_dir)/neuse_mrg $(scan_dir)/neuse_mrg/neuse_mrg.v \
		$(scan_dir)/merge_core/merge_core.v $(scan_cells)

# The floorplan check and the chain listing must refuse a partition with one chain link cut.
test-scan-check:
	mkdir -p $(scan_dir)/cut_link
	awk -f tests/cases/scan_cut_link.awk build/merge_core/place/place.def > $(scan_dir)/cut_link/place.def
	LEVEL=merge_core DEF=$(scan_dir)/cut_link/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(scan_dir)/cut_link/check.log 2>&1; test $$? -eq 1
	grep -q "FAIL  scan chains: .* forks or breaks after" $(scan_dir)/cut_link/check.log
	grep -q "FAIL  scan coverage" $(scan_dir)/cut_link/check.log
	LEVEL=merge_core DEF=$(scan_dir)/cut_link/place.def OUT=$(scan_dir)/cut_link $(OPENROAD) -no_init -exit \
		scripts/scan_chains.tcl > $(scan_dir)/cut_link/chains.log 2>&1; test $$? -eq 1
	grep -q "^scan_chains: chain .* forks or breaks after" $(scan_dir)/cut_link/chains.log

# The shift simulation must fail on chain 4 alone when one of its flops has its scan input tied low.
test-scan-sim: scan-chains-core $(scan_cells)
	mkdir -p $(scan_dir)/tied_si
	cp $(scan_dir)/merge_core/chains.txt $(scan_dir)/tied_si/
	flop=$$(awk '$$1 == 4 && $$2 == 1000 { gsub(/\\/, "", $$3); print $$3 }' $(scan_dir)/merge_core/members.txt); \
		awk -v flop="$$flop" -f tests/cases/scan_tied_si.awk $(scan_dir)/merge_core/merge_core.v \
		> $(scan_dir)/tied_si/merge_core.v
	tools/run_scan_sim.sh merge_core $(scan_dir)/tied_si $(scan_dir)/tied_si/merge_core.v $(scan_cells) \
		> $(scan_dir)/tied_si/run.log 2>&1; test $$? -eq 1
	grep -q "^SCAN FAIL chain 4:" $(scan_dir)/tied_si/sim.log
	test $$(grep -c "^SCAN PASS chain" $(scan_dir)/tied_si/sim.log) -eq 8
