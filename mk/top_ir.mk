# TOP STATIC DROP
# The sign-off command puts a hardened partition's whole current on one node at its middle. This check spreads
# each partition's current over its supply pins instead, with the cell powers of the top's sign-off run and the
# power of the partition's own run, and holds the top to its share of the drop.
TOP_IR_DIR := build/top_ir
TOP_IR_LIMIT := 0.8
top_ir_power := build/signoff/neuse_mrg/power/instances.tsv
block_report := build/signoff/merge_core/report.json

.PHONY: top-ir top-ir-eco test-top-ir

# $(call top_ir,DATABASE,POWER,BLOCK_REPORT,OUT)
define top_ir
	@test -f $(1) -a -f $(2) -a -f $(3) || \
		{ echo "top-ir: needs the top's final database and both levels' sign-off runs"; exit 1; }
	@mkdir -p $(4)
	block_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(3)) && \
	DB=$(1) POWER=$(2) BLOCK_MW=$$block_mw OUT=$(4) LIMIT=$(TOP_IR_LIMIT) \
		$(call place_and_route,neuse_mrg,scripts/top_ir.tcl,$(4)/top_ir.log); \
		status=$$?; grep '^Drop on' $(4)/top_ir.log || tail -n 5 $(4)/top_ir.log; exit $$status
endef

top-ir:
	$(call top_ir,build/neuse_mrg/final/final.odb,$(top_ir_power),$(block_report),$(TOP_IR_DIR))

# The ECO top keeps the base grid, with the ECO partition's power and the ECO top's cell powers.
top-ir-eco:
	$(call top_ir,build/neuse_mrg/eco_close/eco.odb,build/signoff/neuse_mrg_eco/power/instances.tsv,\
		build/signoff/merge_core_eco/report.json,$(TOP_IR_DIR)/eco)

# The check must fail when the partitions draw ten times their power.
test-top-ir:
	@mkdir -p $(TOP_IR_DIR)/tenfold
	block_mw=$$(python3 -c 'import json, sys; print(10 * json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(block_report)) && \
	DB=build/neuse_mrg/final/final.odb POWER=$(top_ir_power) BLOCK_MW=$$block_mw OUT=$(TOP_IR_DIR)/tenfold \
		LIMIT=$(TOP_IR_LIMIT) $(call place_and_route,neuse_mrg,scripts/top_ir.tcl,$(TOP_IR_DIR)/tenfold/top_ir.log); \
		test $$? -eq 1
	grep -q '^Drop on VDD: .* limit 0.8 %' $(TOP_IR_DIR)/tenfold/top_ir.log
