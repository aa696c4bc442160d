include = "signoff/minium_dbe.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/synth/minium_dbe.v"
def = "build/layout/minium_dbe.def"
gds = "build/layout/minium_dbe.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.eb_wr_gray", "u_eb_read*.eb_rd_gray"]
reason = "Gray pointers of the elastic buffers change one bit per word, and each bit has its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.lane_overflow", "u_lane*_reset_sync.rst"]
reason = "the overflow toggle and the lane reset enter core_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.eb_storage"]
reason = "a buffer word is loaded into the read register only once the synchronized write pointer has passed it, so it has been stable for two core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "the reset pins are asynchronous and enter only the reset synchronizers of the domains that they clear"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# Structure
[[allow]]
what = "unread_input"
names = [
  "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]",
  "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[5*]",
  "desc_data[6*]", "desc_data[7*]", "desc_data[8*]", "desc_data[9*]",
]
reason = "descriptor bits 95:41 are not used by the engine and are ignored"

[[allow]]
what = "unread_input"
names = [
  "nack_data[15]", "nack_data[16]", "nack_data[17]", "nack_data[18]", "nack_data[19]",
  "nack_data[2*]",
]
reason = "NAND acknowledgment bits 23:15 are not used and are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]",
  "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
  "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "the only writable bits are CONTROL bits 1:0, taken under byte strobe 0"
