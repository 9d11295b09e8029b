include = ["signoff/ack_coalescer_1250mhz.limits.toml", "signoff/ack_coalescer.layout.toml"]
design = "designs/ack_coalescer_1250mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/ack_coalescer_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ack_coalescer_shift.sdc"]

# The slices' power and verdict come from the slice's own run at this grade
[[macro]]
name = "ack_slice"
lef = "build/ack_slice/views/ack_slice.lef"
gds = "build/ack_slice/6_final.gds"
lib = { slow = "build/ack_slice/views/ack_slice_SS.lib", typical = "build/ack_slice/views/ack_slice_TT.lib", fast = "build/ack_slice/views/ack_slice_FF.lib" }
report = "build/signoff/ack_slice_1250mhz/report.json"
