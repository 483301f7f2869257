[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Unused bits of the AXI write data and the reserved fields of the micro-op word
[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
  "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "uop_data[29]", "uop_data[30]", "uop_data[31]", "uop_data[40]", "uop_data[41]", "uop_data[42]",
  "uop_data[43]", "uop_data[44]", "uop_data[45]", "uop_data[46]", "uop_data[47]", "uop_data[48]",
  "uop_data[49]", "uop_data[50]", "uop_data[51]", "uop_data[52]", "uop_data[53]", "uop_data[54]",
  "uop_data[55]", "uop_data[56]", "uop_data[57]", "uop_data[58]", "uop_data[59]", "uop_data[60]",
  "uop_data[61]", "uop_data[62]", "uop_data[63]"
]
reason = "MODE holds bits 2:0 of a write at most and every other register is read-only, and the micro-op word leaves bits 31:29 and 63:40 reserved, so these bits are ignored by definition"
