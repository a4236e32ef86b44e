include = "signoff/neuse_mrg.limits.toml"
design = "build/eco/signoff/neuse_mrg.json"

# The base top with the partition of the internal-key change. The top's own logic is not changed, so its
# synthesis is the base's. Its layout is the base's with the timing repair that the changed partition's
# views ask for (mk/eco_layout.mk), and its stream takes the changed partition.
[files]
synth = "build/neuse_mrg/synth/neuse_mrg.v"
def = "build/neuse_mrg/eco_close/eco.def"
gds = "build/neuse_mrg/eco/eco.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]
# The layout reads the abstract copy whose supply stripes stay clear of the signal pins.
lef = "build/lef/fakeregfile_128x64.lef"

# The partition of the change, whose power comes from its own sign-off run.
[[macro]]
name = "merge_core"
lef = "build/merge_core/eco/abstract/merge_core.lef"
gds = "build/merge_core/eco/eco.gds"
lib = { slow = "build/merge_core/eco/abstract/merge_core_SS.lib", typical = "build/merge_core/eco/abstract/merge_core_TT.lib", fast = "build/merge_core/eco/abstract/merge_core_FF.lib" }
report = "build/signoff/merge_core_eco/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/neuse_mrg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neuse_mrg.shift.sdc"]

# PORT BUDGETS
# Shift mode keeps the functional budgets. The scan ports take the AXI budgets in functional mode
# and 4.5 ns each way, like the ring, while they shift.
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains through the top and the cores, which the RTL leaves open"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
         "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst"]
reason = "reads are 256-byte aligned bursts of at most eight 32-byte INCR beats, so these address, length, size and burst bits are fixed"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only SLVERR and DECERR count as errors, and both have bit 1 set, so bit 0 carries nothing the design needs"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_core*.rst_n", "u_core*.ring_rst_n"]
modes = ["func"]
reason = "the raw resets go on to the cores' pins, and each core enters them into a two-flop synchronizer of its own clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters the two-flop synchronizer of its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["reset", "u_ring_reset_sync.reset", "clk_cross_reset", "ring_cross_reset"]
reason = "each domain's synchronized reset enters a two-flop synchronizer in the other domain, which clears that side of every handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge"]
reason = "toggles of the word handshake between clk and ring_clk, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.hold"]
reason = "the handshake's word is held until acknowledged and loaded only on the synchronized toggle"

# FROZEN LAYOUT
[frozen]
start = "build/neuse_mrg/final/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]

# CHANGE TARGETS
# The top's own logic takes no part in the change; its timing repair on the changed partition's views keeps
# to the partition's bound.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
