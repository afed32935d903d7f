include = "signoff/spa4.limits.toml"
design = "build/spa4/release_2_2/spa4.json"

# aclk is divided from the source of clk and rises with every second edge of
# it, so paths between the two are timed and none of them is a crossing.
related_clocks = [["clk", "aclk"]]

[vars]
layout = "build/spa4/release_2_2/pnr/final"

[files]
synth = "build/spa4/release_2_2/synth/spa4.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# Release 2.2 is made on the routed database of release 2.1 by metal and vias
# alone. Spare cells take the DATA_LOST flag and its read path, and revision
# bit 0 moves to the spare tie beside it. Every cell and fill cell keeps its
# master, place and orientation, the clock tree keeps its cells and nets, and
# the pins and the outline stay.
[frozen]
start = "build/spa4/pnr/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO SIZE
# The spare cells that the change list takes were in the 2.1 netlist already, with their inputs on
# tie nets, so they count as neither added nor removed. The netlists leave out a tie that connects
# nothing: the spare tie that now drives revision bit 0 counts as added, and the tie that drove it
# before as removed. The change list touches 23 nets (9 tapped, 8 new, 6 tie nets that lose
# loads), and the router may move the wires of a few neighbours to make way.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification's budgets hold in functional mode. The clock and reset
# pins take the same driver, and the functional ports keep their budgets while
# shifting.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# The chain ports carry paths only once the chains are stitched, which the
# placed layout does not have yet.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

# POWER
# The workload is measured over its sustained part, between the figures that
# the bench prints, which is the full load of the idle power check as well.
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis, and the test pins of the clock gates that synthesis adds are joined to test_mode then; scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb",
  "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"
]
reason = "AXI address bits 1:0 and axi_wstrb are ignored, and no register holds write data above bit 1"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode hands each reset pin straight to the registers of its domain, and the tester holds it still while shifting"
