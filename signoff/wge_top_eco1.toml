include = "signoff/wge_top_eco1.limits.toml"
design = "designs/wge_top_eco1.json"
# s_axi_aclk is clk divided by two outside the block, rising on every other clk edge, and both are timed together
# (Scup-WGE specification, section Clocks), so the paths between them are single-cycle paths, not crossings
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/wge_top_eco1/synth/1_synth.v"
odb = "build/wge_top_eco1/6_final.odb"
gds = "build/wge_top_eco1/6_final.gds"

# ECO 1 is made on release 1.0's routed database before fill (Floorplan of wge_top, section ECO 1). It adds cells in
# free sites and removes only the gates that fed the two read-data bits and the AXI4-Lite slave's ready gate, whose
# logic it replaces, and the clock leaves of the job-end registers each gain the new register beside them as a branch.
[frozen]
start = "build/wge_top/6_2_eco2.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["job_nonfinite_reg", "job_rank[0].nonfinite_in_reg", "job_rank[1].nonfinite_in_reg", "job_rank[2].nonfinite_in_reg", "job_rank[3].nonfinite_in_reg", "u_regs.nonfinite_reg", "u_axil.open_reg", "eco1_clock_pad_*", "_36036_", "_29676_", "_29675_", "_29674_", "_29625_", "_29624_"]
reason = "the registers named (*nonfinite*) are the new sinks of the clock tree, each on the leaf of the job-end register beside it as a branch that meets the leaf at that register's clock pin; u_axil.open_reg, which now samples rst_n at the end of the west reset line, takes its clock through the new pads eco1_clock_pad_* in front of its clock pin, as the request registers do; and the gates named (_NNNNN_) fed only the read data bits 2 and 16 and the data input of u_axil.open_reg, whose logic the ECO replaces (scripts/eco1_edit.py lists the registers and gates in build/wge_top_eco1/6_eco1_1_edit.json, flow/eco1.tcl the pads in its log)"

[[mode]]
name = "func"
sdc = ["constraints/wge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wge_tile"
lef = "build/wge_tile/views/wge_tile.lef"
gds = "build/wge_tile/6_final.gds"
lib = { slow = "build/wge_tile/views/wge_tile_ss.lib", typical = "build/wge_tile/views/wge_tile_tt.lib", fast = "build/wge_tile/views/wge_tile_ff.lib" }

[[timing.offset]]
name = ["reset_request_n_reg", "reset_request_west_n_reg", "reset_request_east_n_reg"]
reason = "the reset input's request registers may take their clock up to six pads late, so that rst_n's lines of up to 480 um meet its budget, which counts from the register nearest the mean; the repair on the routed database adds a pad only while the paths that the register launches keep 40 ps and one pad's delay (Floorplan of wge_top, section Repair on the routed database)"

[[timing.offset]]
name = ["u_axil.open_reg"]
reason = "the AXI4-Lite slave's ready register samples rst_n at the end of the west request register's line, some 35 um past that register, so it takes its clock late through pads as the request registers do; the repair adds a pad only while its input misses 20 ps of setup and the paths that it launches, to the ready outputs and the slave's own registers, keep 20 ps and one pad's delay (Floorplan of wge_top, section ECO 1)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored and no register field lies above bit 15, so the upper two byte lanes of a write carry nothing that is kept (Interface, section Register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 of a response is always 0"

# the ECO's own targets (Floorplan of wge_top, section ECO 1)
[[goal]]
figure = "cells_moved"
max = 0

# Plan of ECO run 6 (runs/eco1.rst): 83 cells of the edit (6 registers, 77 gates) and 45 of the repair (7 slew
# buffers, 9 clock pads on u_axil.open_reg, 29 hold delay cells); 6 gates removed
[[goal]]
figure = "cells_added"
max = 128

[[goal]]
figure = "cells_removed"
max = 6

# nets of ECO run 6: 241 new and changed nets routed (rst_n's west line and u_axil.open_reg's clock leaf among
# them), 12 released nets with a branch (6 clock leaves, 6 scan enable nets), the 6 outputs of the removed gates, and
# the tie net that carries scan_out[4]'s name before fill, which the released final stage renames, counted under both
# names
[[goal]]
figure = "nets_rerouted"
max = 261
