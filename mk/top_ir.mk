# TOP STATIC DROP
# The sign-off command puts a hardened partition's whole current on one node at its middle. This check spreads
# each partition's current over its supply pins instead, with the cell powers of the top's sign-off run and the
# power of the partition's own run, and holds the top to its share of the drop.
TOP_IR_DIR := build/top_ir
TOP_IR_LIMIT := 0.8
top_ir_power := build/signoff/neuse_mrg/power/instances.tsv
block_report := build/signoff/merge_core/report.json

.PHONY: top-ir test-top-ir
top-ir:
	@test -f build/neuse_mrg/final/final.odb -a -f $(top_ir_power) -a -f $(block_report) || \
		{ echo "top-ir: needs the top's final database and both levels' sign-off runs"; exit 1; }
	@mkdir -p $(TOP_IR_DIR)
	block_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(block_report)) && \
	DB=build/neuse_mrg/final/final.odb POWER=$(top_ir_power) BLOCK_MW=$$block_mw OUT=$(TOP_IR_DIR) LIMIT=$(TOP_IR_LIMIT) \
		$(call place_and_route,neuse_mrg,scripts/top_ir.tcl,$(TOP_IR_DIR)/top_ir.log); \
		status=$$?; grep '^Drop on' $(TOP_IR_DIR)/top_ir.log || tail -n 5 $(TOP_IR_DIR)/top_ir.log; exit $$status

# The check must fail when the partitions draw ten times their power.
test-top-ir:
	@mkdir -p $(TOP_IR_DIR)/tenfold
	block_mw=$$(python3 -c 'import json, sys; print(10 * json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(block_report)) && \
	DB=build/neuse_mrg/final/final.odb POWER=$(top_ir_power) BLOCK_MW=$$block_mw OUT=$(TOP_IR_DIR)/tenfold \
		LIMIT=$(TOP_IR_LIMIT) $(call place_and_route,neuse_mrg,scripts/top_ir.tcl,$(TOP_IR_DIR)/tenfold/top_ir.log); \
		test $$? -eq 1
	grep -q '^Drop on VDD: .* limit 0.8 %' $(TOP_IR_DIR)/tenfold/top_ir.log
