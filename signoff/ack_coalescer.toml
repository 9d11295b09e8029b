include = ["signoff/ack_coalescer.limits.toml", "signoff/ack_coalescer.layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ack_coalescer_func.sdc"]
vars = { CLK_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/ack_coalescer_shift.sdc"]

[[macro]]
name = "ack_slice"
lef = "build/ack_slice/views/ack_slice.lef"
gds = "build/ack_slice/6_final.gds"
lib = { slow = "build/ack_slice/views/ack_slice_SS.lib", typical = "build/ack_slice/views/ack_slice_TT.lib", fast = "build/ack_slice/views/ack_slice_FF.lib" }
