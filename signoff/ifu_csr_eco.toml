include = "signoff/ifu.limits.toml"
design = "eco/csr/design.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["axi_clk", "clk"]]

# release 1.3: the change list on release 1.2's routed database
# synth is release 1.2's netlist for equivalence (release 1.1's synthesized
# netlist with release 1.2's change list) with release 1.3's change list, as
# written by scripts/eco_csr_changes.py. A fresh synthesis of the new RTL
# restructures the whole flat netlist, and against it equivalence left eight
# tag parity inputs undecided in release 1.2, logic that neither change
# touches; rtl proves the layout against the new RTL.
[files]
synth = "build/csr_eco/1_synth_eco.v"
odb = "build/csr_eco/6_final.odb"
gds = "build/csr_eco/6_final.gds"

[frozen]
start = "build/eco/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.3 makes the command toggles clear only once the command mask is closed, on release 1.2's routed database: new cells go into free sites, and no start cell, pin or clock cell moves"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ifu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ifu_shift.sdc"]

# resets: asserted at once, released through two flops of their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stages*"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and released through the clk synchroniser"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_rst_sync.stages*"]
modes = ["func"]
reason = "axi_rst_n is asynchronous at the pin and released through the axi_clk synchroniser"

# write data that no register holds
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
         "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable registers CTRL, CMD and ERRINJ use bits 0 to 2 and 4 to 7 of byte 0; the other bits and byte strobes are ignored, as the register map gives"

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# the seven-layer platform that the layout was made with
[platform]
lef = [
    "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# the change list and its hold buffers, with every start cell in place
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0
