include = "signoff/merge_core.limits.toml"
design = "designs/merge_core.json"

[files]
synth = "build/merge_core/synth/merge_core.v"
def = "build/merge_core/final/final.def"
gds = "build/merge_core/final/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]
# The layout reads the abstract copy whose supply stripes stay clear of the signal pins.
lef = "build/lef/fakeregfile_128x64.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/merge_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_core.shift.sdc"]

# PORT BUDGETS
# The partition's budgets are its own: 380 ps each way on clk for the top's side of every path
# between the levels but fill_ready, whose top side is 560 ps, and the ring's 4.5 ns each way as at
# the top. The scan ports take the budget of their clock's interface in functional mode and 4.5 ns
# each way while they shift.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The top uses fill_ready at once to shift its whole beat queue, after up to 250 um of wire over an
# upper partition, so the top's side of it is 560 ps. For each key the first entry that names a port
# binds, so this entry stands ahead of fill_*.
[[timing.port]]
name = "fill_ready"
output_ns = [0.0, 0.56]

[[timing.port]]
name = "fill_*"
input_ns = [0.02, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "refill_*"
input_ns = [0.02, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
input_ns = [0.02, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "job_*"
input_ns = [0.02, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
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
reason = "the layout swaps every flop for its scan twin and stitches the chains, which the RTL leaves open"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters the two-flop synchronizer of its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset", "u_ring_reset_sync.reset", "u_regs.target_reset"]
reason = "each domain's synchronized reset enters a two-flop synchronizer in the other domain, which clears that side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge"]
reason = "toggles of the word handshake between clk and ring_clk, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.hold"]
reason = "the handshake's word is held until acknowledged and loaded only on the synchronized toggle"
