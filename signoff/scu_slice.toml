include = "signoff/scu_slice.limits.toml"
design = "designs/scu_slice.json"
# The timing audit of the slice's 2,341 ports outlasted its time-out of
# 60 minutes with other runs beside it (slice-signoff-6); patience doubles
# every tool's time-out.
patience = 2

# The slice's build folder; a trial layout in a folder of its own is judged
# with -D slice=build/NAME/scu_slice.
[vars]
slice = "build/scu_slice"

[files]
synth = "$slice/synth/scu_slice.v"
def = "$slice/final/scu_slice.def"
gds = "$slice/final/scu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# The top's macros appear only in the bench, where the slice is tested in
# the top, so they need only their models here.
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# SLICE PORT BUDGETS
# Every slice port is registered on both sides, and the wire between the
# top's register and the slice port lies outside the slice.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
