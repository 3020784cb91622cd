include = "signoff/scu_top.limits.toml"
design = "designs/scu_top.json"
patience = 3
# CLOCKS
# axi_clk is clk divided by two outside the block with rising edges aligned at
# the pins, and both are timed together in one SDC.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/scu_top/synth/scu_top.v"
def = "build/scu_top/final/scu_top.def"
gds = "build/scu_top/final/scu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top.shift.sdc"]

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

[[macro]]
name = "scu_slice"
lef = "build/scu_slice/abstract/scu_slice.lef"
gds = "build/scu_slice/final/scu_slice.gds"
lib = { slow = "build/scu_slice/abstract/scu_slice_slow.lib", typical = "build/scu_slice/abstract/scu_slice_typical.lib", fast = "build/scu_slice/abstract/scu_slice_fast.lib" }
report = "build/signoff/scu_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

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
