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
  ["M9", 14.368, 1.250],
  ["M9", 14.368, 3.250],
  ["M9", 14.368, 5.250],
  ["M9", 14.368, 7.250],
  ["M9", 14.368, 9.250],
  ["M9", 14.368, 11.250],
  ["M9", 14.368, 13.250],
  ["M9", 14.368, 51.250],
  ["M9", 14.368, 53.250],
  ["M9", 14.368, 55.250],
  ["M9", 14.368, 57.250],
  ["M9", 14.368, 59.250],
  ["M9", 14.368, 61.250],
  ["M9", 14.368, 63.250],
  ["M9", 14.368, 101.250],
  ["M9", 14.368, 103.250],
  ["M9", 14.368, 105.250],
  ["M9", 14.368, 107.250],
  ["M9", 14.368, 109.250],
  ["M9", 14.368, 111.250],
  ["M9", 14.368, 113.250],
  ["M9", 14.368, 151.250],
  ["M9", 14.368, 153.250],
  ["M9", 14.368, 155.250],
  ["M9", 14.368, 157.250],
  ["M9", 14.368, 159.250],
  ["M9", 14.368, 161.250],
  ["M9", 14.368, 163.250],
  ["M9", 14.368, 201.250],
  ["M9", 14.368, 203.250],
  ["M9", 14.368, 205.250],
  ["M9", 14.368, 207.250],
  ["M9", 14.368, 209.250],
  ["M9", 14.368, 211.250],
  ["M9", 14.368, 213.250],
  ["M9", 14.368, 251.250],
  ["M9", 14.368, 253.250],
  ["M9", 14.368, 255.250],
  ["M9", 14.368, 257.250],
  ["M9", 14.368, 259.250],
  ["M9", 14.368, 261.250],
  ["M9", 14.368, 263.250],
  ["M9", 14.368, 301.250],
  ["M9", 14.368, 303.250],
  ["M9", 14.368, 305.250],
  ["M9", 14.368, 307.250],
  ["M9", 14.368, 309.250],
  ["M9", 14.368, 311.250],
  ["M9", 14.368, 313.250],
  ["M9", 14.368, 351.250],
  ["M9", 14.368, 353.250],
  ["M9", 14.368, 355.250],
  ["M9", 14.368, 357.250],
  ["M9", 14.368, 359.250],
  ["M9", 14.368, 361.250],
  ["M9", 14.368, 363.250],
  ["M9", 39.368, 26.250],
  ["M9", 39.368, 28.250],
  ["M9", 39.368, 30.250],
  ["M9", 39.368, 32.250],
  ["M9", 39.368, 34.250],
  ["M9", 39.368, 36.250],
  ["M9", 39.368, 38.250],
  ["M9", 39.368, 76.250],
  ["M9", 39.368, 78.250],
  ["M9", 39.368, 80.250],
  ["M9", 39.368, 82.250],
  ["M9", 39.368, 84.250],
  ["M9", 39.368, 86.250],
  ["M9", 39.368, 88.250],
  ["M9", 39.368, 126.250],
  ["M9", 39.368, 128.250],
  ["M9", 39.368, 130.250],
  ["M9", 39.368, 132.250],
  ["M9", 39.368, 134.250],
  ["M9", 39.368, 136.250],
  ["M9", 39.368, 138.250],
  ["M9", 39.368, 176.250],
  ["M9", 39.368, 178.250],
  ["M9", 39.368, 180.250],
  ["M9", 39.368, 182.250],
  ["M9", 39.368, 184.250],
  ["M9", 39.368, 186.250],
  ["M9", 39.368, 188.250],
  ["M9", 39.368, 226.250],
  ["M9", 39.368, 228.250],
  ["M9", 39.368, 230.250],
  ["M9", 39.368, 232.250],
  ["M9", 39.368, 234.250],
  ["M9", 39.368, 236.250],
  ["M9", 39.368, 238.250],
  ["M9", 39.368, 276.250],
  ["M9", 39.368, 278.250],
  ["M9", 39.368, 280.250],
  ["M9", 39.368, 282.250],
  ["M9", 39.368, 284.250],
  ["M9", 39.368, 286.250],
  ["M9", 39.368, 288.250],
  ["M9", 39.368, 326.250],
  ["M9", 39.368, 328.250],
  ["M9", 39.368, 330.250],
  ["M9", 39.368, 332.250],
  ["M9", 39.368, 334.250],
  ["M9", 39.368, 336.250],
  ["M9", 39.368, 338.250],
  ["M9", 64.368, 1.250],
  ["M9", 64.368, 3.250],
  ["M9", 64.368, 5.250],
  ["M9", 64.368, 7.250],
  ["M9", 64.368, 9.250],
  ["M9", 64.368, 11.250],
  ["M9", 64.368, 13.250],
  ["M9", 64.368, 51.250],
  ["M9", 64.368, 53.250],
  ["M9", 64.368, 55.250],
  ["M9", 64.368, 57.250],
  ["M9", 64.368, 59.250],
  ["M9", 64.368, 61.250],
  ["M9", 64.368, 63.250],
  ["M9", 64.368, 101.250],
  ["M9", 64.368, 103.250],
  ["M9", 64.368, 105.250],
  ["M9", 64.368, 107.250],
  ["M9", 64.368, 109.250],
  ["M9", 64.368, 111.250],
  ["M9", 64.368, 113.250],
  ["M9", 64.368, 151.250],
  ["M9", 64.368, 153.250],
  ["M9", 64.368, 155.250],
  ["M9", 64.368, 157.250],
  ["M9", 64.368, 159.250],
  ["M9", 64.368, 161.250],
  ["M9", 64.368, 163.250],
  ["M9", 64.368, 201.250],
  ["M9", 64.368, 203.250],
  ["M9", 64.368, 205.250],
  ["M9", 64.368, 207.250],
  ["M9", 64.368, 209.250],
  ["M9", 64.368, 211.250],
  ["M9", 64.368, 213.250],
  ["M9", 64.368, 251.250],
  ["M9", 64.368, 253.250],
  ["M9", 64.368, 255.250],
  ["M9", 64.368, 257.250],
  ["M9", 64.368, 259.250],
  ["M9", 64.368, 261.250],
  ["M9", 64.368, 263.250],
  ["M9", 64.368, 301.250],
  ["M9", 64.368, 303.250],
  ["M9", 64.368, 305.250],
  ["M9", 64.368, 307.250],
  ["M9", 64.368, 309.250],
  ["M9", 64.368, 311.250],
  ["M9", 64.368, 313.250],
  ["M9", 64.368, 351.250],
  ["M9", 64.368, 353.250],
  ["M9", 64.368, 355.250],
  ["M9", 64.368, 357.250],
  ["M9", 64.368, 359.250],
  ["M9", 64.368, 361.250],
  ["M9", 64.368, 363.250],
  ["M9", 89.368, 26.250],
  ["M9", 89.368, 28.250],
  ["M9", 89.368, 30.250],
  ["M9", 89.368, 32.250],
  ["M9", 89.368, 34.250],
  ["M9", 89.368, 36.250],
  ["M9", 89.368, 38.250],
  ["M9", 89.368, 76.250],
  ["M9", 89.368, 78.250],
  ["M9", 89.368, 80.250],
  ["M9", 89.368, 82.250],
  ["M9", 89.368, 84.250],
  ["M9", 89.368, 86.250],
  ["M9", 89.368, 88.250],
  ["M9", 89.368, 126.250],
  ["M9", 89.368, 128.250],
  ["M9", 89.368, 130.250],
  ["M9", 89.368, 132.250],
  ["M9", 89.368, 134.250],
  ["M9", 89.368, 136.250],
  ["M9", 89.368, 138.250],
  ["M9", 89.368, 176.250],
  ["M9", 89.368, 178.250],
  ["M9", 89.368, 180.250],
  ["M9", 89.368, 182.250],
  ["M9", 89.368, 184.250],
  ["M9", 89.368, 186.250],
  ["M9", 89.368, 188.250],
  ["M9", 89.368, 226.250],
  ["M9", 89.368, 228.250],
  ["M9", 89.368, 230.250],
  ["M9", 89.368, 232.250],
  ["M9", 89.368, 234.250],
  ["M9", 89.368, 236.250],
  ["M9", 89.368, 238.250],
  ["M9", 89.368, 276.250],
  ["M9", 89.368, 278.250],
  ["M9", 89.368, 280.250],
  ["M9", 89.368, 282.250],
  ["M9", 89.368, 284.250],
  ["M9", 89.368, 286.250],
  ["M9", 89.368, 288.250],
  ["M9", 89.368, 326.250],
  ["M9", 89.368, 328.250],
  ["M9", 89.368, 330.250],
  ["M9", 89.368, 332.250],
  ["M9", 89.368, 334.250],
  ["M9", 89.368, 336.250],
  ["M9", 89.368, 338.250],
  ["M9", 114.368, 1.250],
  ["M9", 114.368, 3.250],
  ["M9", 114.368, 5.250],
  ["M9", 114.368, 7.250],
  ["M9", 114.368, 9.250],
  ["M9", 114.368, 11.250],
  ["M9", 114.368, 13.250],
  ["M9", 114.368, 51.250],
  ["M9", 114.368, 53.250],
  ["M9", 114.368, 55.250],
  ["M9", 114.368, 57.250],
  ["M9", 114.368, 59.250],
  ["M9", 114.368, 61.250],
  ["M9", 114.368, 63.250],
  ["M9", 114.368, 101.250],
  ["M9", 114.368, 103.250],
  ["M9", 114.368, 105.250],
  ["M9", 114.368, 107.250],
  ["M9", 114.368, 109.250],
  ["M9", 114.368, 111.250],
  ["M9", 114.368, 113.250],
  ["M9", 114.368, 151.250],
  ["M9", 114.368, 153.250],
  ["M9", 114.368, 155.250],
  ["M9", 114.368, 157.250],
  ["M9", 114.368, 159.250],
  ["M9", 114.368, 161.250],
  ["M9", 114.368, 163.250],
  ["M9", 114.368, 201.250],
  ["M9", 114.368, 203.250],
  ["M9", 114.368, 205.250],
  ["M9", 114.368, 207.250],
  ["M9", 114.368, 209.250],
  ["M9", 114.368, 211.250],
  ["M9", 114.368, 213.250],
  ["M9", 114.368, 251.250],
  ["M9", 114.368, 253.250],
  ["M9", 114.368, 255.250],
  ["M9", 114.368, 257.250],
  ["M9", 114.368, 259.250],
  ["M9", 114.368, 261.250],
  ["M9", 114.368, 263.250],
  ["M9", 114.368, 301.250],
  ["M9", 114.368, 303.250],
  ["M9", 114.368, 305.250],
  ["M9", 114.368, 307.250],
  ["M9", 114.368, 309.250],
  ["M9", 114.368, 311.250],
  ["M9", 114.368, 313.250],
  ["M9", 114.368, 351.250],
  ["M9", 114.368, 353.250],
  ["M9", 114.368, 355.250],
  ["M9", 114.368, 357.250],
  ["M9", 114.368, 359.250],
  ["M9", 114.368, 361.250],
  ["M9", 114.368, 363.250],
  ["M9", 139.368, 26.250],
  ["M9", 139.368, 28.250],
  ["M9", 139.368, 30.250],
  ["M9", 139.368, 32.250],
  ["M9", 139.368, 34.250],
  ["M9", 139.368, 36.250],
  ["M9", 139.368, 38.250],
  ["M9", 139.368, 76.250],
  ["M9", 139.368, 78.250],
  ["M9", 139.368, 80.250],
  ["M9", 139.368, 82.250],
  ["M9", 139.368, 84.250],
  ["M9", 139.368, 86.250],
  ["M9", 139.368, 88.250],
  ["M9", 139.368, 126.250],
  ["M9", 139.368, 128.250],
  ["M9", 139.368, 130.250],
  ["M9", 139.368, 132.250],
  ["M9", 139.368, 134.250],
  ["M9", 139.368, 136.250],
  ["M9", 139.368, 138.250],
  ["M9", 139.368, 176.250],
  ["M9", 139.368, 178.250],
  ["M9", 139.368, 180.250],
  ["M9", 139.368, 182.250],
  ["M9", 139.368, 184.250],
  ["M9", 139.368, 186.250],
  ["M9", 139.368, 188.250],
  ["M9", 139.368, 226.250],
  ["M9", 139.368, 228.250],
  ["M9", 139.368, 230.250],
  ["M9", 139.368, 232.250],
  ["M9", 139.368, 234.250],
  ["M9", 139.368, 236.250],
  ["M9", 139.368, 238.250],
  ["M9", 139.368, 276.250],
  ["M9", 139.368, 278.250],
  ["M9", 139.368, 280.250],
  ["M9", 139.368, 282.250],
  ["M9", 139.368, 284.250],
  ["M9", 139.368, 286.250],
  ["M9", 139.368, 288.250],
  ["M9", 139.368, 326.250],
  ["M9", 139.368, 328.250],
  ["M9", 139.368, 330.250],
  ["M9", 139.368, 332.250],
  ["M9", 139.368, 334.250],
  ["M9", 139.368, 336.250],
  ["M9", 139.368, 338.250],
  ["M9", 164.368, 1.250],
  ["M9", 164.368, 3.250],
  ["M9", 164.368, 5.250],
  ["M9", 164.368, 7.250],
  ["M9", 164.368, 9.250],
  ["M9", 164.368, 11.250],
  ["M9", 164.368, 13.250],
  ["M9", 164.368, 51.250],
  ["M9", 164.368, 53.250],
  ["M9", 164.368, 55.250],
  ["M9", 164.368, 57.250],
  ["M9", 164.368, 59.250],
  ["M9", 164.368, 61.250],
  ["M9", 164.368, 63.250],
  ["M9", 164.368, 101.250],
  ["M9", 164.368, 103.250],
  ["M9", 164.368, 105.250],
  ["M9", 164.368, 107.250],
  ["M9", 164.368, 109.250],
  ["M9", 164.368, 111.250],
  ["M9", 164.368, 113.250],
  ["M9", 164.368, 151.250],
  ["M9", 164.368, 153.250],
  ["M9", 164.368, 155.250],
  ["M9", 164.368, 157.250],
  ["M9", 164.368, 159.250],
  ["M9", 164.368, 161.250],
  ["M9", 164.368, 163.250],
  ["M9", 164.368, 201.250],
  ["M9", 164.368, 203.250],
  ["M9", 164.368, 205.250],
  ["M9", 164.368, 207.250],
  ["M9", 164.368, 209.250],
  ["M9", 164.368, 211.250],
  ["M9", 164.368, 213.250],
  ["M9", 164.368, 251.250],
  ["M9", 164.368, 253.250],
  ["M9", 164.368, 255.250],
  ["M9", 164.368, 257.250],
  ["M9", 164.368, 259.250],
  ["M9", 164.368, 261.250],
  ["M9", 164.368, 263.250],
  ["M9", 164.368, 301.250],
  ["M9", 164.368, 303.250],
  ["M9", 164.368, 305.250],
  ["M9", 164.368, 307.250],
  ["M9", 164.368, 309.250],
  ["M9", 164.368, 311.250],
  ["M9", 164.368, 313.250],
  ["M9", 164.368, 351.250],
  ["M9", 164.368, 353.250],
  ["M9", 164.368, 355.250],
  ["M9", 164.368, 357.250],
  ["M9", 164.368, 359.250],
  ["M9", 164.368, 361.250],
  ["M9", 164.368, 363.250],
  ["M9", 189.368, 26.250],
  ["M9", 189.368, 28.250],
  ["M9", 189.368, 30.250],
  ["M9", 189.368, 32.250],
  ["M9", 189.368, 34.250],
  ["M9", 189.368, 36.250],
  ["M9", 189.368, 38.250],
  ["M9", 189.368, 76.250],
  ["M9", 189.368, 78.250],
  ["M9", 189.368, 80.250],
  ["M9", 189.368, 82.250],
  ["M9", 189.368, 84.250],
  ["M9", 189.368, 86.250],
  ["M9", 189.368, 88.250],
  ["M9", 189.368, 126.250],
  ["M9", 189.368, 128.250],
  ["M9", 189.368, 130.250],
  ["M9", 189.368, 132.250],
  ["M9", 189.368, 134.250],
  ["M9", 189.368, 136.250],
  ["M9", 189.368, 138.250],
  ["M9", 189.368, 176.250],
  ["M9", 189.368, 178.250],
  ["M9", 189.368, 180.250],
  ["M9", 189.368, 182.250],
  ["M9", 189.368, 184.250],
  ["M9", 189.368, 186.250],
  ["M9", 189.368, 188.250],
  ["M9", 189.368, 226.250],
  ["M9", 189.368, 228.250],
  ["M9", 189.368, 230.250],
  ["M9", 189.368, 232.250],
  ["M9", 189.368, 234.250],
  ["M9", 189.368, 236.250],
  ["M9", 189.368, 238.250],
  ["M9", 189.368, 276.250],
  ["M9", 189.368, 278.250],
  ["M9", 189.368, 280.250],
  ["M9", 189.368, 282.250],
  ["M9", 189.368, 284.250],
  ["M9", 189.368, 286.250],
  ["M9", 189.368, 288.250],
  ["M9", 189.368, 326.250],
  ["M9", 189.368, 328.250],
  ["M9", 189.368, 330.250],
  ["M9", 189.368, 332.250],
  ["M9", 189.368, 334.250],
  ["M9", 189.368, 336.250],
  ["M9", 189.368, 338.250],
  ["M9", 214.368, 1.250],
  ["M9", 214.368, 3.250],
  ["M9", 214.368, 5.250],
  ["M9", 214.368, 7.250],
  ["M9", 214.368, 9.250],
  ["M9", 214.368, 11.250],
  ["M9", 214.368, 13.250],
  ["M9", 214.368, 51.250],
  ["M9", 214.368, 53.250],
  ["M9", 214.368, 55.250],
  ["M9", 214.368, 57.250],
  ["M9", 214.368, 59.250],
  ["M9", 214.368, 61.250],
  ["M9", 214.368, 63.250],
  ["M9", 214.368, 101.250],
  ["M9", 214.368, 103.250],
  ["M9", 214.368, 105.250],
  ["M9", 214.368, 107.250],
  ["M9", 214.368, 109.250],
  ["M9", 214.368, 111.250],
  ["M9", 214.368, 113.250],
  ["M9", 214.368, 151.250],
  ["M9", 214.368, 153.250],
  ["M9", 214.368, 155.250],
  ["M9", 214.368, 157.250],
  ["M9", 214.368, 159.250],
  ["M9", 214.368, 161.250],
  ["M9", 214.368, 163.250],
  ["M9", 214.368, 201.250],
  ["M9", 214.368, 203.250],
  ["M9", 214.368, 205.250],
  ["M9", 214.368, 207.250],
  ["M9", 214.368, 209.250],
  ["M9", 214.368, 211.250],
  ["M9", 214.368, 213.250],
  ["M9", 214.368, 251.250],
  ["M9", 214.368, 253.250],
  ["M9", 214.368, 255.250],
  ["M9", 214.368, 257.250],
  ["M9", 214.368, 259.250],
  ["M9", 214.368, 261.250],
  ["M9", 214.368, 263.250],
  ["M9", 214.368, 301.250],
  ["M9", 214.368, 303.250],
  ["M9", 214.368, 305.250],
  ["M9", 214.368, 307.250],
  ["M9", 214.368, 309.250],
  ["M9", 214.368, 311.250],
  ["M9", 214.368, 313.250],
  ["M9", 214.368, 351.250],
  ["M9", 214.368, 353.250],
  ["M9", 214.368, 355.250],
  ["M9", 214.368, 357.250],
  ["M9", 214.368, 359.250],
  ["M9", 214.368, 361.250],
  ["M9", 214.368, 363.250],
  ["M9", 239.368, 26.250],
  ["M9", 239.368, 28.250],
  ["M9", 239.368, 30.250],
  ["M9", 239.368, 32.250],
  ["M9", 239.368, 34.250],
  ["M9", 239.368, 36.250],
  ["M9", 239.368, 38.250],
  ["M9", 239.368, 76.250],
  ["M9", 239.368, 78.250],
  ["M9", 239.368, 80.250],
  ["M9", 239.368, 82.250],
  ["M9", 239.368, 84.250],
  ["M9", 239.368, 86.250],
  ["M9", 239.368, 88.250],
  ["M9", 239.368, 126.250],
  ["M9", 239.368, 128.250],
  ["M9", 239.368, 130.250],
  ["M9", 239.368, 132.250],
  ["M9", 239.368, 134.250],
  ["M9", 239.368, 136.250],
  ["M9", 239.368, 138.250],
  ["M9", 239.368, 176.250],
  ["M9", 239.368, 178.250],
  ["M9", 239.368, 180.250],
  ["M9", 239.368, 182.250],
  ["M9", 239.368, 184.250],
  ["M9", 239.368, 186.250],
  ["M9", 239.368, 188.250],
  ["M9", 239.368, 226.250],
  ["M9", 239.368, 228.250],
  ["M9", 239.368, 230.250],
  ["M9", 239.368, 232.250],
  ["M9", 239.368, 234.250],
  ["M9", 239.368, 236.250],
  ["M9", 239.368, 238.250],
  ["M9", 239.368, 276.250],
  ["M9", 239.368, 278.250],
  ["M9", 239.368, 280.250],
  ["M9", 239.368, 282.250],
  ["M9", 239.368, 284.250],
  ["M9", 239.368, 286.250],
  ["M9", 239.368, 288.250],
  ["M9", 239.368, 326.250],
  ["M9", 239.368, 328.250],
  ["M9", 239.368, 330.250],
  ["M9", 239.368, 332.250],
  ["M9", 239.368, 334.250],
  ["M9", 239.368, 336.250],
  ["M9", 239.368, 338.250],
  ["M9", 264.368, 1.250],
  ["M9", 264.368, 3.250],
  ["M9", 264.368, 5.250],
  ["M9", 264.368, 7.250],
  ["M9", 264.368, 9.250],
  ["M9", 264.368, 11.250],
  ["M9", 264.368, 13.250],
  ["M9", 264.368, 51.250],
  ["M9", 264.368, 53.250],
  ["M9", 264.368, 55.250],
  ["M9", 264.368, 57.250],
  ["M9", 264.368, 59.250],
  ["M9", 264.368, 61.250],
  ["M9", 264.368, 63.250],
  ["M9", 264.368, 101.250],
  ["M9", 264.368, 103.250],
  ["M9", 264.368, 105.250],
  ["M9", 264.368, 107.250],
  ["M9", 264.368, 109.250],
  ["M9", 264.368, 111.250],
  ["M9", 264.368, 113.250],
  ["M9", 264.368, 151.250],
  ["M9", 264.368, 153.250],
  ["M9", 264.368, 155.250],
  ["M9", 264.368, 157.250],
  ["M9", 264.368, 159.250],
  ["M9", 264.368, 161.250],
  ["M9", 264.368, 163.250],
  ["M9", 264.368, 201.250],
  ["M9", 264.368, 203.250],
  ["M9", 264.368, 205.250],
  ["M9", 264.368, 207.250],
  ["M9", 264.368, 209.250],
  ["M9", 264.368, 211.250],
  ["M9", 264.368, 213.250],
  ["M9", 264.368, 251.250],
  ["M9", 264.368, 253.250],
  ["M9", 264.368, 255.250],
  ["M9", 264.368, 257.250],
  ["M9", 264.368, 259.250],
  ["M9", 264.368, 261.250],
  ["M9", 264.368, 263.250],
  ["M9", 264.368, 301.250],
  ["M9", 264.368, 303.250],
  ["M9", 264.368, 305.250],
  ["M9", 264.368, 307.250],
  ["M9", 264.368, 309.250],
  ["M9", 264.368, 311.250],
  ["M9", 264.368, 313.250],
  ["M9", 264.368, 351.250],
  ["M9", 264.368, 353.250],
  ["M9", 264.368, 355.250],
  ["M9", 264.368, 357.250],
  ["M9", 264.368, 359.250],
  ["M9", 264.368, 361.250],
  ["M9", 264.368, 363.250],
  ["M9", 289.368, 26.250],
  ["M9", 289.368, 28.250],
  ["M9", 289.368, 30.250],
  ["M9", 289.368, 32.250],
  ["M9", 289.368, 34.250],
  ["M9", 289.368, 36.250],
  ["M9", 289.368, 38.250],
  ["M9", 289.368, 76.250],
  ["M9", 289.368, 78.250],
  ["M9", 289.368, 80.250],
  ["M9", 289.368, 82.250],
  ["M9", 289.368, 84.250],
  ["M9", 289.368, 86.250],
  ["M9", 289.368, 88.250],
  ["M9", 289.368, 126.250],
  ["M9", 289.368, 128.250],
  ["M9", 289.368, 130.250],
  ["M9", 289.368, 132.250],
  ["M9", 289.368, 134.250],
  ["M9", 289.368, 136.250],
  ["M9", 289.368, 138.250],
  ["M9", 289.368, 176.250],
  ["M9", 289.368, 178.250],
  ["M9", 289.368, 180.250],
  ["M9", 289.368, 182.250],
  ["M9", 289.368, 184.250],
  ["M9", 289.368, 186.250],
  ["M9", 289.368, 188.250],
  ["M9", 289.368, 226.250],
  ["M9", 289.368, 228.250],
  ["M9", 289.368, 230.250],
  ["M9", 289.368, 232.250],
  ["M9", 289.368, 234.250],
  ["M9", 289.368, 236.250],
  ["M9", 289.368, 238.250],
  ["M9", 289.368, 276.250],
  ["M9", 289.368, 278.250],
  ["M9", 289.368, 280.250],
  ["M9", 289.368, 282.250],
  ["M9", 289.368, 284.250],
  ["M9", 289.368, 286.250],
  ["M9", 289.368, 288.250],
  ["M9", 289.368, 326.250],
  ["M9", 289.368, 328.250],
  ["M9", 289.368, 330.250],
  ["M9", 289.368, 332.250],
  ["M9", 289.368, 334.250],
  ["M9", 289.368, 336.250],
  ["M9", 289.368, 338.250],
  ["M9", 314.368, 1.250],
  ["M9", 314.368, 3.250],
  ["M9", 314.368, 5.250],
  ["M9", 314.368, 7.250],
  ["M9", 314.368, 9.250],
  ["M9", 314.368, 11.250],
  ["M9", 314.368, 13.250],
  ["M9", 314.368, 51.250],
  ["M9", 314.368, 53.250],
  ["M9", 314.368, 55.250],
  ["M9", 314.368, 57.250],
  ["M9", 314.368, 59.250],
  ["M9", 314.368, 61.250],
  ["M9", 314.368, 63.250],
  ["M9", 314.368, 101.250],
  ["M9", 314.368, 103.250],
  ["M9", 314.368, 105.250],
  ["M9", 314.368, 107.250],
  ["M9", 314.368, 109.250],
  ["M9", 314.368, 111.250],
  ["M9", 314.368, 113.250],
  ["M9", 314.368, 151.250],
  ["M9", 314.368, 153.250],
  ["M9", 314.368, 155.250],
  ["M9", 314.368, 157.250],
  ["M9", 314.368, 159.250],
  ["M9", 314.368, 161.250],
  ["M9", 314.368, 163.250],
  ["M9", 314.368, 201.250],
  ["M9", 314.368, 203.250],
  ["M9", 314.368, 205.250],
  ["M9", 314.368, 207.250],
  ["M9", 314.368, 209.250],
  ["M9", 314.368, 211.250],
  ["M9", 314.368, 213.250],
  ["M9", 314.368, 251.250],
  ["M9", 314.368, 253.250],
  ["M9", 314.368, 255.250],
  ["M9", 314.368, 257.250],
  ["M9", 314.368, 259.250],
  ["M9", 314.368, 261.250],
  ["M9", 314.368, 263.250],
  ["M9", 314.368, 301.250],
  ["M9", 314.368, 303.250],
  ["M9", 314.368, 305.250],
  ["M9", 314.368, 307.250],
  ["M9", 314.368, 309.250],
  ["M9", 314.368, 311.250],
  ["M9", 314.368, 313.250],
  ["M9", 314.368, 351.250],
  ["M9", 314.368, 353.250],
  ["M9", 314.368, 355.250],
  ["M9", 314.368, 357.250],
  ["M9", 314.368, 359.250],
  ["M9", 314.368, 361.250],
  ["M9", 314.368, 363.250],
]
sources.VSS = [
  ["M9", 19.568, 26.250],
  ["M9", 19.568, 28.250],
  ["M9", 19.568, 30.250],
  ["M9", 19.568, 32.250],
  ["M9", 19.568, 34.250],
  ["M9", 19.568, 36.250],
  ["M9", 19.568, 38.250],
  ["M9", 19.568, 76.250],
  ["M9", 19.568, 78.250],
  ["M9", 19.568, 80.250],
  ["M9", 19.568, 82.250],
  ["M9", 19.568, 84.250],
  ["M9", 19.568, 86.250],
  ["M9", 19.568, 88.250],
  ["M9", 19.568, 126.250],
  ["M9", 19.568, 128.250],
  ["M9", 19.568, 130.250],
  ["M9", 19.568, 132.250],
  ["M9", 19.568, 134.250],
  ["M9", 19.568, 136.250],
  ["M9", 19.568, 138.250],
  ["M9", 19.568, 176.250],
  ["M9", 19.568, 178.250],
  ["M9", 19.568, 180.250],
  ["M9", 19.568, 182.250],
  ["M9", 19.568, 184.250],
  ["M9", 19.568, 186.250],
  ["M9", 19.568, 188.250],
  ["M9", 19.568, 226.250],
  ["M9", 19.568, 228.250],
  ["M9", 19.568, 230.250],
  ["M9", 19.568, 232.250],
  ["M9", 19.568, 234.250],
  ["M9", 19.568, 236.250],
  ["M9", 19.568, 238.250],
  ["M9", 19.568, 276.250],
  ["M9", 19.568, 278.250],
  ["M9", 19.568, 280.250],
  ["M9", 19.568, 282.250],
  ["M9", 19.568, 284.250],
  ["M9", 19.568, 286.250],
  ["M9", 19.568, 288.250],
  ["M9", 19.568, 326.250],
  ["M9", 19.568, 328.250],
  ["M9", 19.568, 330.250],
  ["M9", 19.568, 332.250],
  ["M9", 19.568, 334.250],
  ["M9", 19.568, 336.250],
  ["M9", 19.568, 338.250],
  ["M9", 44.568, 1.250],
  ["M9", 44.568, 3.250],
  ["M9", 44.568, 5.250],
  ["M9", 44.568, 7.250],
  ["M9", 44.568, 9.250],
  ["M9", 44.568, 11.250],
  ["M9", 44.568, 13.250],
  ["M9", 44.568, 51.250],
  ["M9", 44.568, 53.250],
  ["M9", 44.568, 55.250],
  ["M9", 44.568, 57.250],
  ["M9", 44.568, 59.250],
  ["M9", 44.568, 61.250],
  ["M9", 44.568, 63.250],
  ["M9", 44.568, 101.250],
  ["M9", 44.568, 103.250],
  ["M9", 44.568, 105.250],
  ["M9", 44.568, 107.250],
  ["M9", 44.568, 109.250],
  ["M9", 44.568, 111.250],
  ["M9", 44.568, 113.250],
  ["M9", 44.568, 151.250],
  ["M9", 44.568, 153.250],
  ["M9", 44.568, 155.250],
  ["M9", 44.568, 157.250],
  ["M9", 44.568, 159.250],
  ["M9", 44.568, 161.250],
  ["M9", 44.568, 163.250],
  ["M9", 44.568, 201.250],
  ["M9", 44.568, 203.250],
  ["M9", 44.568, 205.250],
  ["M9", 44.568, 207.250],
  ["M9", 44.568, 209.250],
  ["M9", 44.568, 211.250],
  ["M9", 44.568, 213.250],
  ["M9", 44.568, 251.250],
  ["M9", 44.568, 253.250],
  ["M9", 44.568, 255.250],
  ["M9", 44.568, 257.250],
  ["M9", 44.568, 259.250],
  ["M9", 44.568, 261.250],
  ["M9", 44.568, 263.250],
  ["M9", 44.568, 301.250],
  ["M9", 44.568, 303.250],
  ["M9", 44.568, 305.250],
  ["M9", 44.568, 307.250],
  ["M9", 44.568, 309.250],
  ["M9", 44.568, 311.250],
  ["M9", 44.568, 313.250],
  ["M9", 44.568, 351.250],
  ["M9", 44.568, 353.250],
  ["M9", 44.568, 355.250],
  ["M9", 44.568, 357.250],
  ["M9", 44.568, 359.250],
  ["M9", 44.568, 361.250],
  ["M9", 44.568, 363.250],
  ["M9", 69.568, 26.250],
  ["M9", 69.568, 28.250],
  ["M9", 69.568, 30.250],
  ["M9", 69.568, 32.250],
  ["M9", 69.568, 34.250],
  ["M9", 69.568, 36.250],
  ["M9", 69.568, 38.250],
  ["M9", 69.568, 76.250],
  ["M9", 69.568, 78.250],
  ["M9", 69.568, 80.250],
  ["M9", 69.568, 82.250],
  ["M9", 69.568, 84.250],
  ["M9", 69.568, 86.250],
  ["M9", 69.568, 88.250],
  ["M9", 69.568, 126.250],
  ["M9", 69.568, 128.250],
  ["M9", 69.568, 130.250],
  ["M9", 69.568, 132.250],
  ["M9", 69.568, 134.250],
  ["M9", 69.568, 136.250],
  ["M9", 69.568, 138.250],
  ["M9", 69.568, 176.250],
  ["M9", 69.568, 178.250],
  ["M9", 69.568, 180.250],
  ["M9", 69.568, 182.250],
  ["M9", 69.568, 184.250],
  ["M9", 69.568, 186.250],
  ["M9", 69.568, 188.250],
  ["M9", 69.568, 226.250],
  ["M9", 69.568, 228.250],
  ["M9", 69.568, 230.250],
  ["M9", 69.568, 232.250],
  ["M9", 69.568, 234.250],
  ["M9", 69.568, 236.250],
  ["M9", 69.568, 238.250],
  ["M9", 69.568, 276.250],
  ["M9", 69.568, 278.250],
  ["M9", 69.568, 280.250],
  ["M9", 69.568, 282.250],
  ["M9", 69.568, 284.250],
  ["M9", 69.568, 286.250],
  ["M9", 69.568, 288.250],
  ["M9", 69.568, 326.250],
  ["M9", 69.568, 328.250],
  ["M9", 69.568, 330.250],
  ["M9", 69.568, 332.250],
  ["M9", 69.568, 334.250],
  ["M9", 69.568, 336.250],
  ["M9", 69.568, 338.250],
  ["M9", 94.568, 1.250],
  ["M9", 94.568, 3.250],
  ["M9", 94.568, 5.250],
  ["M9", 94.568, 7.250],
  ["M9", 94.568, 9.250],
  ["M9", 94.568, 11.250],
  ["M9", 94.568, 13.250],
  ["M9", 94.568, 51.250],
  ["M9", 94.568, 53.250],
  ["M9", 94.568, 55.250],
  ["M9", 94.568, 57.250],
  ["M9", 94.568, 59.250],
  ["M9", 94.568, 61.250],
  ["M9", 94.568, 63.250],
  ["M9", 94.568, 101.250],
  ["M9", 94.568, 103.250],
  ["M9", 94.568, 105.250],
  ["M9", 94.568, 107.250],
  ["M9", 94.568, 109.250],
  ["M9", 94.568, 111.250],
  ["M9", 94.568, 113.250],
  ["M9", 94.568, 151.250],
  ["M9", 94.568, 153.250],
  ["M9", 94.568, 155.250],
  ["M9", 94.568, 157.250],
  ["M9", 94.568, 159.250],
  ["M9", 94.568, 161.250],
  ["M9", 94.568, 163.250],
  ["M9", 94.568, 201.250],
  ["M9", 94.568, 203.250],
  ["M9", 94.568, 205.250],
  ["M9", 94.568, 207.250],
  ["M9", 94.568, 209.250],
  ["M9", 94.568, 211.250],
  ["M9", 94.568, 213.250],
  ["M9", 94.568, 251.250],
  ["M9", 94.568, 253.250],
  ["M9", 94.568, 255.250],
  ["M9", 94.568, 257.250],
  ["M9", 94.568, 259.250],
  ["M9", 94.568, 261.250],
  ["M9", 94.568, 263.250],
  ["M9", 94.568, 301.250],
  ["M9", 94.568, 303.250],
  ["M9", 94.568, 305.250],
  ["M9", 94.568, 307.250],
  ["M9", 94.568, 309.250],
  ["M9", 94.568, 311.250],
  ["M9", 94.568, 313.250],
  ["M9", 94.568, 351.250],
  ["M9", 94.568, 353.250],
  ["M9", 94.568, 355.250],
  ["M9", 94.568, 357.250],
  ["M9", 94.568, 359.250],
  ["M9", 94.568, 361.250],
  ["M9", 94.568, 363.250],
  ["M9", 119.568, 26.250],
  ["M9", 119.568, 28.250],
  ["M9", 119.568, 30.250],
  ["M9", 119.568, 32.250],
  ["M9", 119.568, 34.250],
  ["M9", 119.568, 36.250],
  ["M9", 119.568, 38.250],
  ["M9", 119.568, 76.250],
  ["M9", 119.568, 78.250],
  ["M9", 119.568, 80.250],
  ["M9", 119.568, 82.250],
  ["M9", 119.568, 84.250],
  ["M9", 119.568, 86.250],
  ["M9", 119.568, 88.250],
  ["M9", 119.568, 126.250],
  ["M9", 119.568, 128.250],
  ["M9", 119.568, 130.250],
  ["M9", 119.568, 132.250],
  ["M9", 119.568, 134.250],
  ["M9", 119.568, 136.250],
  ["M9", 119.568, 138.250],
  ["M9", 119.568, 176.250],
  ["M9", 119.568, 178.250],
  ["M9", 119.568, 180.250],
  ["M9", 119.568, 182.250],
  ["M9", 119.568, 184.250],
  ["M9", 119.568, 186.250],
  ["M9", 119.568, 188.250],
  ["M9", 119.568, 226.250],
  ["M9", 119.568, 228.250],
  ["M9", 119.568, 230.250],
  ["M9", 119.568, 232.250],
  ["M9", 119.568, 234.250],
  ["M9", 119.568, 236.250],
  ["M9", 119.568, 238.250],
  ["M9", 119.568, 276.250],
  ["M9", 119.568, 278.250],
  ["M9", 119.568, 280.250],
  ["M9", 119.568, 282.250],
  ["M9", 119.568, 284.250],
  ["M9", 119.568, 286.250],
  ["M9", 119.568, 288.250],
  ["M9", 119.568, 326.250],
  ["M9", 119.568, 328.250],
  ["M9", 119.568, 330.250],
  ["M9", 119.568, 332.250],
  ["M9", 119.568, 334.250],
  ["M9", 119.568, 336.250],
  ["M9", 119.568, 338.250],
  ["M9", 144.568, 1.250],
  ["M9", 144.568, 3.250],
  ["M9", 144.568, 5.250],
  ["M9", 144.568, 7.250],
  ["M9", 144.568, 9.250],
  ["M9", 144.568, 11.250],
  ["M9", 144.568, 13.250],
  ["M9", 144.568, 51.250],
  ["M9", 144.568, 53.250],
  ["M9", 144.568, 55.250],
  ["M9", 144.568, 57.250],
  ["M9", 144.568, 59.250],
  ["M9", 144.568, 61.250],
  ["M9", 144.568, 63.250],
  ["M9", 144.568, 101.250],
  ["M9", 144.568, 103.250],
  ["M9", 144.568, 105.250],
  ["M9", 144.568, 107.250],
  ["M9", 144.568, 109.250],
  ["M9", 144.568, 111.250],
  ["M9", 144.568, 113.250],
  ["M9", 144.568, 151.250],
  ["M9", 144.568, 153.250],
  ["M9", 144.568, 155.250],
  ["M9", 144.568, 157.250],
  ["M9", 144.568, 159.250],
  ["M9", 144.568, 161.250],
  ["M9", 144.568, 163.250],
  ["M9", 144.568, 201.250],
  ["M9", 144.568, 203.250],
  ["M9", 144.568, 205.250],
  ["M9", 144.568, 207.250],
  ["M9", 144.568, 209.250],
  ["M9", 144.568, 211.250],
  ["M9", 144.568, 213.250],
  ["M9", 144.568, 251.250],
  ["M9", 144.568, 253.250],
  ["M9", 144.568, 255.250],
  ["M9", 144.568, 257.250],
  ["M9", 144.568, 259.250],
  ["M9", 144.568, 261.250],
  ["M9", 144.568, 263.250],
  ["M9", 144.568, 301.250],
  ["M9", 144.568, 303.250],
  ["M9", 144.568, 305.250],
  ["M9", 144.568, 307.250],
  ["M9", 144.568, 309.250],
  ["M9", 144.568, 311.250],
  ["M9", 144.568, 313.250],
  ["M9", 144.568, 351.250],
  ["M9", 144.568, 353.250],
  ["M9", 144.568, 355.250],
  ["M9", 144.568, 357.250],
  ["M9", 144.568, 359.250],
  ["M9", 144.568, 361.250],
  ["M9", 144.568, 363.250],
  ["M9", 169.568, 26.250],
  ["M9", 169.568, 28.250],
  ["M9", 169.568, 30.250],
  ["M9", 169.568, 32.250],
  ["M9", 169.568, 34.250],
  ["M9", 169.568, 36.250],
  ["M9", 169.568, 38.250],
  ["M9", 169.568, 76.250],
  ["M9", 169.568, 78.250],
  ["M9", 169.568, 80.250],
  ["M9", 169.568, 82.250],
  ["M9", 169.568, 84.250],
  ["M9", 169.568, 86.250],
  ["M9", 169.568, 88.250],
  ["M9", 169.568, 126.250],
  ["M9", 169.568, 128.250],
  ["M9", 169.568, 130.250],
  ["M9", 169.568, 132.250],
  ["M9", 169.568, 134.250],
  ["M9", 169.568, 136.250],
  ["M9", 169.568, 138.250],
  ["M9", 169.568, 176.250],
  ["M9", 169.568, 178.250],
  ["M9", 169.568, 180.250],
  ["M9", 169.568, 182.250],
  ["M9", 169.568, 184.250],
  ["M9", 169.568, 186.250],
  ["M9", 169.568, 188.250],
  ["M9", 169.568, 226.250],
  ["M9", 169.568, 228.250],
  ["M9", 169.568, 230.250],
  ["M9", 169.568, 232.250],
  ["M9", 169.568, 234.250],
  ["M9", 169.568, 236.250],
  ["M9", 169.568, 238.250],
  ["M9", 169.568, 276.250],
  ["M9", 169.568, 278.250],
  ["M9", 169.568, 280.250],
  ["M9", 169.568, 282.250],
  ["M9", 169.568, 284.250],
  ["M9", 169.568, 286.250],
  ["M9", 169.568, 288.250],
  ["M9", 169.568, 326.250],
  ["M9", 169.568, 328.250],
  ["M9", 169.568, 330.250],
  ["M9", 169.568, 332.250],
  ["M9", 169.568, 334.250],
  ["M9", 169.568, 336.250],
  ["M9", 169.568, 338.250],
  ["M9", 194.568, 1.250],
  ["M9", 194.568, 3.250],
  ["M9", 194.568, 5.250],
  ["M9", 194.568, 7.250],
  ["M9", 194.568, 9.250],
  ["M9", 194.568, 11.250],
  ["M9", 194.568, 13.250],
  ["M9", 194.568, 51.250],
  ["M9", 194.568, 53.250],
  ["M9", 194.568, 55.250],
  ["M9", 194.568, 57.250],
  ["M9", 194.568, 59.250],
  ["M9", 194.568, 61.250],
  ["M9", 194.568, 63.250],
  ["M9", 194.568, 101.250],
  ["M9", 194.568, 103.250],
  ["M9", 194.568, 105.250],
  ["M9", 194.568, 107.250],
  ["M9", 194.568, 109.250],
  ["M9", 194.568, 111.250],
  ["M9", 194.568, 113.250],
  ["M9", 194.568, 151.250],
  ["M9", 194.568, 153.250],
  ["M9", 194.568, 155.250],
  ["M9", 194.568, 157.250],
  ["M9", 194.568, 159.250],
  ["M9", 194.568, 161.250],
  ["M9", 194.568, 163.250],
  ["M9", 194.568, 201.250],
  ["M9", 194.568, 203.250],
  ["M9", 194.568, 205.250],
  ["M9", 194.568, 207.250],
  ["M9", 194.568, 209.250],
  ["M9", 194.568, 211.250],
  ["M9", 194.568, 213.250],
  ["M9", 194.568, 251.250],
  ["M9", 194.568, 253.250],
  ["M9", 194.568, 255.250],
  ["M9", 194.568, 257.250],
  ["M9", 194.568, 259.250],
  ["M9", 194.568, 261.250],
  ["M9", 194.568, 263.250],
  ["M9", 194.568, 301.250],
  ["M9", 194.568, 303.250],
  ["M9", 194.568, 305.250],
  ["M9", 194.568, 307.250],
  ["M9", 194.568, 309.250],
  ["M9", 194.568, 311.250],
  ["M9", 194.568, 313.250],
  ["M9", 194.568, 351.250],
  ["M9", 194.568, 353.250],
  ["M9", 194.568, 355.250],
  ["M9", 194.568, 357.250],
  ["M9", 194.568, 359.250],
  ["M9", 194.568, 361.250],
  ["M9", 194.568, 363.250],
  ["M9", 219.568, 26.250],
  ["M9", 219.568, 28.250],
  ["M9", 219.568, 30.250],
  ["M9", 219.568, 32.250],
  ["M9", 219.568, 34.250],
  ["M9", 219.568, 36.250],
  ["M9", 219.568, 38.250],
  ["M9", 219.568, 76.250],
  ["M9", 219.568, 78.250],
  ["M9", 219.568, 80.250],
  ["M9", 219.568, 82.250],
  ["M9", 219.568, 84.250],
  ["M9", 219.568, 86.250],
  ["M9", 219.568, 88.250],
  ["M9", 219.568, 126.250],
  ["M9", 219.568, 128.250],
  ["M9", 219.568, 130.250],
  ["M9", 219.568, 132.250],
  ["M9", 219.568, 134.250],
  ["M9", 219.568, 136.250],
  ["M9", 219.568, 138.250],
  ["M9", 219.568, 176.250],
  ["M9", 219.568, 178.250],
  ["M9", 219.568, 180.250],
  ["M9", 219.568, 182.250],
  ["M9", 219.568, 184.250],
  ["M9", 219.568, 186.250],
  ["M9", 219.568, 188.250],
  ["M9", 219.568, 226.250],
  ["M9", 219.568, 228.250],
  ["M9", 219.568, 230.250],
  ["M9", 219.568, 232.250],
  ["M9", 219.568, 234.250],
  ["M9", 219.568, 236.250],
  ["M9", 219.568, 238.250],
  ["M9", 219.568, 276.250],
  ["M9", 219.568, 278.250],
  ["M9", 219.568, 280.250],
  ["M9", 219.568, 282.250],
  ["M9", 219.568, 284.250],
  ["M9", 219.568, 286.250],
  ["M9", 219.568, 288.250],
  ["M9", 219.568, 326.250],
  ["M9", 219.568, 328.250],
  ["M9", 219.568, 330.250],
  ["M9", 219.568, 332.250],
  ["M9", 219.568, 334.250],
  ["M9", 219.568, 336.250],
  ["M9", 219.568, 338.250],
  ["M9", 244.568, 1.250],
  ["M9", 244.568, 3.250],
  ["M9", 244.568, 5.250],
  ["M9", 244.568, 7.250],
  ["M9", 244.568, 9.250],
  ["M9", 244.568, 11.250],
  ["M9", 244.568, 13.250],
  ["M9", 244.568, 51.250],
  ["M9", 244.568, 53.250],
  ["M9", 244.568, 55.250],
  ["M9", 244.568, 57.250],
  ["M9", 244.568, 59.250],
  ["M9", 244.568, 61.250],
  ["M9", 244.568, 63.250],
  ["M9", 244.568, 101.250],
  ["M9", 244.568, 103.250],
  ["M9", 244.568, 105.250],
  ["M9", 244.568, 107.250],
  ["M9", 244.568, 109.250],
  ["M9", 244.568, 111.250],
  ["M9", 244.568, 113.250],
  ["M9", 244.568, 151.250],
  ["M9", 244.568, 153.250],
  ["M9", 244.568, 155.250],
  ["M9", 244.568, 157.250],
  ["M9", 244.568, 159.250],
  ["M9", 244.568, 161.250],
  ["M9", 244.568, 163.250],
  ["M9", 244.568, 201.250],
  ["M9", 244.568, 203.250],
  ["M9", 244.568, 205.250],
  ["M9", 244.568, 207.250],
  ["M9", 244.568, 209.250],
  ["M9", 244.568, 211.250],
  ["M9", 244.568, 213.250],
  ["M9", 244.568, 251.250],
  ["M9", 244.568, 253.250],
  ["M9", 244.568, 255.250],
  ["M9", 244.568, 257.250],
  ["M9", 244.568, 259.250],
  ["M9", 244.568, 261.250],
  ["M9", 244.568, 263.250],
  ["M9", 244.568, 301.250],
  ["M9", 244.568, 303.250],
  ["M9", 244.568, 305.250],
  ["M9", 244.568, 307.250],
  ["M9", 244.568, 309.250],
  ["M9", 244.568, 311.250],
  ["M9", 244.568, 313.250],
  ["M9", 244.568, 351.250],
  ["M9", 244.568, 353.250],
  ["M9", 244.568, 355.250],
  ["M9", 244.568, 357.250],
  ["M9", 244.568, 359.250],
  ["M9", 244.568, 361.250],
  ["M9", 244.568, 363.250],
  ["M9", 269.568, 26.250],
  ["M9", 269.568, 28.250],
  ["M9", 269.568, 30.250],
  ["M9", 269.568, 32.250],
  ["M9", 269.568, 34.250],
  ["M9", 269.568, 36.250],
  ["M9", 269.568, 38.250],
  ["M9", 269.568, 76.250],
  ["M9", 269.568, 78.250],
  ["M9", 269.568, 80.250],
  ["M9", 269.568, 82.250],
  ["M9", 269.568, 84.250],
  ["M9", 269.568, 86.250],
  ["M9", 269.568, 88.250],
  ["M9", 269.568, 126.250],
  ["M9", 269.568, 128.250],
  ["M9", 269.568, 130.250],
  ["M9", 269.568, 132.250],
  ["M9", 269.568, 134.250],
  ["M9", 269.568, 136.250],
  ["M9", 269.568, 138.250],
  ["M9", 269.568, 176.250],
  ["M9", 269.568, 178.250],
  ["M9", 269.568, 180.250],
  ["M9", 269.568, 182.250],
  ["M9", 269.568, 184.250],
  ["M9", 269.568, 186.250],
  ["M9", 269.568, 188.250],
  ["M9", 269.568, 226.250],
  ["M9", 269.568, 228.250],
  ["M9", 269.568, 230.250],
  ["M9", 269.568, 232.250],
  ["M9", 269.568, 234.250],
  ["M9", 269.568, 236.250],
  ["M9", 269.568, 238.250],
  ["M9", 269.568, 276.250],
  ["M9", 269.568, 278.250],
  ["M9", 269.568, 280.250],
  ["M9", 269.568, 282.250],
  ["M9", 269.568, 284.250],
  ["M9", 269.568, 286.250],
  ["M9", 269.568, 288.250],
  ["M9", 269.568, 326.250],
  ["M9", 269.568, 328.250],
  ["M9", 269.568, 330.250],
  ["M9", 269.568, 332.250],
  ["M9", 269.568, 334.250],
  ["M9", 269.568, 336.250],
  ["M9", 269.568, 338.250],
  ["M9", 294.568, 1.250],
  ["M9", 294.568, 3.250],
  ["M9", 294.568, 5.250],
  ["M9", 294.568, 7.250],
  ["M9", 294.568, 9.250],
  ["M9", 294.568, 11.250],
  ["M9", 294.568, 13.250],
  ["M9", 294.568, 51.250],
  ["M9", 294.568, 53.250],
  ["M9", 294.568, 55.250],
  ["M9", 294.568, 57.250],
  ["M9", 294.568, 59.250],
  ["M9", 294.568, 61.250],
  ["M9", 294.568, 63.250],
  ["M9", 294.568, 101.250],
  ["M9", 294.568, 103.250],
  ["M9", 294.568, 105.250],
  ["M9", 294.568, 107.250],
  ["M9", 294.568, 109.250],
  ["M9", 294.568, 111.250],
  ["M9", 294.568, 113.250],
  ["M9", 294.568, 151.250],
  ["M9", 294.568, 153.250],
  ["M9", 294.568, 155.250],
  ["M9", 294.568, 157.250],
  ["M9", 294.568, 159.250],
  ["M9", 294.568, 161.250],
  ["M9", 294.568, 163.250],
  ["M9", 294.568, 201.250],
  ["M9", 294.568, 203.250],
  ["M9", 294.568, 205.250],
  ["M9", 294.568, 207.250],
  ["M9", 294.568, 209.250],
  ["M9", 294.568, 211.250],
  ["M9", 294.568, 213.250],
  ["M9", 294.568, 251.250],
  ["M9", 294.568, 253.250],
  ["M9", 294.568, 255.250],
  ["M9", 294.568, 257.250],
  ["M9", 294.568, 259.250],
  ["M9", 294.568, 261.250],
  ["M9", 294.568, 263.250],
  ["M9", 294.568, 301.250],
  ["M9", 294.568, 303.250],
  ["M9", 294.568, 305.250],
  ["M9", 294.568, 307.250],
  ["M9", 294.568, 309.250],
  ["M9", 294.568, 311.250],
  ["M9", 294.568, 313.250],
  ["M9", 294.568, 351.250],
  ["M9", 294.568, 353.250],
  ["M9", 294.568, 355.250],
  ["M9", 294.568, 357.250],
  ["M9", 294.568, 359.250],
  ["M9", 294.568, 361.250],
  ["M9", 294.568, 363.250],
  ["M9", 319.568, 26.250],
  ["M9", 319.568, 28.250],
  ["M9", 319.568, 30.250],
  ["M9", 319.568, 32.250],
  ["M9", 319.568, 34.250],
  ["M9", 319.568, 36.250],
  ["M9", 319.568, 38.250],
  ["M9", 319.568, 76.250],
  ["M9", 319.568, 78.250],
  ["M9", 319.568, 80.250],
  ["M9", 319.568, 82.250],
  ["M9", 319.568, 84.250],
  ["M9", 319.568, 86.250],
  ["M9", 319.568, 88.250],
  ["M9", 319.568, 126.250],
  ["M9", 319.568, 128.250],
  ["M9", 319.568, 130.250],
  ["M9", 319.568, 132.250],
  ["M9", 319.568, 134.250],
  ["M9", 319.568, 136.250],
  ["M9", 319.568, 138.250],
  ["M9", 319.568, 176.250],
  ["M9", 319.568, 178.250],
  ["M9", 319.568, 180.250],
  ["M9", 319.568, 182.250],
  ["M9", 319.568, 184.250],
  ["M9", 319.568, 186.250],
  ["M9", 319.568, 188.250],
  ["M9", 319.568, 226.250],
  ["M9", 319.568, 228.250],
  ["M9", 319.568, 230.250],
  ["M9", 319.568, 232.250],
  ["M9", 319.568, 234.250],
  ["M9", 319.568, 236.250],
  ["M9", 319.568, 238.250],
  ["M9", 319.568, 276.250],
  ["M9", 319.568, 278.250],
  ["M9", 319.568, 280.250],
  ["M9", 319.568, 282.250],
  ["M9", 319.568, 284.250],
  ["M9", 319.568, 286.250],
  ["M9", 319.568, 288.250],
  ["M9", 319.568, 326.250],
  ["M9", 319.568, 328.250],
  ["M9", 319.568, 330.250],
  ["M9", 319.568, 332.250],
  ["M9", 319.568, 334.250],
  ["M9", 319.568, 336.250],
  ["M9", 319.568, 338.250],
]
