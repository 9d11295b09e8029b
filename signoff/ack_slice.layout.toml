# ack_slice layout, budgets and benches, the same at both speed grades

[files]
synth = "build/ack_slice/1_synth.v"
def = "build/ack_slice/6_final.def"
gds = "build/ack_slice/6_final.gds"

# Slice port budgets, against the mean clock arrival at the port registers.
# The first entry of each mode is the loosest; the groups tighten it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["desc_credit*", "desc_open"]
modes = ["func"]
output_ns = [-0.03, 0.18]

[[timing.port]]
name = ["evt_credit"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["evt_valid"]
modes = ["func"]
output_ns = [-0.04, 0.41]

[[timing.port]]
name = ["evt_data*"]
modes = ["func"]
output_ns = [-0.04, 0.22]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.01, 0.45]
output_ns = [-0.01, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.01, 5.18]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.01, 0.46]

[[timing.port]]
name = ["desc_credit*", "desc_open", "evt_valid", "evt_data*"]
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[extra_bench]]
top = "ack_gating_tb"
files = ["rtl/top/ack_top_pkg.sv", "rtl/top/ack_station.sv", "rtl/top/ack_gated_station.sv", "rtl/top/ack_desc_input.sv",
         "rtl/top/ack_dispatcher.sv", "rtl/top/ack_event_buffer.sv", "rtl/top/ack_event_arbiter.sv",
         "rtl/top/ack_record_counters.sv", "rtl/top/ack_axi_regs.sv", "rtl/top/ack_tick_gen.sv",
         "rtl/top/ack_clock_divider.sv", "rtl/top/ack_coalescer.sv", "tb/models/fakeram_256x64.v",
         "tb/models/fakeram7_256x32.v", "tb/ack_ref_model.sv", "tb/ack_gating_tb.sv"]
plusargs = ["+test=pulse"]

[[extra_bench]]
top = "ack_threshold_tb"
files = ["rtl/top/ack_top_pkg.sv", "rtl/top/ack_station.sv", "rtl/top/ack_gated_station.sv", "rtl/top/ack_desc_input.sv",
         "rtl/top/ack_dispatcher.sv", "rtl/top/ack_event_buffer.sv", "rtl/top/ack_event_arbiter.sv",
         "rtl/top/ack_record_counters.sv", "rtl/top/ack_axi_regs.sv", "rtl/top/ack_tick_gen.sv",
         "rtl/top/ack_clock_divider.sv", "rtl/top/ack_coalescer.sv", "tb/models/fakeram_256x64.v",
         "tb/models/fakeram7_256x32.v", "tb/ack_ref_model.sv", "tb/ack_threshold_tb.sv"]
plusargs = ["+test=threshold"]

# The exclusion matches the line, so it takes both arms of the ?: with it; the increment arm is
# reached in every run.
[[coverage.exclude]]
module = "ack_flow_update"
text = ["assign marks_inc = (&state.marks) ? state.marks : state.marks + 1'b1;"]
reason = "the stored marks count never reaches 255: a count that meets CNP_THRESHOLD (at most 255) sends the CNP and clears marks, and a threshold of 0 counts nothing, so the saturation arm of marks_inc cannot be reached"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
