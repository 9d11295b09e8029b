include = ["signoff/ack_slice.limits.toml", "signoff/ack_slice.layout.toml"]
design = "designs/ack_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/ack_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/ack_slice_shift.sdc"]
