include = "signoff/ack_coalescer.limits.toml"
name = "ack_coalescer-eco1"
design = "build/eco/design.json"

[files]
synth = "build/eco/ack_coalescer/1_synth.v"
def = "build/eco/ack_coalescer/6_final.def"
gds = "build/eco/ack_coalescer/6_final.gds"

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
lef = "build/eco/ack_slice/views/ack_slice.lef"
gds = "build/eco/ack_slice/6_final.gds"
lib = { slow = "build/eco/ack_slice/views/ack_slice_SS.lib", typical = "build/eco/ack_slice/views/ack_slice_TT.lib", fast = "build/eco/ack_slice/views/ack_slice_FF.lib" }

[[extra_bench]]
top = "ack_gating_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v", "build/eco/src/tb/ack_ref_model.sv", "build/eco/src/tb/ack_gating_tb.sv"]
plusargs = ["+test=pulse"]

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

# ECO 1 is a metal-only change on release 1.4's routed layout
[frozen]
start = "build/ack_coalescer/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 moves connections onto spare cells placed in release 1.4, and routes only the changed nets"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the ECO script lists for routing
[[goal]]
figure = "nets_rerouted"
min = 2
max = 2
