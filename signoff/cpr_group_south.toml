include = ["signoff/cpr_group.limits.toml", "signoff/cpr_group.power.toml"]
design = "design.json"

[vars]
views = "build/cpr_subcarrier/views"

[[mode]]
name = "func"
sdc = ["constraints/cpr_group_south/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_group_south/shift.sdc"]

# the revision's symbol budgets, in both modes
[[timing.port]]
name = "sym_in_*"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "sym_out_*"
modes = ["func", "shift"]
output_pct = [0, 50]

# budgets of the project's own for the scan ports, and the feedback bus in shift
[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
output_pct = [0, 55]

# The logic, clock tree, outline and every other pin stay as in the base.
# The output bus pins move to the south edge, which is the revision itself,
# and the port buffers of the bus, which the base's placement stage names
# obuf_<port>, may be sized up for the longer drop, which moves them.
[frozen]
start = "build/cpr_group/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["sym_out_*", "obuf_sym_out_*"]
reason = "sym_out_* is the output bus that the revision moves from the east edge to the south edge; obuf_sym_out_* are its port buffers, which the ECO may size up for the longer drop and legalization then moves by a few um; make check-south-changes counts every cell added, moved and resized against 3% of the top's own"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "cpr_subcarrier"
lef = "$views/cpr_subcarrier.lef"
lib = { slow = "$views/cpr_subcarrier_SS.lib", typical = "$views/cpr_subcarrier_TT.lib", fast = "$views/cpr_subcarrier_FF.lib" }
gds = "build/cpr_subcarrier/final.gds"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a cpr_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the pins drive the registered resets directly"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_reset_flag", "u_ring_node.config_toggle", "u_ring_node.fetch_request"]
reason = "ring reset flag and the configuration load and fetch request toggles, each into its own cpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.seed_x", "u_ring_node.seed_y", "u_ring_node.freq_gain", "u_ring_node.fetch_addr"]
reason = "held ring registers, taken by the core only on a change of the synchronized load or request toggle"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_monitor.u_request.taken", "core_rst"]
reason = "fetch acknowledge toggle and the registered core reset for FETCH_STATUS, each into its own cpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_monitor.fetch_word"]
reason = "held fetch word, copied into FETCH_DATA only on a change of the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at the floorplan and stitched after global placement"

# the logic is frozen, so equivalence is against the base's synthesized netlist
[files]
synth = "build/cpr_group/synth.v"
odb = "build/cpr_group_south/final.odb"
gds = "build/cpr_group_south/final.gds"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
