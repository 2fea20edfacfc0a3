# Wolin-FAU sign-off configuration of release 1.2.2, the grade's layout at 1.06 GHz

include = "signoff/wolin_fau_eco.limits.toml"
design = "bin1060/design.json"

# lite_clk is clk divided by two outside the block, with rising edges on every other clk edge
related_clocks = [["clk", "lite_clk"]]

[files]
# The grade's netlist and the layout of its closing stages, in the grade's build folder
synth = "build/grade/synth/wolin_fau.v"
def = "build/grade/flow/results/asap7/wolin_fau/close/6_final.def"
gds = "build/grade/flow/results/asap7/wolin_fau/close/6_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

# SRAM macros of the platform, with the project's own simulation models
# Their Liberty is the platform's with its power removed (make macro-views), because the
# specification's macro power below replaces the clock energy and leakage that it carries
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and the chains are stitched by location after global placement"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "the synchronizers are kept off the scan chains and have no test bypass, so in test mode the reset pins still reach only their first stages"

# Activity for power from the sustained workload, over the busy window that the testbench prints
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Byte-address bits below the word
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the AXI4-Lite addresses are byte addresses of 32-bit registers, and the interface ignores bits 1 and 0"
