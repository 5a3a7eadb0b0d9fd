include = "signoff/anantapur_hdm.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by two outside the block, so the configuration paths are timed 2:1
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/anantapur_hdm/1_synth.v"
odb = "build/anantapur_hdm/6_final.odb"
gds = "build/anantapur_hdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anantapur_hdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anantapur_hdm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "hdm_channel"
lef = "build/hdm_channel/hdm_channel.lef"
gds = "build/hdm_channel/6_final.gds"
lib = { slow = "build/hdm_channel/hdm_channel_slow.lib", typical = "build/hdm_channel/hdm_channel_typ.lib", fast = "build/hdm_channel/hdm_channel_fast.lib" }

# resets arrive synchronous to their own clocks from the reset controller
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ch_rst_n*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"

# chain ends keep a budget on their chain's clock in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the tester holds the functional inputs and ignores the functional outputs while it shifts
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# configuration port
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every configuration access completes with an OKAY response"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable field above bit 23, so the top byte and its strobe are unread"

# supply feed points under the bumps, written by scripts/power_sources.py from the power grid stage
[power]
sources.VDD = [
  ["M9", 6.496, 3.250],
  ["M9", 6.496, 5.250],
  ["M9", 6.496, 7.250],
  ["M9", 6.496, 9.250],
  ["M9", 6.496, 11.250],
  ["M9", 6.496, 13.250],
  ["M9", 6.496, 51.250],
  ["M9", 6.496, 53.250],
  ["M9", 6.496, 55.250],
  ["M9", 6.496, 57.250],
  ["M9", 6.496, 59.250],
  ["M9", 6.496, 61.250],
  ["M9", 6.496, 63.250],
  ["M9", 6.496, 101.250],
  ["M9", 6.496, 103.250],
  ["M9", 6.496, 105.250],
  ["M9", 6.496, 107.250],
  ["M9", 6.496, 109.250],
  ["M9", 6.496, 111.250],
  ["M9", 6.496, 113.250],
  ["M9", 6.496, 151.250],
  ["M9", 6.496, 153.250],
  ["M9", 6.496, 155.250],
  ["M9", 6.496, 157.250],
  ["M9", 6.496, 159.250],
  ["M9", 6.496, 161.250],
  ["M9", 6.496, 163.250],
  ["M9", 6.496, 201.250],
  ["M9", 6.496, 203.250],
  ["M9", 6.496, 205.250],
  ["M9", 6.496, 207.250],
  ["M9", 6.496, 209.250],
  ["M9", 6.496, 211.250],
  ["M9", 6.496, 213.250],
  ["M9", 6.496, 251.250],
  ["M9", 6.496, 253.250],
  ["M9", 6.496, 255.250],
  ["M9", 6.496, 257.250],
  ["M9", 6.496, 259.250],
  ["M9", 6.496, 261.250],
  ["M9", 6.496, 263.250],
  ["M9", 6.496, 301.250],
  ["M9", 6.496, 303.250],
  ["M9", 6.496, 305.250],
  ["M9", 6.496, 307.250],
  ["M9", 6.496, 309.250],
  ["M9", 6.496, 311.250],
  ["M9", 6.496, 313.250],
  ["M9", 6.496, 351.250],
  ["M9", 6.496, 353.250],
  ["M9", 31.496, 26.250],
  ["M9", 31.496, 28.250],
  ["M9", 31.496, 30.250],
  ["M9", 31.496, 32.250],
  ["M9", 31.496, 34.250],
  ["M9", 31.496, 36.250],
  ["M9", 31.496, 38.250],
  ["M9", 31.496, 76.250],
  ["M9", 31.496, 78.250],
  ["M9", 31.496, 80.250],
  ["M9", 31.496, 82.250],
  ["M9", 31.496, 84.250],
  ["M9", 31.496, 86.250],
  ["M9", 31.496, 88.250],
  ["M9", 31.496, 126.250],
  ["M9", 31.496, 128.250],
  ["M9", 31.496, 130.250],
  ["M9", 31.496, 132.250],
  ["M9", 31.496, 134.250],
  ["M9", 31.496, 136.250],
  ["M9", 31.496, 138.250],
  ["M9", 31.496, 176.250],
  ["M9", 31.496, 178.250],
  ["M9", 31.496, 180.250],
  ["M9", 31.496, 182.250],
  ["M9", 31.496, 184.250],
  ["M9", 31.496, 186.250],
  ["M9", 31.496, 188.250],
  ["M9", 31.496, 226.250],
  ["M9", 31.496, 228.250],
  ["M9", 31.496, 230.250],
  ["M9", 31.496, 232.250],
  ["M9", 31.496, 234.250],
  ["M9", 31.496, 236.250],
  ["M9", 31.496, 238.250],
  ["M9", 31.496, 276.250],
  ["M9", 31.496, 278.250],
  ["M9", 31.496, 280.250],
  ["M9", 31.496, 282.250],
  ["M9", 31.496, 284.250],
  ["M9", 31.496, 286.250],
  ["M9", 31.496, 288.250],
  ["M9", 31.496, 326.250],
  ["M9", 31.496, 328.250],
  ["M9", 31.496, 330.250],
  ["M9", 31.496, 332.250],
  ["M9", 31.496, 334.250],
  ["M9", 31.496, 336.250],
  ["M9", 31.496, 338.250],
  ["M9", 56.496, 3.250],
  ["M9", 56.496, 5.250],
  ["M9", 56.496, 7.250],
  ["M9", 56.496, 9.250],
  ["M9", 56.496, 11.250],
  ["M9", 56.496, 13.250],
  ["M9", 56.496, 51.250],
  ["M9", 56.496, 53.250],
  ["M9", 56.496, 55.250],
  ["M9", 56.496, 57.250],
  ["M9", 56.496, 59.250],
  ["M9", 56.496, 61.250],
  ["M9", 56.496, 63.250],
  ["M9", 56.496, 101.250],
  ["M9", 56.496, 103.250],
  ["M9", 56.496, 105.250],
  ["M9", 56.496, 107.250],
  ["M9", 56.496, 109.250],
  ["M9", 56.496, 111.250],
  ["M9", 56.496, 113.250],
  ["M9", 56.496, 151.250],
  ["M9", 56.496, 153.250],
  ["M9", 56.496, 155.250],
  ["M9", 56.496, 157.250],
  ["M9", 56.496, 159.250],
  ["M9", 56.496, 161.250],
  ["M9", 56.496, 163.250],
  ["M9", 56.496, 201.250],
  ["M9", 56.496, 203.250],
  ["M9", 56.496, 205.250],
  ["M9", 56.496, 207.250],
  ["M9", 56.496, 209.250],
  ["M9", 56.496, 211.250],
  ["M9", 56.496, 213.250],
  ["M9", 56.496, 251.250],
  ["M9", 56.496, 253.250],
  ["M9", 56.496, 255.250],
  ["M9", 56.496, 257.250],
  ["M9", 56.496, 259.250],
  ["M9", 56.496, 261.250],
  ["M9", 56.496, 263.250],
  ["M9", 56.496, 301.250],
  ["M9", 56.496, 303.250],
  ["M9", 56.496, 305.250],
  ["M9", 56.496, 307.250],
  ["M9", 56.496, 309.250],
  ["M9", 56.496, 311.250],
  ["M9", 56.496, 313.250],
  ["M9", 56.496, 351.250],
  ["M9", 56.496, 353.250],
  ["M9", 81.496, 26.250],
  ["M9", 81.496, 28.250],
  ["M9", 81.496, 30.250],
  ["M9", 81.496, 32.250],
  ["M9", 81.496, 34.250],
  ["M9", 81.496, 36.250],
  ["M9", 81.496, 38.250],
  ["M9", 81.496, 76.250],
  ["M9", 81.496, 78.250],
  ["M9", 81.496, 80.250],
  ["M9", 81.496, 82.250],
  ["M9", 81.496, 84.250],
  ["M9", 81.496, 86.250],
  ["M9", 81.496, 88.250],
  ["M9", 81.496, 126.250],
  ["M9", 81.496, 128.250],
  ["M9", 81.496, 130.250],
  ["M9", 81.496, 132.250],
  ["M9", 81.496, 134.250],
  ["M9", 81.496, 136.250],
  ["M9", 81.496, 138.250],
  ["M9", 81.496, 176.250],
  ["M9", 81.496, 178.250],
  ["M9", 81.496, 180.250],
  ["M9", 81.496, 182.250],
  ["M9", 81.496, 184.250],
  ["M9", 81.496, 186.250],
  ["M9", 81.496, 188.250],
  ["M9", 81.496, 226.250],
  ["M9", 81.496, 228.250],
  ["M9", 81.496, 230.250],
  ["M9", 81.496, 232.250],
  ["M9", 81.496, 234.250],
  ["M9", 81.496, 236.250],
  ["M9", 81.496, 238.250],
  ["M9", 81.496, 276.250],
  ["M9", 81.496, 278.250],
  ["M9", 81.496, 280.250],
  ["M9", 81.496, 282.250],
  ["M9", 81.496, 284.250],
  ["M9", 81.496, 286.250],
  ["M9", 81.496, 288.250],
  ["M9", 81.496, 326.250],
  ["M9", 81.496, 328.250],
  ["M9", 81.496, 330.250],
  ["M9", 81.496, 332.250],
  ["M9", 81.496, 334.250],
  ["M9", 81.496, 336.250],
  ["M9", 81.496, 338.250],
  ["M9", 106.496, 3.250],
  ["M9", 106.496, 5.250],
  ["M9", 106.496, 7.250],
  ["M9", 106.496, 9.250],
  ["M9", 106.496, 11.250],
  ["M9", 106.496, 13.250],
  ["M9", 106.496, 51.250],
  ["M9", 106.496, 53.250],
  ["M9", 106.496, 55.250],
  ["M9", 106.496, 57.250],
  ["M9", 106.496, 59.250],
  ["M9", 106.496, 61.250],
  ["M9", 106.496, 63.250],
  ["M9", 106.496, 101.250],
  ["M9", 106.496, 103.250],
  ["M9", 106.496, 105.250],
  ["M9", 106.496, 107.250],
  ["M9", 106.496, 109.250],
  ["M9", 106.496, 111.250],
  ["M9", 106.496, 113.250],
  ["M9", 106.496, 151.250],
  ["M9", 106.496, 153.250],
  ["M9", 106.496, 155.250],
  ["M9", 106.496, 157.250],
  ["M9", 106.496, 159.250],
  ["M9", 106.496, 161.250],
  ["M9", 106.496, 163.250],
  ["M9", 106.496, 201.250],
  ["M9", 106.496, 203.250],
  ["M9", 106.496, 205.250],
  ["M9", 106.496, 207.250],
  ["M9", 106.496, 209.250],
  ["M9", 106.496, 211.250],
  ["M9", 106.496, 213.250],
  ["M9", 106.496, 251.250],
  ["M9", 106.496, 253.250],
  ["M9", 106.496, 255.250],
  ["M9", 106.496, 257.250],
  ["M9", 106.496, 259.250],
  ["M9", 106.496, 261.250],
  ["M9", 106.496, 263.250],
  ["M9", 106.496, 301.250],
  ["M9", 106.496, 303.250],
  ["M9", 106.496, 305.250],
  ["M9", 106.496, 307.250],
  ["M9", 106.496, 309.250],
  ["M9", 106.496, 311.250],
  ["M9", 106.496, 313.250],
  ["M9", 106.496, 351.250],
  ["M9", 106.496, 353.250],
  ["M9", 131.496, 26.250],
  ["M9", 131.496, 28.250],
  ["M9", 131.496, 30.250],
  ["M9", 131.496, 32.250],
  ["M9", 131.496, 34.250],
  ["M9", 131.496, 36.250],
  ["M9", 131.496, 38.250],
  ["M9", 131.496, 76.250],
  ["M9", 131.496, 78.250],
  ["M9", 131.496, 80.250],
  ["M9", 131.496, 82.250],
  ["M9", 131.496, 84.250],
  ["M9", 131.496, 86.250],
  ["M9", 131.496, 88.250],
  ["M9", 131.496, 126.250],
  ["M9", 131.496, 128.250],
  ["M9", 131.496, 130.250],
  ["M9", 131.496, 132.250],
  ["M9", 131.496, 134.250],
  ["M9", 131.496, 136.250],
  ["M9", 131.496, 138.250],
  ["M9", 131.496, 176.250],
  ["M9", 131.496, 178.250],
  ["M9", 131.496, 180.250],
  ["M9", 131.496, 182.250],
  ["M9", 131.496, 184.250],
  ["M9", 131.496, 186.250],
  ["M9", 131.496, 188.250],
  ["M9", 131.496, 226.250],
  ["M9", 131.496, 228.250],
  ["M9", 131.496, 230.250],
  ["M9", 131.496, 232.250],
  ["M9", 131.496, 234.250],
  ["M9", 131.496, 236.250],
  ["M9", 131.496, 238.250],
  ["M9", 131.496, 276.250],
  ["M9", 131.496, 278.250],
  ["M9", 131.496, 280.250],
  ["M9", 131.496, 282.250],
  ["M9", 131.496, 284.250],
  ["M9", 131.496, 286.250],
  ["M9", 131.496, 288.250],
  ["M9", 131.496, 326.250],
  ["M9", 131.496, 328.250],
  ["M9", 131.496, 330.250],
  ["M9", 131.496, 332.250],
  ["M9", 131.496, 334.250],
  ["M9", 131.496, 336.250],
  ["M9", 131.496, 338.250],
  ["M9", 156.496, 3.250],
  ["M9", 156.496, 5.250],
  ["M9", 156.496, 7.250],
  ["M9", 156.496, 9.250],
  ["M9", 156.496, 11.250],
  ["M9", 156.496, 13.250],
  ["M9", 156.496, 51.250],
  ["M9", 156.496, 53.250],
  ["M9", 156.496, 55.250],
  ["M9", 156.496, 57.250],
  ["M9", 156.496, 59.250],
  ["M9", 156.496, 61.250],
  ["M9", 156.496, 63.250],
  ["M9", 156.496, 101.250],
  ["M9", 156.496, 103.250],
  ["M9", 156.496, 105.250],
  ["M9", 156.496, 107.250],
  ["M9", 156.496, 109.250],
  ["M9", 156.496, 111.250],
  ["M9", 156.496, 113.250],
  ["M9", 156.496, 151.250],
  ["M9", 156.496, 153.250],
  ["M9", 156.496, 155.250],
  ["M9", 156.496, 157.250],
  ["M9", 156.496, 159.250],
  ["M9", 156.496, 161.250],
  ["M9", 156.496, 163.250],
  ["M9", 156.496, 201.250],
  ["M9", 156.496, 203.250],
  ["M9", 156.496, 205.250],
  ["M9", 156.496, 207.250],
  ["M9", 156.496, 209.250],
  ["M9", 156.496, 211.250],
  ["M9", 156.496, 213.250],
  ["M9", 156.496, 251.250],
  ["M9", 156.496, 253.250],
  ["M9", 156.496, 255.250],
  ["M9", 156.496, 257.250],
  ["M9", 156.496, 259.250],
  ["M9", 156.496, 261.250],
  ["M9", 156.496, 263.250],
  ["M9", 156.496, 301.250],
  ["M9", 156.496, 303.250],
  ["M9", 156.496, 305.250],
  ["M9", 156.496, 307.250],
  ["M9", 156.496, 309.250],
  ["M9", 156.496, 311.250],
  ["M9", 156.496, 313.250],
  ["M9", 156.496, 351.250],
  ["M9", 156.496, 353.250],
  ["M9", 181.496, 26.250],
  ["M9", 181.496, 28.250],
  ["M9", 181.496, 30.250],
  ["M9", 181.496, 32.250],
  ["M9", 181.496, 34.250],
  ["M9", 181.496, 36.250],
  ["M9", 181.496, 38.250],
  ["M9", 181.496, 76.250],
  ["M9", 181.496, 78.250],
  ["M9", 181.496, 80.250],
  ["M9", 181.496, 82.250],
  ["M9", 181.496, 84.250],
  ["M9", 181.496, 86.250],
  ["M9", 181.496, 88.250],
  ["M9", 181.496, 126.250],
  ["M9", 181.496, 128.250],
  ["M9", 181.496, 130.250],
  ["M9", 181.496, 132.250],
  ["M9", 181.496, 134.250],
  ["M9", 181.496, 136.250],
  ["M9", 181.496, 138.250],
  ["M9", 181.496, 176.250],
  ["M9", 181.496, 178.250],
  ["M9", 181.496, 180.250],
  ["M9", 181.496, 182.250],
  ["M9", 181.496, 184.250],
  ["M9", 181.496, 186.250],
  ["M9", 181.496, 188.250],
  ["M9", 181.496, 226.250],
  ["M9", 181.496, 228.250],
  ["M9", 181.496, 230.250],
  ["M9", 181.496, 232.250],
  ["M9", 181.496, 234.250],
  ["M9", 181.496, 236.250],
  ["M9", 181.496, 238.250],
  ["M9", 181.496, 276.250],
  ["M9", 181.496, 278.250],
  ["M9", 181.496, 280.250],
  ["M9", 181.496, 282.250],
  ["M9", 181.496, 284.250],
  ["M9", 181.496, 286.250],
  ["M9", 181.496, 288.250],
  ["M9", 181.496, 326.250],
  ["M9", 181.496, 328.250],
  ["M9", 181.496, 330.250],
  ["M9", 181.496, 332.250],
  ["M9", 181.496, 334.250],
  ["M9", 181.496, 336.250],
  ["M9", 181.496, 338.250],
  ["M9", 206.496, 3.250],
  ["M9", 206.496, 5.250],
  ["M9", 206.496, 7.250],
  ["M9", 206.496, 9.250],
  ["M9", 206.496, 11.250],
  ["M9", 206.496, 13.250],
  ["M9", 206.496, 51.250],
  ["M9", 206.496, 53.250],
  ["M9", 206.496, 55.250],
  ["M9", 206.496, 57.250],
  ["M9", 206.496, 59.250],
  ["M9", 206.496, 61.250],
  ["M9", 206.496, 63.250],
  ["M9", 206.496, 101.250],
  ["M9", 206.496, 103.250],
  ["M9", 206.496, 105.250],
  ["M9", 206.496, 107.250],
  ["M9", 206.496, 109.250],
  ["M9", 206.496, 111.250],
  ["M9", 206.496, 113.250],
  ["M9", 206.496, 151.250],
  ["M9", 206.496, 153.250],
  ["M9", 206.496, 155.250],
  ["M9", 206.496, 157.250],
  ["M9", 206.496, 159.250],
  ["M9", 206.496, 161.250],
  ["M9", 206.496, 163.250],
  ["M9", 206.496, 201.250],
  ["M9", 206.496, 203.250],
  ["M9", 206.496, 205.250],
  ["M9", 206.496, 207.250],
  ["M9", 206.496, 209.250],
  ["M9", 206.496, 211.250],
  ["M9", 206.496, 213.250],
  ["M9", 206.496, 251.250],
  ["M9", 206.496, 253.250],
  ["M9", 206.496, 255.250],
  ["M9", 206.496, 257.250],
  ["M9", 206.496, 259.250],
  ["M9", 206.496, 261.250],
  ["M9", 206.496, 263.250],
  ["M9", 206.496, 301.250],
  ["M9", 206.496, 303.250],
  ["M9", 206.496, 305.250],
  ["M9", 206.496, 307.250],
  ["M9", 206.496, 309.250],
  ["M9", 206.496, 311.250],
  ["M9", 206.496, 313.250],
  ["M9", 206.496, 351.250],
  ["M9", 206.496, 353.250],
  ["M9", 231.496, 26.250],
  ["M9", 231.496, 28.250],
  ["M9", 231.496, 30.250],
  ["M9", 231.496, 32.250],
  ["M9", 231.496, 34.250],
  ["M9", 231.496, 36.250],
  ["M9", 231.496, 38.250],
  ["M9", 231.496, 76.250],
  ["M9", 231.496, 78.250],
  ["M9", 231.496, 80.250],
  ["M9", 231.496, 82.250],
  ["M9", 231.496, 84.250],
  ["M9", 231.496, 86.250],
  ["M9", 231.496, 88.250],
  ["M9", 231.496, 126.250],
  ["M9", 231.496, 128.250],
  ["M9", 231.496, 130.250],
  ["M9", 231.496, 132.250],
  ["M9", 231.496, 134.250],
  ["M9", 231.496, 136.250],
  ["M9", 231.496, 138.250],
  ["M9", 231.496, 176.250],
  ["M9", 231.496, 178.250],
  ["M9", 231.496, 180.250],
  ["M9", 231.496, 182.250],
  ["M9", 231.496, 184.250],
  ["M9", 231.496, 186.250],
  ["M9", 231.496, 188.250],
  ["M9", 231.496, 226.250],
  ["M9", 231.496, 228.250],
  ["M9", 231.496, 230.250],
  ["M9", 231.496, 232.250],
  ["M9", 231.496, 234.250],
  ["M9", 231.496, 236.250],
  ["M9", 231.496, 238.250],
  ["M9", 231.496, 276.250],
  ["M9", 231.496, 278.250],
  ["M9", 231.496, 280.250],
  ["M9", 231.496, 282.250],
  ["M9", 231.496, 284.250],
  ["M9", 231.496, 286.250],
  ["M9", 231.496, 288.250],
  ["M9", 231.496, 326.250],
  ["M9", 231.496, 328.250],
  ["M9", 231.496, 330.250],
  ["M9", 231.496, 332.250],
  ["M9", 231.496, 334.250],
  ["M9", 231.496, 336.250],
  ["M9", 231.496, 338.250],
  ["M9", 256.496, 3.250],
  ["M9", 256.496, 5.250],
  ["M9", 256.496, 7.250],
  ["M9", 256.496, 9.250],
  ["M9", 256.496, 11.250],
  ["M9", 256.496, 13.250],
  ["M9", 256.496, 51.250],
  ["M9", 256.496, 53.250],
  ["M9", 256.496, 55.250],
  ["M9", 256.496, 57.250],
  ["M9", 256.496, 59.250],
  ["M9", 256.496, 61.250],
  ["M9", 256.496, 63.250],
  ["M9", 256.496, 101.250],
  ["M9", 256.496, 103.250],
  ["M9", 256.496, 105.250],
  ["M9", 256.496, 107.250],
  ["M9", 256.496, 109.250],
  ["M9", 256.496, 111.250],
  ["M9", 256.496, 113.250],
  ["M9", 256.496, 151.250],
  ["M9", 256.496, 153.250],
  ["M9", 256.496, 155.250],
  ["M9", 256.496, 157.250],
  ["M9", 256.496, 159.250],
  ["M9", 256.496, 161.250],
  ["M9", 256.496, 163.250],
  ["M9", 256.496, 201.250],
  ["M9", 256.496, 203.250],
  ["M9", 256.496, 205.250],
  ["M9", 256.496, 207.250],
  ["M9", 256.496, 209.250],
  ["M9", 256.496, 211.250],
  ["M9", 256.496, 213.250],
  ["M9", 256.496, 251.250],
  ["M9", 256.496, 253.250],
  ["M9", 256.496, 255.250],
  ["M9", 256.496, 257.250],
  ["M9", 256.496, 259.250],
  ["M9", 256.496, 261.250],
  ["M9", 256.496, 263.250],
  ["M9", 256.496, 301.250],
  ["M9", 256.496, 303.250],
  ["M9", 256.496, 305.250],
  ["M9", 256.496, 307.250],
  ["M9", 256.496, 309.250],
  ["M9", 256.496, 311.250],
  ["M9", 256.496, 313.250],
  ["M9", 256.496, 351.250],
  ["M9", 256.496, 353.250],
  ["M9", 281.496, 26.250],
  ["M9", 281.496, 28.250],
  ["M9", 281.496, 30.250],
  ["M9", 281.496, 32.250],
  ["M9", 281.496, 34.250],
  ["M9", 281.496, 36.250],
  ["M9", 281.496, 38.250],
  ["M9", 281.496, 76.250],
  ["M9", 281.496, 78.250],
  ["M9", 281.496, 80.250],
  ["M9", 281.496, 82.250],
  ["M9", 281.496, 84.250],
  ["M9", 281.496, 86.250],
  ["M9", 281.496, 88.250],
  ["M9", 281.496, 126.250],
  ["M9", 281.496, 128.250],
  ["M9", 281.496, 130.250],
  ["M9", 281.496, 132.250],
  ["M9", 281.496, 134.250],
  ["M9", 281.496, 136.250],
  ["M9", 281.496, 138.250],
  ["M9", 281.496, 176.250],
  ["M9", 281.496, 178.250],
  ["M9", 281.496, 180.250],
  ["M9", 281.496, 182.250],
  ["M9", 281.496, 184.250],
  ["M9", 281.496, 186.250],
  ["M9", 281.496, 188.250],
  ["M9", 281.496, 226.250],
  ["M9", 281.496, 228.250],
  ["M9", 281.496, 230.250],
  ["M9", 281.496, 232.250],
  ["M9", 281.496, 234.250],
  ["M9", 281.496, 236.250],
  ["M9", 281.496, 238.250],
  ["M9", 281.496, 276.250],
  ["M9", 281.496, 278.250],
  ["M9", 281.496, 280.250],
  ["M9", 281.496, 282.250],
  ["M9", 281.496, 284.250],
  ["M9", 281.496, 286.250],
  ["M9", 281.496, 288.250],
  ["M9", 281.496, 326.250],
  ["M9", 281.496, 328.250],
  ["M9", 281.496, 330.250],
  ["M9", 281.496, 332.250],
  ["M9", 281.496, 334.250],
  ["M9", 281.496, 336.250],
  ["M9", 281.496, 338.250],
  ["M9", 306.496, 3.250],
  ["M9", 306.496, 5.250],
  ["M9", 306.496, 7.250],
  ["M9", 306.496, 9.250],
  ["M9", 306.496, 11.250],
  ["M9", 306.496, 13.250],
  ["M9", 306.496, 51.250],
  ["M9", 306.496, 53.250],
  ["M9", 306.496, 55.250],
  ["M9", 306.496, 57.250],
  ["M9", 306.496, 59.250],
  ["M9", 306.496, 61.250],
  ["M9", 306.496, 63.250],
  ["M9", 306.496, 101.250],
  ["M9", 306.496, 103.250],
  ["M9", 306.496, 105.250],
  ["M9", 306.496, 107.250],
  ["M9", 306.496, 109.250],
  ["M9", 306.496, 111.250],
  ["M9", 306.496, 113.250],
  ["M9", 306.496, 151.250],
  ["M9", 306.496, 153.250],
  ["M9", 306.496, 155.250],
  ["M9", 306.496, 157.250],
  ["M9", 306.496, 159.250],
  ["M9", 306.496, 161.250],
  ["M9", 306.496, 163.250],
  ["M9", 306.496, 201.250],
  ["M9", 306.496, 203.250],
  ["M9", 306.496, 205.250],
  ["M9", 306.496, 207.250],
  ["M9", 306.496, 209.250],
  ["M9", 306.496, 211.250],
  ["M9", 306.496, 213.250],
  ["M9", 306.496, 251.250],
  ["M9", 306.496, 253.250],
  ["M9", 306.496, 255.250],
  ["M9", 306.496, 257.250],
  ["M9", 306.496, 259.250],
  ["M9", 306.496, 261.250],
  ["M9", 306.496, 263.250],
  ["M9", 306.496, 301.250],
  ["M9", 306.496, 303.250],
  ["M9", 306.496, 305.250],
  ["M9", 306.496, 307.250],
  ["M9", 306.496, 309.250],
  ["M9", 306.496, 311.250],
  ["M9", 306.496, 313.250],
  ["M9", 306.496, 351.250],
  ["M9", 306.496, 353.250],
  ["M9", 331.496, 26.250],
  ["M9", 331.496, 28.250],
  ["M9", 331.496, 30.250],
  ["M9", 331.496, 32.250],
  ["M9", 331.496, 34.250],
  ["M9", 331.496, 36.250],
  ["M9", 331.496, 38.250],
  ["M9", 331.496, 76.250],
  ["M9", 331.496, 78.250],
  ["M9", 331.496, 80.250],
  ["M9", 331.496, 82.250],
  ["M9", 331.496, 84.250],
  ["M9", 331.496, 86.250],
  ["M9", 331.496, 88.250],
  ["M9", 331.496, 126.250],
  ["M9", 331.496, 128.250],
  ["M9", 331.496, 130.250],
  ["M9", 331.496, 132.250],
  ["M9", 331.496, 134.250],
  ["M9", 331.496, 136.250],
  ["M9", 331.496, 138.250],
  ["M9", 331.496, 176.250],
  ["M9", 331.496, 178.250],
  ["M9", 331.496, 180.250],
  ["M9", 331.496, 182.250],
  ["M9", 331.496, 184.250],
  ["M9", 331.496, 186.250],
  ["M9", 331.496, 188.250],
  ["M9", 331.496, 226.250],
  ["M9", 331.496, 228.250],
  ["M9", 331.496, 230.250],
  ["M9", 331.496, 232.250],
  ["M9", 331.496, 234.250],
  ["M9", 331.496, 236.250],
  ["M9", 331.496, 238.250],
  ["M9", 331.496, 276.250],
  ["M9", 331.496, 278.250],
  ["M9", 331.496, 280.250],
  ["M9", 331.496, 282.250],
  ["M9", 331.496, 284.250],
  ["M9", 331.496, 286.250],
  ["M9", 331.496, 288.250],
  ["M9", 331.496, 326.250],
  ["M9", 331.496, 328.250],
  ["M9", 331.496, 330.250],
  ["M9", 331.496, 332.250],
  ["M9", 331.496, 334.250],
  ["M9", 331.496, 336.250],
  ["M9", 331.496, 338.250],
  ["M9", 356.496, 3.250],
  ["M9", 356.496, 5.250],
  ["M9", 356.496, 7.250],
  ["M9", 356.496, 9.250],
  ["M9", 356.496, 11.250],
  ["M9", 356.496, 13.250],
  ["M9", 356.496, 51.250],
  ["M9", 356.496, 53.250],
  ["M9", 356.496, 55.250],
  ["M9", 356.496, 57.250],
  ["M9", 356.496, 59.250],
  ["M9", 356.496, 61.250],
  ["M9", 356.496, 63.250],
  ["M9", 356.496, 101.250],
  ["M9", 356.496, 103.250],
  ["M9", 356.496, 105.250],
  ["M9", 356.496, 107.250],
  ["M9", 356.496, 109.250],
  ["M9", 356.496, 111.250],
  ["M9", 356.496, 113.250],
  ["M9", 356.496, 151.250],
  ["M9", 356.496, 153.250],
  ["M9", 356.496, 155.250],
  ["M9", 356.496, 157.250],
  ["M9", 356.496, 159.250],
  ["M9", 356.496, 161.250],
  ["M9", 356.496, 163.250],
  ["M9", 356.496, 201.250],
  ["M9", 356.496, 203.250],
  ["M9", 356.496, 205.250],
  ["M9", 356.496, 207.250],
  ["M9", 356.496, 209.250],
  ["M9", 356.496, 211.250],
  ["M9", 356.496, 213.250],
  ["M9", 356.496, 251.250],
  ["M9", 356.496, 253.250],
  ["M9", 356.496, 255.250],
  ["M9", 356.496, 257.250],
  ["M9", 356.496, 259.250],
  ["M9", 356.496, 261.250],
  ["M9", 356.496, 263.250],
  ["M9", 356.496, 301.250],
  ["M9", 356.496, 303.250],
  ["M9", 356.496, 305.250],
  ["M9", 356.496, 307.250],
  ["M9", 356.496, 309.250],
  ["M9", 356.496, 311.250],
  ["M9", 356.496, 313.250],
  ["M9", 356.496, 351.250],
  ["M9", 356.496, 353.250],
]
sources.VSS = [
  ["M9", 11.696, 26.250],
  ["M9", 11.696, 28.250],
  ["M9", 11.696, 30.250],
  ["M9", 11.696, 32.250],
  ["M9", 11.696, 34.250],
  ["M9", 11.696, 36.250],
  ["M9", 11.696, 38.250],
  ["M9", 11.696, 76.250],
  ["M9", 11.696, 78.250],
  ["M9", 11.696, 80.250],
  ["M9", 11.696, 82.250],
  ["M9", 11.696, 84.250],
  ["M9", 11.696, 86.250],
  ["M9", 11.696, 88.250],
  ["M9", 11.696, 126.250],
  ["M9", 11.696, 128.250],
  ["M9", 11.696, 130.250],
  ["M9", 11.696, 132.250],
  ["M9", 11.696, 134.250],
  ["M9", 11.696, 136.250],
  ["M9", 11.696, 138.250],
  ["M9", 11.696, 176.250],
  ["M9", 11.696, 178.250],
  ["M9", 11.696, 180.250],
  ["M9", 11.696, 182.250],
  ["M9", 11.696, 184.250],
  ["M9", 11.696, 186.250],
  ["M9", 11.696, 188.250],
  ["M9", 11.696, 226.250],
  ["M9", 11.696, 228.250],
  ["M9", 11.696, 230.250],
  ["M9", 11.696, 232.250],
  ["M9", 11.696, 234.250],
  ["M9", 11.696, 236.250],
  ["M9", 11.696, 238.250],
  ["M9", 11.696, 276.250],
  ["M9", 11.696, 278.250],
  ["M9", 11.696, 280.250],
  ["M9", 11.696, 282.250],
  ["M9", 11.696, 284.250],
  ["M9", 11.696, 286.250],
  ["M9", 11.696, 288.250],
  ["M9", 11.696, 326.250],
  ["M9", 11.696, 328.250],
  ["M9", 11.696, 330.250],
  ["M9", 11.696, 332.250],
  ["M9", 11.696, 334.250],
  ["M9", 11.696, 336.250],
  ["M9", 11.696, 338.250],
  ["M9", 36.696, 9.250],
  ["M9", 36.696, 11.250],
  ["M9", 36.696, 13.250],
  ["M9", 36.696, 51.250],
  ["M9", 36.696, 53.250],
  ["M9", 36.696, 55.250],
  ["M9", 36.696, 57.250],
  ["M9", 36.696, 59.250],
  ["M9", 36.696, 61.250],
  ["M9", 36.696, 63.250],
  ["M9", 36.696, 101.250],
  ["M9", 36.696, 103.250],
  ["M9", 36.696, 105.250],
  ["M9", 36.696, 107.250],
  ["M9", 36.696, 109.250],
  ["M9", 36.696, 111.250],
  ["M9", 36.696, 113.250],
  ["M9", 36.696, 151.250],
  ["M9", 36.696, 153.250],
  ["M9", 36.696, 155.250],
  ["M9", 36.696, 157.250],
  ["M9", 36.696, 159.250],
  ["M9", 36.696, 161.250],
  ["M9", 36.696, 163.250],
  ["M9", 36.696, 201.250],
  ["M9", 36.696, 203.250],
  ["M9", 36.696, 205.250],
  ["M9", 36.696, 207.250],
  ["M9", 36.696, 209.250],
  ["M9", 36.696, 211.250],
  ["M9", 36.696, 213.250],
  ["M9", 36.696, 251.250],
  ["M9", 36.696, 253.250],
  ["M9", 36.696, 255.250],
  ["M9", 36.696, 257.250],
  ["M9", 36.696, 259.250],
  ["M9", 36.696, 261.250],
  ["M9", 36.696, 263.250],
  ["M9", 36.696, 301.250],
  ["M9", 36.696, 303.250],
  ["M9", 36.696, 305.250],
  ["M9", 36.696, 307.250],
  ["M9", 36.696, 309.250],
  ["M9", 36.696, 311.250],
  ["M9", 36.696, 313.250],
  ["M9", 36.696, 351.250],
  ["M9", 36.696, 353.250],
  ["M9", 36.696, 355.250],
  ["M9", 36.696, 357.250],
  ["M9", 36.696, 359.250],
  ["M9", 61.696, 26.250],
  ["M9", 61.696, 28.250],
  ["M9", 61.696, 30.250],
  ["M9", 61.696, 32.250],
  ["M9", 61.696, 34.250],
  ["M9", 61.696, 36.250],
  ["M9", 61.696, 38.250],
  ["M9", 61.696, 76.250],
  ["M9", 61.696, 78.250],
  ["M9", 61.696, 80.250],
  ["M9", 61.696, 82.250],
  ["M9", 61.696, 84.250],
  ["M9", 61.696, 86.250],
  ["M9", 61.696, 88.250],
  ["M9", 61.696, 126.250],
  ["M9", 61.696, 128.250],
  ["M9", 61.696, 130.250],
  ["M9", 61.696, 132.250],
  ["M9", 61.696, 134.250],
  ["M9", 61.696, 136.250],
  ["M9", 61.696, 138.250],
  ["M9", 61.696, 176.250],
  ["M9", 61.696, 178.250],
  ["M9", 61.696, 180.250],
  ["M9", 61.696, 182.250],
  ["M9", 61.696, 184.250],
  ["M9", 61.696, 186.250],
  ["M9", 61.696, 188.250],
  ["M9", 61.696, 226.250],
  ["M9", 61.696, 228.250],
  ["M9", 61.696, 230.250],
  ["M9", 61.696, 232.250],
  ["M9", 61.696, 234.250],
  ["M9", 61.696, 236.250],
  ["M9", 61.696, 238.250],
  ["M9", 61.696, 276.250],
  ["M9", 61.696, 278.250],
  ["M9", 61.696, 280.250],
  ["M9", 61.696, 282.250],
  ["M9", 61.696, 284.250],
  ["M9", 61.696, 286.250],
  ["M9", 61.696, 288.250],
  ["M9", 61.696, 326.250],
  ["M9", 61.696, 328.250],
  ["M9", 61.696, 330.250],
  ["M9", 61.696, 332.250],
  ["M9", 61.696, 334.250],
  ["M9", 61.696, 336.250],
  ["M9", 61.696, 338.250],
  ["M9", 86.696, 9.250],
  ["M9", 86.696, 11.250],
  ["M9", 86.696, 13.250],
  ["M9", 86.696, 51.250],
  ["M9", 86.696, 53.250],
  ["M9", 86.696, 55.250],
  ["M9", 86.696, 57.250],
  ["M9", 86.696, 59.250],
  ["M9", 86.696, 61.250],
  ["M9", 86.696, 63.250],
  ["M9", 86.696, 101.250],
  ["M9", 86.696, 103.250],
  ["M9", 86.696, 105.250],
  ["M9", 86.696, 107.250],
  ["M9", 86.696, 109.250],
  ["M9", 86.696, 111.250],
  ["M9", 86.696, 113.250],
  ["M9", 86.696, 151.250],
  ["M9", 86.696, 153.250],
  ["M9", 86.696, 155.250],
  ["M9", 86.696, 157.250],
  ["M9", 86.696, 159.250],
  ["M9", 86.696, 161.250],
  ["M9", 86.696, 163.250],
  ["M9", 86.696, 201.250],
  ["M9", 86.696, 203.250],
  ["M9", 86.696, 205.250],
  ["M9", 86.696, 207.250],
  ["M9", 86.696, 209.250],
  ["M9", 86.696, 211.250],
  ["M9", 86.696, 213.250],
  ["M9", 86.696, 251.250],
  ["M9", 86.696, 253.250],
  ["M9", 86.696, 255.250],
  ["M9", 86.696, 257.250],
  ["M9", 86.696, 259.250],
  ["M9", 86.696, 261.250],
  ["M9", 86.696, 263.250],
  ["M9", 86.696, 301.250],
  ["M9", 86.696, 303.250],
  ["M9", 86.696, 305.250],
  ["M9", 86.696, 307.250],
  ["M9", 86.696, 309.250],
  ["M9", 86.696, 311.250],
  ["M9", 86.696, 313.250],
  ["M9", 86.696, 351.250],
  ["M9", 86.696, 353.250],
  ["M9", 86.696, 355.250],
  ["M9", 86.696, 357.250],
  ["M9", 86.696, 359.250],
  ["M9", 111.696, 26.250],
  ["M9", 111.696, 28.250],
  ["M9", 111.696, 30.250],
  ["M9", 111.696, 32.250],
  ["M9", 111.696, 34.250],
  ["M9", 111.696, 36.250],
  ["M9", 111.696, 38.250],
  ["M9", 111.696, 76.250],
  ["M9", 111.696, 78.250],
  ["M9", 111.696, 80.250],
  ["M9", 111.696, 82.250],
  ["M9", 111.696, 84.250],
  ["M9", 111.696, 86.250],
  ["M9", 111.696, 88.250],
  ["M9", 111.696, 126.250],
  ["M9", 111.696, 128.250],
  ["M9", 111.696, 130.250],
  ["M9", 111.696, 132.250],
  ["M9", 111.696, 134.250],
  ["M9", 111.696, 136.250],
  ["M9", 111.696, 138.250],
  ["M9", 111.696, 176.250],
  ["M9", 111.696, 178.250],
  ["M9", 111.696, 180.250],
  ["M9", 111.696, 182.250],
  ["M9", 111.696, 184.250],
  ["M9", 111.696, 186.250],
  ["M9", 111.696, 188.250],
  ["M9", 111.696, 226.250],
  ["M9", 111.696, 228.250],
  ["M9", 111.696, 230.250],
  ["M9", 111.696, 232.250],
  ["M9", 111.696, 234.250],
  ["M9", 111.696, 236.250],
  ["M9", 111.696, 238.250],
  ["M9", 111.696, 276.250],
  ["M9", 111.696, 278.250],
  ["M9", 111.696, 280.250],
  ["M9", 111.696, 282.250],
  ["M9", 111.696, 284.250],
  ["M9", 111.696, 286.250],
  ["M9", 111.696, 288.250],
  ["M9", 111.696, 326.250],
  ["M9", 111.696, 328.250],
  ["M9", 111.696, 330.250],
  ["M9", 111.696, 332.250],
  ["M9", 111.696, 334.250],
  ["M9", 111.696, 336.250],
  ["M9", 111.696, 338.250],
  ["M9", 136.696, 9.250],
  ["M9", 136.696, 11.250],
  ["M9", 136.696, 13.250],
  ["M9", 136.696, 51.250],
  ["M9", 136.696, 53.250],
  ["M9", 136.696, 55.250],
  ["M9", 136.696, 57.250],
  ["M9", 136.696, 59.250],
  ["M9", 136.696, 61.250],
  ["M9", 136.696, 63.250],
  ["M9", 136.696, 101.250],
  ["M9", 136.696, 103.250],
  ["M9", 136.696, 105.250],
  ["M9", 136.696, 107.250],
  ["M9", 136.696, 109.250],
  ["M9", 136.696, 111.250],
  ["M9", 136.696, 113.250],
  ["M9", 136.696, 151.250],
  ["M9", 136.696, 153.250],
  ["M9", 136.696, 155.250],
  ["M9", 136.696, 157.250],
  ["M9", 136.696, 159.250],
  ["M9", 136.696, 161.250],
  ["M9", 136.696, 163.250],
  ["M9", 136.696, 201.250],
  ["M9", 136.696, 203.250],
  ["M9", 136.696, 205.250],
  ["M9", 136.696, 207.250],
  ["M9", 136.696, 209.250],
  ["M9", 136.696, 211.250],
  ["M9", 136.696, 213.250],
  ["M9", 136.696, 251.250],
  ["M9", 136.696, 253.250],
  ["M9", 136.696, 255.250],
  ["M9", 136.696, 257.250],
  ["M9", 136.696, 259.250],
  ["M9", 136.696, 261.250],
  ["M9", 136.696, 263.250],
  ["M9", 136.696, 301.250],
  ["M9", 136.696, 303.250],
  ["M9", 136.696, 305.250],
  ["M9", 136.696, 307.250],
  ["M9", 136.696, 309.250],
  ["M9", 136.696, 311.250],
  ["M9", 136.696, 313.250],
  ["M9", 136.696, 351.250],
  ["M9", 136.696, 353.250],
  ["M9", 136.696, 355.250],
  ["M9", 136.696, 357.250],
  ["M9", 136.696, 359.250],
  ["M9", 161.696, 26.250],
  ["M9", 161.696, 28.250],
  ["M9", 161.696, 30.250],
  ["M9", 161.696, 32.250],
  ["M9", 161.696, 34.250],
  ["M9", 161.696, 36.250],
  ["M9", 161.696, 38.250],
  ["M9", 161.696, 76.250],
  ["M9", 161.696, 78.250],
  ["M9", 161.696, 80.250],
  ["M9", 161.696, 82.250],
  ["M9", 161.696, 84.250],
  ["M9", 161.696, 86.250],
  ["M9", 161.696, 88.250],
  ["M9", 161.696, 126.250],
  ["M9", 161.696, 128.250],
  ["M9", 161.696, 130.250],
  ["M9", 161.696, 132.250],
  ["M9", 161.696, 134.250],
  ["M9", 161.696, 136.250],
  ["M9", 161.696, 138.250],
  ["M9", 161.696, 176.250],
  ["M9", 161.696, 178.250],
  ["M9", 161.696, 180.250],
  ["M9", 161.696, 182.250],
  ["M9", 161.696, 184.250],
  ["M9", 161.696, 186.250],
  ["M9", 161.696, 188.250],
  ["M9", 161.696, 226.250],
  ["M9", 161.696, 228.250],
  ["M9", 161.696, 230.250],
  ["M9", 161.696, 232.250],
  ["M9", 161.696, 234.250],
  ["M9", 161.696, 236.250],
  ["M9", 161.696, 238.250],
  ["M9", 161.696, 276.250],
  ["M9", 161.696, 278.250],
  ["M9", 161.696, 280.250],
  ["M9", 161.696, 282.250],
  ["M9", 161.696, 284.250],
  ["M9", 161.696, 286.250],
  ["M9", 161.696, 288.250],
  ["M9", 161.696, 326.250],
  ["M9", 161.696, 328.250],
  ["M9", 161.696, 330.250],
  ["M9", 161.696, 332.250],
  ["M9", 161.696, 334.250],
  ["M9", 161.696, 336.250],
  ["M9", 161.696, 338.250],
  ["M9", 186.696, 9.250],
  ["M9", 186.696, 11.250],
  ["M9", 186.696, 13.250],
  ["M9", 186.696, 51.250],
  ["M9", 186.696, 53.250],
  ["M9", 186.696, 55.250],
  ["M9", 186.696, 57.250],
  ["M9", 186.696, 59.250],
  ["M9", 186.696, 61.250],
  ["M9", 186.696, 63.250],
  ["M9", 186.696, 101.250],
  ["M9", 186.696, 103.250],
  ["M9", 186.696, 105.250],
  ["M9", 186.696, 107.250],
  ["M9", 186.696, 109.250],
  ["M9", 186.696, 111.250],
  ["M9", 186.696, 113.250],
  ["M9", 186.696, 151.250],
  ["M9", 186.696, 153.250],
  ["M9", 186.696, 155.250],
  ["M9", 186.696, 157.250],
  ["M9", 186.696, 159.250],
  ["M9", 186.696, 161.250],
  ["M9", 186.696, 163.250],
  ["M9", 186.696, 201.250],
  ["M9", 186.696, 203.250],
  ["M9", 186.696, 205.250],
  ["M9", 186.696, 207.250],
  ["M9", 186.696, 209.250],
  ["M9", 186.696, 211.250],
  ["M9", 186.696, 213.250],
  ["M9", 186.696, 251.250],
  ["M9", 186.696, 253.250],
  ["M9", 186.696, 255.250],
  ["M9", 186.696, 257.250],
  ["M9", 186.696, 259.250],
  ["M9", 186.696, 261.250],
  ["M9", 186.696, 263.250],
  ["M9", 186.696, 301.250],
  ["M9", 186.696, 303.250],
  ["M9", 186.696, 305.250],
  ["M9", 186.696, 307.250],
  ["M9", 186.696, 309.250],
  ["M9", 186.696, 311.250],
  ["M9", 186.696, 313.250],
  ["M9", 186.696, 351.250],
  ["M9", 186.696, 353.250],
  ["M9", 186.696, 355.250],
  ["M9", 186.696, 357.250],
  ["M9", 186.696, 359.250],
  ["M9", 211.696, 26.250],
  ["M9", 211.696, 28.250],
  ["M9", 211.696, 30.250],
  ["M9", 211.696, 32.250],
  ["M9", 211.696, 34.250],
  ["M9", 211.696, 36.250],
  ["M9", 211.696, 38.250],
  ["M9", 211.696, 76.250],
  ["M9", 211.696, 78.250],
  ["M9", 211.696, 80.250],
  ["M9", 211.696, 82.250],
  ["M9", 211.696, 84.250],
  ["M9", 211.696, 86.250],
  ["M9", 211.696, 88.250],
  ["M9", 211.696, 126.250],
  ["M9", 211.696, 128.250],
  ["M9", 211.696, 130.250],
  ["M9", 211.696, 132.250],
  ["M9", 211.696, 134.250],
  ["M9", 211.696, 136.250],
  ["M9", 211.696, 138.250],
  ["M9", 211.696, 176.250],
  ["M9", 211.696, 178.250],
  ["M9", 211.696, 180.250],
  ["M9", 211.696, 182.250],
  ["M9", 211.696, 184.250],
  ["M9", 211.696, 186.250],
  ["M9", 211.696, 188.250],
  ["M9", 211.696, 226.250],
  ["M9", 211.696, 228.250],
  ["M9", 211.696, 230.250],
  ["M9", 211.696, 232.250],
  ["M9", 211.696, 234.250],
  ["M9", 211.696, 236.250],
  ["M9", 211.696, 238.250],
  ["M9", 211.696, 276.250],
  ["M9", 211.696, 278.250],
  ["M9", 211.696, 280.250],
  ["M9", 211.696, 282.250],
  ["M9", 211.696, 284.250],
  ["M9", 211.696, 286.250],
  ["M9", 211.696, 288.250],
  ["M9", 211.696, 326.250],
  ["M9", 211.696, 328.250],
  ["M9", 211.696, 330.250],
  ["M9", 211.696, 332.250],
  ["M9", 211.696, 334.250],
  ["M9", 211.696, 336.250],
  ["M9", 211.696, 338.250],
  ["M9", 236.696, 9.250],
  ["M9", 236.696, 11.250],
  ["M9", 236.696, 13.250],
  ["M9", 236.696, 51.250],
  ["M9", 236.696, 53.250],
  ["M9", 236.696, 55.250],
  ["M9", 236.696, 57.250],
  ["M9", 236.696, 59.250],
  ["M9", 236.696, 61.250],
  ["M9", 236.696, 63.250],
  ["M9", 236.696, 101.250],
  ["M9", 236.696, 103.250],
  ["M9", 236.696, 105.250],
  ["M9", 236.696, 107.250],
  ["M9", 236.696, 109.250],
  ["M9", 236.696, 111.250],
  ["M9", 236.696, 113.250],
  ["M9", 236.696, 151.250],
  ["M9", 236.696, 153.250],
  ["M9", 236.696, 155.250],
  ["M9", 236.696, 157.250],
  ["M9", 236.696, 159.250],
  ["M9", 236.696, 161.250],
  ["M9", 236.696, 163.250],
  ["M9", 236.696, 201.250],
  ["M9", 236.696, 203.250],
  ["M9", 236.696, 205.250],
  ["M9", 236.696, 207.250],
  ["M9", 236.696, 209.250],
  ["M9", 236.696, 211.250],
  ["M9", 236.696, 213.250],
  ["M9", 236.696, 251.250],
  ["M9", 236.696, 253.250],
  ["M9", 236.696, 255.250],
  ["M9", 236.696, 257.250],
  ["M9", 236.696, 259.250],
  ["M9", 236.696, 261.250],
  ["M9", 236.696, 263.250],
  ["M9", 236.696, 301.250],
  ["M9", 236.696, 303.250],
  ["M9", 236.696, 305.250],
  ["M9", 236.696, 307.250],
  ["M9", 236.696, 309.250],
  ["M9", 236.696, 311.250],
  ["M9", 236.696, 313.250],
  ["M9", 236.696, 351.250],
  ["M9", 236.696, 353.250],
  ["M9", 236.696, 355.250],
  ["M9", 236.696, 357.250],
  ["M9", 236.696, 359.250],
  ["M9", 261.696, 26.250],
  ["M9", 261.696, 28.250],
  ["M9", 261.696, 30.250],
  ["M9", 261.696, 32.250],
  ["M9", 261.696, 34.250],
  ["M9", 261.696, 36.250],
  ["M9", 261.696, 38.250],
  ["M9", 261.696, 76.250],
  ["M9", 261.696, 78.250],
  ["M9", 261.696, 80.250],
  ["M9", 261.696, 82.250],
  ["M9", 261.696, 84.250],
  ["M9", 261.696, 86.250],
  ["M9", 261.696, 88.250],
  ["M9", 261.696, 126.250],
  ["M9", 261.696, 128.250],
  ["M9", 261.696, 130.250],
  ["M9", 261.696, 132.250],
  ["M9", 261.696, 134.250],
  ["M9", 261.696, 136.250],
  ["M9", 261.696, 138.250],
  ["M9", 261.696, 176.250],
  ["M9", 261.696, 178.250],
  ["M9", 261.696, 180.250],
  ["M9", 261.696, 182.250],
  ["M9", 261.696, 184.250],
  ["M9", 261.696, 186.250],
  ["M9", 261.696, 188.250],
  ["M9", 261.696, 226.250],
  ["M9", 261.696, 228.250],
  ["M9", 261.696, 230.250],
  ["M9", 261.696, 232.250],
  ["M9", 261.696, 234.250],
  ["M9", 261.696, 236.250],
  ["M9", 261.696, 238.250],
  ["M9", 261.696, 276.250],
  ["M9", 261.696, 278.250],
  ["M9", 261.696, 280.250],
  ["M9", 261.696, 282.250],
  ["M9", 261.696, 284.250],
  ["M9", 261.696, 286.250],
  ["M9", 261.696, 288.250],
  ["M9", 261.696, 326.250],
  ["M9", 261.696, 328.250],
  ["M9", 261.696, 330.250],
  ["M9", 261.696, 332.250],
  ["M9", 261.696, 334.250],
  ["M9", 261.696, 336.250],
  ["M9", 261.696, 338.250],
  ["M9", 286.696, 9.250],
  ["M9", 286.696, 11.250],
  ["M9", 286.696, 13.250],
  ["M9", 286.696, 51.250],
  ["M9", 286.696, 53.250],
  ["M9", 286.696, 55.250],
  ["M9", 286.696, 57.250],
  ["M9", 286.696, 59.250],
  ["M9", 286.696, 61.250],
  ["M9", 286.696, 63.250],
  ["M9", 286.696, 101.250],
  ["M9", 286.696, 103.250],
  ["M9", 286.696, 105.250],
  ["M9", 286.696, 107.250],
  ["M9", 286.696, 109.250],
  ["M9", 286.696, 111.250],
  ["M9", 286.696, 113.250],
  ["M9", 286.696, 151.250],
  ["M9", 286.696, 153.250],
  ["M9", 286.696, 155.250],
  ["M9", 286.696, 157.250],
  ["M9", 286.696, 159.250],
  ["M9", 286.696, 161.250],
  ["M9", 286.696, 163.250],
  ["M9", 286.696, 201.250],
  ["M9", 286.696, 203.250],
  ["M9", 286.696, 205.250],
  ["M9", 286.696, 207.250],
  ["M9", 286.696, 209.250],
  ["M9", 286.696, 211.250],
  ["M9", 286.696, 213.250],
  ["M9", 286.696, 251.250],
  ["M9", 286.696, 253.250],
  ["M9", 286.696, 255.250],
  ["M9", 286.696, 257.250],
  ["M9", 286.696, 259.250],
  ["M9", 286.696, 261.250],
  ["M9", 286.696, 263.250],
  ["M9", 286.696, 301.250],
  ["M9", 286.696, 303.250],
  ["M9", 286.696, 305.250],
  ["M9", 286.696, 307.250],
  ["M9", 286.696, 309.250],
  ["M9", 286.696, 311.250],
  ["M9", 286.696, 313.250],
  ["M9", 286.696, 351.250],
  ["M9", 286.696, 353.250],
  ["M9", 286.696, 355.250],
  ["M9", 286.696, 357.250],
  ["M9", 286.696, 359.250],
  ["M9", 311.696, 26.250],
  ["M9", 311.696, 28.250],
  ["M9", 311.696, 30.250],
  ["M9", 311.696, 32.250],
  ["M9", 311.696, 34.250],
  ["M9", 311.696, 36.250],
  ["M9", 311.696, 38.250],
  ["M9", 311.696, 76.250],
  ["M9", 311.696, 78.250],
  ["M9", 311.696, 80.250],
  ["M9", 311.696, 82.250],
  ["M9", 311.696, 84.250],
  ["M9", 311.696, 86.250],
  ["M9", 311.696, 88.250],
  ["M9", 311.696, 126.250],
  ["M9", 311.696, 128.250],
  ["M9", 311.696, 130.250],
  ["M9", 311.696, 132.250],
  ["M9", 311.696, 134.250],
  ["M9", 311.696, 136.250],
  ["M9", 311.696, 138.250],
  ["M9", 311.696, 176.250],
  ["M9", 311.696, 178.250],
  ["M9", 311.696, 180.250],
  ["M9", 311.696, 182.250],
  ["M9", 311.696, 184.250],
  ["M9", 311.696, 186.250],
  ["M9", 311.696, 188.250],
  ["M9", 311.696, 226.250],
  ["M9", 311.696, 228.250],
  ["M9", 311.696, 230.250],
  ["M9", 311.696, 232.250],
  ["M9", 311.696, 234.250],
  ["M9", 311.696, 236.250],
  ["M9", 311.696, 238.250],
  ["M9", 311.696, 276.250],
  ["M9", 311.696, 278.250],
  ["M9", 311.696, 280.250],
  ["M9", 311.696, 282.250],
  ["M9", 311.696, 284.250],
  ["M9", 311.696, 286.250],
  ["M9", 311.696, 288.250],
  ["M9", 311.696, 326.250],
  ["M9", 311.696, 328.250],
  ["M9", 311.696, 330.250],
  ["M9", 311.696, 332.250],
  ["M9", 311.696, 334.250],
  ["M9", 311.696, 336.250],
  ["M9", 311.696, 338.250],
  ["M9", 336.696, 9.250],
  ["M9", 336.696, 11.250],
  ["M9", 336.696, 13.250],
  ["M9", 336.696, 51.250],
  ["M9", 336.696, 53.250],
  ["M9", 336.696, 55.250],
  ["M9", 336.696, 57.250],
  ["M9", 336.696, 59.250],
  ["M9", 336.696, 61.250],
  ["M9", 336.696, 63.250],
  ["M9", 336.696, 101.250],
  ["M9", 336.696, 103.250],
  ["M9", 336.696, 105.250],
  ["M9", 336.696, 107.250],
  ["M9", 336.696, 109.250],
  ["M9", 336.696, 111.250],
  ["M9", 336.696, 113.250],
  ["M9", 336.696, 151.250],
  ["M9", 336.696, 153.250],
  ["M9", 336.696, 155.250],
  ["M9", 336.696, 157.250],
  ["M9", 336.696, 159.250],
  ["M9", 336.696, 161.250],
  ["M9", 336.696, 163.250],
  ["M9", 336.696, 201.250],
  ["M9", 336.696, 203.250],
  ["M9", 336.696, 205.250],
  ["M9", 336.696, 207.250],
  ["M9", 336.696, 209.250],
  ["M9", 336.696, 211.250],
  ["M9", 336.696, 213.250],
  ["M9", 336.696, 251.250],
  ["M9", 336.696, 253.250],
  ["M9", 336.696, 255.250],
  ["M9", 336.696, 257.250],
  ["M9", 336.696, 259.250],
  ["M9", 336.696, 261.250],
  ["M9", 336.696, 263.250],
  ["M9", 336.696, 301.250],
  ["M9", 336.696, 303.250],
  ["M9", 336.696, 305.250],
  ["M9", 336.696, 307.250],
  ["M9", 336.696, 309.250],
  ["M9", 336.696, 311.250],
  ["M9", 336.696, 313.250],
  ["M9", 336.696, 351.250],
  ["M9", 336.696, 353.250],
  ["M9", 336.696, 355.250],
  ["M9", 336.696, 357.250],
  ["M9", 336.696, 359.250],
  ["M9", 361.696, 26.250],
  ["M9", 361.696, 28.250],
  ["M9", 361.696, 30.250],
  ["M9", 361.696, 32.250],
  ["M9", 361.696, 34.250],
  ["M9", 361.696, 36.250],
  ["M9", 361.696, 38.250],
  ["M9", 361.696, 76.250],
  ["M9", 361.696, 78.250],
  ["M9", 361.696, 80.250],
  ["M9", 361.696, 82.250],
  ["M9", 361.696, 84.250],
  ["M9", 361.696, 86.250],
  ["M9", 361.696, 88.250],
  ["M9", 361.696, 126.250],
  ["M9", 361.696, 128.250],
  ["M9", 361.696, 130.250],
  ["M9", 361.696, 132.250],
  ["M9", 361.696, 134.250],
  ["M9", 361.696, 136.250],
  ["M9", 361.696, 138.250],
  ["M9", 361.696, 176.250],
  ["M9", 361.696, 178.250],
  ["M9", 361.696, 180.250],
  ["M9", 361.696, 182.250],
  ["M9", 361.696, 184.250],
  ["M9", 361.696, 186.250],
  ["M9", 361.696, 188.250],
  ["M9", 361.696, 226.250],
  ["M9", 361.696, 228.250],
  ["M9", 361.696, 230.250],
  ["M9", 361.696, 232.250],
  ["M9", 361.696, 234.250],
  ["M9", 361.696, 236.250],
  ["M9", 361.696, 238.250],
  ["M9", 361.696, 276.250],
  ["M9", 361.696, 278.250],
  ["M9", 361.696, 280.250],
  ["M9", 361.696, 282.250],
  ["M9", 361.696, 284.250],
  ["M9", 361.696, 286.250],
  ["M9", 361.696, 288.250],
  ["M9", 361.696, 326.250],
  ["M9", 361.696, 328.250],
  ["M9", 361.696, 330.250],
  ["M9", 361.696, 332.250],
  ["M9", 361.696, 334.250],
  ["M9", 361.696, 336.250],
  ["M9", 361.696, 338.250],
]
