include = ["signoff/scu_top.limits.toml", "signoff/scu_top.bumps.toml"]
design = "designs/scu_top.json"
# The timing audit searches from each of the top's 4,396 input ports, twice,
# about 1.5 to 1.9 s a search in one thread on the routed top, so one mode
# takes about five hours; patience multiplies every tool's time-out of an
# hour.
patience = 7
# CLOCKS
# axi_clk is clk divided by two outside the block with rising edges aligned at
# the pins, and both are timed together in one SDC.
related_clocks = [["clk", "axi_clk"]]

# The top's build folder; a trial layout in a folder of its own is judged
# with -D top=build/NAME/scu_top.
[vars]
top = "build/scu_top"

[files]
synth = "$top/synth/scu_top.v"
def = "$top/final/scu_top.def"
gds = "$top/final/scu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top.shift.sdc"]

# POWER SOURCES
# signoff/scu_top.bumps.toml holds the bumps as feed points on the M9 straps. make bumps-top writes
# it from the power grid's DEF, and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/scu_top.bumps.toml"
built = "$top/pdn/bump_sources.toml"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
lib = { typical = "build/views/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.v"]

# The slice's model is its final netlist without tap cells, so that the top's
# gate-level runs simulate the slices' gates. With the slice's RTL there, its
# assertions judged its state in the two edges before the top's synchronous
# reset reaches it from a random start, and every run failed at time 0
# (top-signoff-2).
[[macro]]
name = "scu_slice"
model = ["build/scu_slice/final/scu_slice.logic.v"]
lef = "build/scu_slice/abstract/scu_slice.lef"
gds = "build/scu_slice/final/scu_slice.gds"
lib = { slow = "build/scu_slice/abstract/scu_slice_slow.lib", typical = "build/scu_slice/abstract/scu_slice_typical.lib", fast = "build/scu_slice/abstract/scu_slice_fast.lib" }
report = "build/signoff/scu_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# CROSSINGS
# The resets are asserted asynchronously and released through the two-flop synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage_first", "u_reset_core.stage_second"]
modes = ["func"]
reason = "rst_n clears the core reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset_axi.stage_first", "u_reset_axi.stage_second"]
modes = ["func"]
reason = "axi_rst_n clears the register reset synchronizer at once and is released through its two stages"

# The func SDC takes the scan inputs into the slices off setup, which makes them asynchronous here.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan flops' SI pins, which scan_en = 0 deselects in this mode; the proof against the RTL with scan_en at 0, where the RTL leaves scan_in unread, shows it reaches no other output"

# PORTS HELD BY THE INTERFACE
# Each write beat is 128 bytes, so the low seven bits of its byte address are 0.
[[allow]]
what = "constant_output"
names = ["mem_wr_addr[0]", "mem_wr_addr[1]", "mem_wr_addr[2]", "mem_wr_addr[3]", "mem_wr_addr[4]", "mem_wr_addr[5]", "mem_wr_addr[6]", "mem_wr_addr[38]", "mem_wr_addr[39]", "mem_wr_addr[40]", "mem_wr_addr[41]", "mem_wr_addr[42]", "mem_wr_addr[43]", "mem_wr_addr[44]", "mem_wr_addr[76]", "mem_wr_addr[77]", "mem_wr_addr[78]", "mem_wr_addr[79]", "mem_wr_addr[80]", "mem_wr_addr[81]", "mem_wr_addr[82]", "mem_wr_addr[114]", "mem_wr_addr[115]", "mem_wr_addr[116]", "mem_wr_addr[117]", "mem_wr_addr[118]", "mem_wr_addr[119]", "mem_wr_addr[120]"]
reason = "mem_wr_addr is the byte address of a 128-byte write beat, so bits 6 to 0 of each stream are always 0"

# Registers are 32-bit words, so the register bus ignores the byte offset.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and table word is 32 bits wide and word-aligned, so address bits 1 and 0 select nothing"

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"
