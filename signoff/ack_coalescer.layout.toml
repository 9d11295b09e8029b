# ack_coalescer layout, macros and benches, the same at both speed grades

[files]
synth = "build/ack_coalescer/1_synth.v"
def = "build/ack_coalescer/6_final.def"
gds = "build/ack_coalescer/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[extra_bench]]
top = "ack_gating_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v", "tb/ack_ref_model.sv", "tb/ack_gating_tb.sv"]
plusargs = ["+test=pulse"]

[[extra_bench]]
top = "ack_threshold_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v", "tb/ack_ref_model.sv", "tb/ack_threshold_tb.sv"]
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

[[allow]]
what = "unread_input"
names = ["desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "reserved descriptor bits, which the interface specification says the block ignores"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "write data above bit 19, where no register has a bit; such bits read as zero and ignore writes"
