include = "signoff/ack_coalescer.limits.toml"
design = "design.json"

[files]
synth = "build/ack_coalescer/1_synth.v"
def = "build/ack_coalescer/6_final.def"
gds = "build/ack_coalescer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ack_coalescer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ack_coalescer_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "ack_slice"
lef = "build/ack_slice/views/ack_slice.lef"
gds = "build/ack_slice/6_final.gds"
lib = { slow = "build/ack_slice/views/ack_slice_SS.lib", typical = "build/ack_slice/views/ack_slice_TT.lib", fast = "build/ack_slice/views/ack_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
