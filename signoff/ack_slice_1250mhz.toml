include = ["signoff/ack_slice_1250mhz.limits.toml", "signoff/ack_slice.layout.toml"]
design = "designs/ack_slice_1250mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/ack_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ack_slice_shift.sdc"]
