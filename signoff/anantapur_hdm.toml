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
  ["M9", 7.296, 1.250],
  ["M9", 7.296, 3.250],
  ["M9", 7.296, 5.250],
  ["M9", 7.296, 7.250],
  ["M9", 7.296, 9.250],
  ["M9", 7.296, 11.250],
  ["M9", 7.296, 13.250],
  ["M9", 7.296, 51.250],
  ["M9", 7.296, 53.250],
  ["M9", 7.296, 55.250],
  ["M9", 7.296, 57.250],
  ["M9", 7.296, 59.250],
  ["M9", 7.296, 61.250],
  ["M9", 7.296, 63.250],
  ["M9", 7.296, 101.250],
  ["M9", 7.296, 103.250],
  ["M9", 7.296, 105.250],
  ["M9", 7.296, 107.250],
  ["M9", 7.296, 109.250],
  ["M9", 7.296, 111.250],
  ["M9", 7.296, 113.250],
  ["M9", 7.296, 151.250],
  ["M9", 7.296, 153.250],
  ["M9", 7.296, 155.250],
  ["M9", 7.296, 157.250],
  ["M9", 7.296, 159.250],
  ["M9", 7.296, 161.250],
  ["M9", 7.296, 163.250],
  ["M9", 7.296, 201.250],
  ["M9", 7.296, 203.250],
  ["M9", 7.296, 205.250],
  ["M9", 7.296, 207.250],
  ["M9", 7.296, 209.250],
  ["M9", 7.296, 211.250],
  ["M9", 7.296, 213.250],
  ["M9", 7.296, 251.250],
  ["M9", 7.296, 253.250],
  ["M9", 7.296, 255.250],
  ["M9", 7.296, 257.250],
  ["M9", 7.296, 259.250],
  ["M9", 7.296, 261.250],
  ["M9", 7.296, 263.250],
  ["M9", 7.296, 301.250],
  ["M9", 7.296, 303.250],
  ["M9", 7.296, 305.250],
  ["M9", 7.296, 307.250],
  ["M9", 7.296, 309.250],
  ["M9", 7.296, 311.250],
  ["M9", 7.296, 313.250],
  ["M9", 7.296, 351.250],
  ["M9", 7.296, 353.250],
  ["M9", 7.296, 355.250],
  ["M9", 7.296, 357.250],
  ["M9", 7.296, 359.250],
  ["M9", 7.296, 361.250],
  ["M9", 7.296, 363.250],
  ["M9", 32.296, 26.250],
  ["M9", 32.296, 28.250],
  ["M9", 32.296, 30.250],
  ["M9", 32.296, 32.250],
  ["M9", 32.296, 34.250],
  ["M9", 32.296, 36.250],
  ["M9", 32.296, 38.250],
  ["M9", 32.296, 76.250],
  ["M9", 32.296, 78.250],
  ["M9", 32.296, 80.250],
  ["M9", 32.296, 82.250],
  ["M9", 32.296, 84.250],
  ["M9", 32.296, 86.250],
  ["M9", 32.296, 88.250],
  ["M9", 32.296, 126.250],
  ["M9", 32.296, 128.250],
  ["M9", 32.296, 130.250],
  ["M9", 32.296, 132.250],
  ["M9", 32.296, 134.250],
  ["M9", 32.296, 136.250],
  ["M9", 32.296, 138.250],
  ["M9", 32.296, 176.250],
  ["M9", 32.296, 178.250],
  ["M9", 32.296, 180.250],
  ["M9", 32.296, 182.250],
  ["M9", 32.296, 184.250],
  ["M9", 32.296, 186.250],
  ["M9", 32.296, 188.250],
  ["M9", 32.296, 226.250],
  ["M9", 32.296, 228.250],
  ["M9", 32.296, 230.250],
  ["M9", 32.296, 232.250],
  ["M9", 32.296, 234.250],
  ["M9", 32.296, 236.250],
  ["M9", 32.296, 238.250],
  ["M9", 32.296, 276.250],
  ["M9", 32.296, 278.250],
  ["M9", 32.296, 280.250],
  ["M9", 32.296, 282.250],
  ["M9", 32.296, 284.250],
  ["M9", 32.296, 286.250],
  ["M9", 32.296, 288.250],
  ["M9", 32.296, 326.250],
  ["M9", 32.296, 328.250],
  ["M9", 32.296, 330.250],
  ["M9", 32.296, 332.250],
  ["M9", 32.296, 334.250],
  ["M9", 32.296, 336.250],
  ["M9", 32.296, 338.250],
  ["M9", 57.296, 1.250],
  ["M9", 57.296, 3.250],
  ["M9", 57.296, 5.250],
  ["M9", 57.296, 7.250],
  ["M9", 57.296, 9.250],
  ["M9", 57.296, 11.250],
  ["M9", 57.296, 13.250],
  ["M9", 57.296, 51.250],
  ["M9", 57.296, 53.250],
  ["M9", 57.296, 55.250],
  ["M9", 57.296, 57.250],
  ["M9", 57.296, 59.250],
  ["M9", 57.296, 61.250],
  ["M9", 57.296, 63.250],
  ["M9", 57.296, 101.250],
  ["M9", 57.296, 103.250],
  ["M9", 57.296, 105.250],
  ["M9", 57.296, 107.250],
  ["M9", 57.296, 109.250],
  ["M9", 57.296, 111.250],
  ["M9", 57.296, 113.250],
  ["M9", 57.296, 151.250],
  ["M9", 57.296, 153.250],
  ["M9", 57.296, 155.250],
  ["M9", 57.296, 157.250],
  ["M9", 57.296, 159.250],
  ["M9", 57.296, 161.250],
  ["M9", 57.296, 163.250],
  ["M9", 57.296, 201.250],
  ["M9", 57.296, 203.250],
  ["M9", 57.296, 205.250],
  ["M9", 57.296, 207.250],
  ["M9", 57.296, 209.250],
  ["M9", 57.296, 211.250],
  ["M9", 57.296, 213.250],
  ["M9", 57.296, 251.250],
  ["M9", 57.296, 253.250],
  ["M9", 57.296, 255.250],
  ["M9", 57.296, 257.250],
  ["M9", 57.296, 259.250],
  ["M9", 57.296, 261.250],
  ["M9", 57.296, 263.250],
  ["M9", 57.296, 301.250],
  ["M9", 57.296, 303.250],
  ["M9", 57.296, 305.250],
  ["M9", 57.296, 307.250],
  ["M9", 57.296, 309.250],
  ["M9", 57.296, 311.250],
  ["M9", 57.296, 313.250],
  ["M9", 57.296, 351.250],
  ["M9", 57.296, 353.250],
  ["M9", 57.296, 355.250],
  ["M9", 57.296, 357.250],
  ["M9", 57.296, 359.250],
  ["M9", 57.296, 361.250],
  ["M9", 57.296, 363.250],
  ["M9", 82.296, 26.250],
  ["M9", 82.296, 28.250],
  ["M9", 82.296, 30.250],
  ["M9", 82.296, 32.250],
  ["M9", 82.296, 34.250],
  ["M9", 82.296, 36.250],
  ["M9", 82.296, 38.250],
  ["M9", 82.296, 76.250],
  ["M9", 82.296, 78.250],
  ["M9", 82.296, 80.250],
  ["M9", 82.296, 82.250],
  ["M9", 82.296, 84.250],
  ["M9", 82.296, 86.250],
  ["M9", 82.296, 88.250],
  ["M9", 82.296, 126.250],
  ["M9", 82.296, 128.250],
  ["M9", 82.296, 130.250],
  ["M9", 82.296, 132.250],
  ["M9", 82.296, 134.250],
  ["M9", 82.296, 136.250],
  ["M9", 82.296, 138.250],
  ["M9", 82.296, 176.250],
  ["M9", 82.296, 178.250],
  ["M9", 82.296, 180.250],
  ["M9", 82.296, 182.250],
  ["M9", 82.296, 184.250],
  ["M9", 82.296, 186.250],
  ["M9", 82.296, 188.250],
  ["M9", 82.296, 226.250],
  ["M9", 82.296, 228.250],
  ["M9", 82.296, 230.250],
  ["M9", 82.296, 232.250],
  ["M9", 82.296, 234.250],
  ["M9", 82.296, 236.250],
  ["M9", 82.296, 238.250],
  ["M9", 82.296, 276.250],
  ["M9", 82.296, 278.250],
  ["M9", 82.296, 280.250],
  ["M9", 82.296, 282.250],
  ["M9", 82.296, 284.250],
  ["M9", 82.296, 286.250],
  ["M9", 82.296, 288.250],
  ["M9", 82.296, 326.250],
  ["M9", 82.296, 328.250],
  ["M9", 82.296, 330.250],
  ["M9", 82.296, 332.250],
  ["M9", 82.296, 334.250],
  ["M9", 82.296, 336.250],
  ["M9", 82.296, 338.250],
  ["M9", 107.296, 1.250],
  ["M9", 107.296, 3.250],
  ["M9", 107.296, 5.250],
  ["M9", 107.296, 7.250],
  ["M9", 107.296, 9.250],
  ["M9", 107.296, 11.250],
  ["M9", 107.296, 13.250],
  ["M9", 107.296, 51.250],
  ["M9", 107.296, 53.250],
  ["M9", 107.296, 55.250],
  ["M9", 107.296, 57.250],
  ["M9", 107.296, 59.250],
  ["M9", 107.296, 61.250],
  ["M9", 107.296, 63.250],
  ["M9", 107.296, 101.250],
  ["M9", 107.296, 103.250],
  ["M9", 107.296, 105.250],
  ["M9", 107.296, 107.250],
  ["M9", 107.296, 109.250],
  ["M9", 107.296, 111.250],
  ["M9", 107.296, 113.250],
  ["M9", 107.296, 151.250],
  ["M9", 107.296, 153.250],
  ["M9", 107.296, 155.250],
  ["M9", 107.296, 157.250],
  ["M9", 107.296, 159.250],
  ["M9", 107.296, 161.250],
  ["M9", 107.296, 163.250],
  ["M9", 107.296, 201.250],
  ["M9", 107.296, 203.250],
  ["M9", 107.296, 205.250],
  ["M9", 107.296, 207.250],
  ["M9", 107.296, 209.250],
  ["M9", 107.296, 211.250],
  ["M9", 107.296, 213.250],
  ["M9", 107.296, 251.250],
  ["M9", 107.296, 253.250],
  ["M9", 107.296, 255.250],
  ["M9", 107.296, 257.250],
  ["M9", 107.296, 259.250],
  ["M9", 107.296, 261.250],
  ["M9", 107.296, 263.250],
  ["M9", 107.296, 301.250],
  ["M9", 107.296, 303.250],
  ["M9", 107.296, 305.250],
  ["M9", 107.296, 307.250],
  ["M9", 107.296, 309.250],
  ["M9", 107.296, 311.250],
  ["M9", 107.296, 313.250],
  ["M9", 107.296, 351.250],
  ["M9", 107.296, 353.250],
  ["M9", 107.296, 355.250],
  ["M9", 107.296, 357.250],
  ["M9", 107.296, 359.250],
  ["M9", 107.296, 361.250],
  ["M9", 107.296, 363.250],
  ["M9", 132.296, 26.250],
  ["M9", 132.296, 28.250],
  ["M9", 132.296, 30.250],
  ["M9", 132.296, 32.250],
  ["M9", 132.296, 34.250],
  ["M9", 132.296, 36.250],
  ["M9", 132.296, 38.250],
  ["M9", 132.296, 76.250],
  ["M9", 132.296, 78.250],
  ["M9", 132.296, 80.250],
  ["M9", 132.296, 82.250],
  ["M9", 132.296, 84.250],
  ["M9", 132.296, 86.250],
  ["M9", 132.296, 88.250],
  ["M9", 132.296, 126.250],
  ["M9", 132.296, 128.250],
  ["M9", 132.296, 130.250],
  ["M9", 132.296, 132.250],
  ["M9", 132.296, 134.250],
  ["M9", 132.296, 136.250],
  ["M9", 132.296, 138.250],
  ["M9", 132.296, 176.250],
  ["M9", 132.296, 178.250],
  ["M9", 132.296, 180.250],
  ["M9", 132.296, 182.250],
  ["M9", 132.296, 184.250],
  ["M9", 132.296, 186.250],
  ["M9", 132.296, 188.250],
  ["M9", 132.296, 226.250],
  ["M9", 132.296, 228.250],
  ["M9", 132.296, 230.250],
  ["M9", 132.296, 232.250],
  ["M9", 132.296, 234.250],
  ["M9", 132.296, 236.250],
  ["M9", 132.296, 238.250],
  ["M9", 132.296, 276.250],
  ["M9", 132.296, 278.250],
  ["M9", 132.296, 280.250],
  ["M9", 132.296, 282.250],
  ["M9", 132.296, 284.250],
  ["M9", 132.296, 286.250],
  ["M9", 132.296, 288.250],
  ["M9", 132.296, 326.250],
  ["M9", 132.296, 328.250],
  ["M9", 132.296, 330.250],
  ["M9", 132.296, 332.250],
  ["M9", 132.296, 334.250],
  ["M9", 132.296, 336.250],
  ["M9", 132.296, 338.250],
  ["M9", 157.296, 1.250],
  ["M9", 157.296, 3.250],
  ["M9", 157.296, 5.250],
  ["M9", 157.296, 7.250],
  ["M9", 157.296, 9.250],
  ["M9", 157.296, 11.250],
  ["M9", 157.296, 13.250],
  ["M9", 157.296, 51.250],
  ["M9", 157.296, 53.250],
  ["M9", 157.296, 55.250],
  ["M9", 157.296, 57.250],
  ["M9", 157.296, 59.250],
  ["M9", 157.296, 61.250],
  ["M9", 157.296, 63.250],
  ["M9", 157.296, 101.250],
  ["M9", 157.296, 103.250],
  ["M9", 157.296, 105.250],
  ["M9", 157.296, 107.250],
  ["M9", 157.296, 109.250],
  ["M9", 157.296, 111.250],
  ["M9", 157.296, 113.250],
  ["M9", 157.296, 151.250],
  ["M9", 157.296, 153.250],
  ["M9", 157.296, 155.250],
  ["M9", 157.296, 157.250],
  ["M9", 157.296, 159.250],
  ["M9", 157.296, 161.250],
  ["M9", 157.296, 163.250],
  ["M9", 157.296, 201.250],
  ["M9", 157.296, 203.250],
  ["M9", 157.296, 205.250],
  ["M9", 157.296, 207.250],
  ["M9", 157.296, 209.250],
  ["M9", 157.296, 211.250],
  ["M9", 157.296, 213.250],
  ["M9", 157.296, 251.250],
  ["M9", 157.296, 253.250],
  ["M9", 157.296, 255.250],
  ["M9", 157.296, 257.250],
  ["M9", 157.296, 259.250],
  ["M9", 157.296, 261.250],
  ["M9", 157.296, 263.250],
  ["M9", 157.296, 301.250],
  ["M9", 157.296, 303.250],
  ["M9", 157.296, 305.250],
  ["M9", 157.296, 307.250],
  ["M9", 157.296, 309.250],
  ["M9", 157.296, 311.250],
  ["M9", 157.296, 313.250],
  ["M9", 157.296, 351.250],
  ["M9", 157.296, 353.250],
  ["M9", 157.296, 355.250],
  ["M9", 157.296, 357.250],
  ["M9", 157.296, 359.250],
  ["M9", 157.296, 361.250],
  ["M9", 157.296, 363.250],
  ["M9", 182.296, 26.250],
  ["M9", 182.296, 28.250],
  ["M9", 182.296, 30.250],
  ["M9", 182.296, 32.250],
  ["M9", 182.296, 34.250],
  ["M9", 182.296, 36.250],
  ["M9", 182.296, 38.250],
  ["M9", 182.296, 76.250],
  ["M9", 182.296, 78.250],
  ["M9", 182.296, 80.250],
  ["M9", 182.296, 82.250],
  ["M9", 182.296, 84.250],
  ["M9", 182.296, 86.250],
  ["M9", 182.296, 88.250],
  ["M9", 182.296, 126.250],
  ["M9", 182.296, 128.250],
  ["M9", 182.296, 130.250],
  ["M9", 182.296, 132.250],
  ["M9", 182.296, 134.250],
  ["M9", 182.296, 136.250],
  ["M9", 182.296, 138.250],
  ["M9", 182.296, 176.250],
  ["M9", 182.296, 178.250],
  ["M9", 182.296, 180.250],
  ["M9", 182.296, 182.250],
  ["M9", 182.296, 184.250],
  ["M9", 182.296, 186.250],
  ["M9", 182.296, 188.250],
  ["M9", 182.296, 226.250],
  ["M9", 182.296, 228.250],
  ["M9", 182.296, 230.250],
  ["M9", 182.296, 232.250],
  ["M9", 182.296, 234.250],
  ["M9", 182.296, 236.250],
  ["M9", 182.296, 238.250],
  ["M9", 182.296, 276.250],
  ["M9", 182.296, 278.250],
  ["M9", 182.296, 280.250],
  ["M9", 182.296, 282.250],
  ["M9", 182.296, 284.250],
  ["M9", 182.296, 286.250],
  ["M9", 182.296, 288.250],
  ["M9", 182.296, 326.250],
  ["M9", 182.296, 328.250],
  ["M9", 182.296, 330.250],
  ["M9", 182.296, 332.250],
  ["M9", 182.296, 334.250],
  ["M9", 182.296, 336.250],
  ["M9", 182.296, 338.250],
  ["M9", 207.296, 1.250],
  ["M9", 207.296, 3.250],
  ["M9", 207.296, 5.250],
  ["M9", 207.296, 7.250],
  ["M9", 207.296, 9.250],
  ["M9", 207.296, 11.250],
  ["M9", 207.296, 13.250],
  ["M9", 207.296, 51.250],
  ["M9", 207.296, 53.250],
  ["M9", 207.296, 55.250],
  ["M9", 207.296, 57.250],
  ["M9", 207.296, 59.250],
  ["M9", 207.296, 61.250],
  ["M9", 207.296, 63.250],
  ["M9", 207.296, 101.250],
  ["M9", 207.296, 103.250],
  ["M9", 207.296, 105.250],
  ["M9", 207.296, 107.250],
  ["M9", 207.296, 109.250],
  ["M9", 207.296, 111.250],
  ["M9", 207.296, 113.250],
  ["M9", 207.296, 151.250],
  ["M9", 207.296, 153.250],
  ["M9", 207.296, 155.250],
  ["M9", 207.296, 157.250],
  ["M9", 207.296, 159.250],
  ["M9", 207.296, 161.250],
  ["M9", 207.296, 163.250],
  ["M9", 207.296, 201.250],
  ["M9", 207.296, 203.250],
  ["M9", 207.296, 205.250],
  ["M9", 207.296, 207.250],
  ["M9", 207.296, 209.250],
  ["M9", 207.296, 211.250],
  ["M9", 207.296, 213.250],
  ["M9", 207.296, 251.250],
  ["M9", 207.296, 253.250],
  ["M9", 207.296, 255.250],
  ["M9", 207.296, 257.250],
  ["M9", 207.296, 259.250],
  ["M9", 207.296, 261.250],
  ["M9", 207.296, 263.250],
  ["M9", 207.296, 301.250],
  ["M9", 207.296, 303.250],
  ["M9", 207.296, 305.250],
  ["M9", 207.296, 307.250],
  ["M9", 207.296, 309.250],
  ["M9", 207.296, 311.250],
  ["M9", 207.296, 313.250],
  ["M9", 207.296, 351.250],
  ["M9", 207.296, 353.250],
  ["M9", 207.296, 355.250],
  ["M9", 207.296, 357.250],
  ["M9", 207.296, 359.250],
  ["M9", 207.296, 361.250],
  ["M9", 207.296, 363.250],
  ["M9", 232.296, 26.250],
  ["M9", 232.296, 28.250],
  ["M9", 232.296, 30.250],
  ["M9", 232.296, 32.250],
  ["M9", 232.296, 34.250],
  ["M9", 232.296, 36.250],
  ["M9", 232.296, 38.250],
  ["M9", 232.296, 76.250],
  ["M9", 232.296, 78.250],
  ["M9", 232.296, 80.250],
  ["M9", 232.296, 82.250],
  ["M9", 232.296, 84.250],
  ["M9", 232.296, 86.250],
  ["M9", 232.296, 88.250],
  ["M9", 232.296, 126.250],
  ["M9", 232.296, 128.250],
  ["M9", 232.296, 130.250],
  ["M9", 232.296, 132.250],
  ["M9", 232.296, 134.250],
  ["M9", 232.296, 136.250],
  ["M9", 232.296, 138.250],
  ["M9", 232.296, 176.250],
  ["M9", 232.296, 178.250],
  ["M9", 232.296, 180.250],
  ["M9", 232.296, 182.250],
  ["M9", 232.296, 184.250],
  ["M9", 232.296, 186.250],
  ["M9", 232.296, 188.250],
  ["M9", 232.296, 226.250],
  ["M9", 232.296, 228.250],
  ["M9", 232.296, 230.250],
  ["M9", 232.296, 232.250],
  ["M9", 232.296, 234.250],
  ["M9", 232.296, 236.250],
  ["M9", 232.296, 238.250],
  ["M9", 232.296, 276.250],
  ["M9", 232.296, 278.250],
  ["M9", 232.296, 280.250],
  ["M9", 232.296, 282.250],
  ["M9", 232.296, 284.250],
  ["M9", 232.296, 286.250],
  ["M9", 232.296, 288.250],
  ["M9", 232.296, 326.250],
  ["M9", 232.296, 328.250],
  ["M9", 232.296, 330.250],
  ["M9", 232.296, 332.250],
  ["M9", 232.296, 334.250],
  ["M9", 232.296, 336.250],
  ["M9", 232.296, 338.250],
  ["M9", 257.296, 1.250],
  ["M9", 257.296, 3.250],
  ["M9", 257.296, 5.250],
  ["M9", 257.296, 7.250],
  ["M9", 257.296, 9.250],
  ["M9", 257.296, 11.250],
  ["M9", 257.296, 13.250],
  ["M9", 257.296, 51.250],
  ["M9", 257.296, 53.250],
  ["M9", 257.296, 55.250],
  ["M9", 257.296, 57.250],
  ["M9", 257.296, 59.250],
  ["M9", 257.296, 61.250],
  ["M9", 257.296, 63.250],
  ["M9", 257.296, 101.250],
  ["M9", 257.296, 103.250],
  ["M9", 257.296, 105.250],
  ["M9", 257.296, 107.250],
  ["M9", 257.296, 109.250],
  ["M9", 257.296, 111.250],
  ["M9", 257.296, 113.250],
  ["M9", 257.296, 151.250],
  ["M9", 257.296, 153.250],
  ["M9", 257.296, 155.250],
  ["M9", 257.296, 157.250],
  ["M9", 257.296, 159.250],
  ["M9", 257.296, 161.250],
  ["M9", 257.296, 163.250],
  ["M9", 257.296, 201.250],
  ["M9", 257.296, 203.250],
  ["M9", 257.296, 205.250],
  ["M9", 257.296, 207.250],
  ["M9", 257.296, 209.250],
  ["M9", 257.296, 211.250],
  ["M9", 257.296, 213.250],
  ["M9", 257.296, 251.250],
  ["M9", 257.296, 253.250],
  ["M9", 257.296, 255.250],
  ["M9", 257.296, 257.250],
  ["M9", 257.296, 259.250],
  ["M9", 257.296, 261.250],
  ["M9", 257.296, 263.250],
  ["M9", 257.296, 301.250],
  ["M9", 257.296, 303.250],
  ["M9", 257.296, 305.250],
  ["M9", 257.296, 307.250],
  ["M9", 257.296, 309.250],
  ["M9", 257.296, 311.250],
  ["M9", 257.296, 313.250],
  ["M9", 257.296, 351.250],
  ["M9", 257.296, 353.250],
  ["M9", 257.296, 355.250],
  ["M9", 257.296, 357.250],
  ["M9", 257.296, 359.250],
  ["M9", 257.296, 361.250],
  ["M9", 257.296, 363.250],
  ["M9", 282.296, 26.250],
  ["M9", 282.296, 28.250],
  ["M9", 282.296, 30.250],
  ["M9", 282.296, 32.250],
  ["M9", 282.296, 34.250],
  ["M9", 282.296, 36.250],
  ["M9", 282.296, 38.250],
  ["M9", 282.296, 76.250],
  ["M9", 282.296, 78.250],
  ["M9", 282.296, 80.250],
  ["M9", 282.296, 82.250],
  ["M9", 282.296, 84.250],
  ["M9", 282.296, 86.250],
  ["M9", 282.296, 88.250],
  ["M9", 282.296, 126.250],
  ["M9", 282.296, 128.250],
  ["M9", 282.296, 130.250],
  ["M9", 282.296, 132.250],
  ["M9", 282.296, 134.250],
  ["M9", 282.296, 136.250],
  ["M9", 282.296, 138.250],
  ["M9", 282.296, 176.250],
  ["M9", 282.296, 178.250],
  ["M9", 282.296, 180.250],
  ["M9", 282.296, 182.250],
  ["M9", 282.296, 184.250],
  ["M9", 282.296, 186.250],
  ["M9", 282.296, 188.250],
  ["M9", 282.296, 226.250],
  ["M9", 282.296, 228.250],
  ["M9", 282.296, 230.250],
  ["M9", 282.296, 232.250],
  ["M9", 282.296, 234.250],
  ["M9", 282.296, 236.250],
  ["M9", 282.296, 238.250],
  ["M9", 282.296, 276.250],
  ["M9", 282.296, 278.250],
  ["M9", 282.296, 280.250],
  ["M9", 282.296, 282.250],
  ["M9", 282.296, 284.250],
  ["M9", 282.296, 286.250],
  ["M9", 282.296, 288.250],
  ["M9", 282.296, 326.250],
  ["M9", 282.296, 328.250],
  ["M9", 282.296, 330.250],
  ["M9", 282.296, 332.250],
  ["M9", 282.296, 334.250],
  ["M9", 282.296, 336.250],
  ["M9", 282.296, 338.250],
  ["M9", 307.296, 1.250],
  ["M9", 307.296, 3.250],
  ["M9", 307.296, 5.250],
  ["M9", 307.296, 7.250],
  ["M9", 307.296, 9.250],
  ["M9", 307.296, 11.250],
  ["M9", 307.296, 13.250],
  ["M9", 307.296, 51.250],
  ["M9", 307.296, 53.250],
  ["M9", 307.296, 55.250],
  ["M9", 307.296, 57.250],
  ["M9", 307.296, 59.250],
  ["M9", 307.296, 61.250],
  ["M9", 307.296, 63.250],
  ["M9", 307.296, 101.250],
  ["M9", 307.296, 103.250],
  ["M9", 307.296, 105.250],
  ["M9", 307.296, 107.250],
  ["M9", 307.296, 109.250],
  ["M9", 307.296, 111.250],
  ["M9", 307.296, 113.250],
  ["M9", 307.296, 151.250],
  ["M9", 307.296, 153.250],
  ["M9", 307.296, 155.250],
  ["M9", 307.296, 157.250],
  ["M9", 307.296, 159.250],
  ["M9", 307.296, 161.250],
  ["M9", 307.296, 163.250],
  ["M9", 307.296, 201.250],
  ["M9", 307.296, 203.250],
  ["M9", 307.296, 205.250],
  ["M9", 307.296, 207.250],
  ["M9", 307.296, 209.250],
  ["M9", 307.296, 211.250],
  ["M9", 307.296, 213.250],
  ["M9", 307.296, 251.250],
  ["M9", 307.296, 253.250],
  ["M9", 307.296, 255.250],
  ["M9", 307.296, 257.250],
  ["M9", 307.296, 259.250],
  ["M9", 307.296, 261.250],
  ["M9", 307.296, 263.250],
  ["M9", 307.296, 301.250],
  ["M9", 307.296, 303.250],
  ["M9", 307.296, 305.250],
  ["M9", 307.296, 307.250],
  ["M9", 307.296, 309.250],
  ["M9", 307.296, 311.250],
  ["M9", 307.296, 313.250],
  ["M9", 307.296, 351.250],
  ["M9", 307.296, 353.250],
  ["M9", 307.296, 355.250],
  ["M9", 307.296, 357.250],
  ["M9", 307.296, 359.250],
  ["M9", 307.296, 361.250],
  ["M9", 307.296, 363.250],
  ["M9", 332.296, 26.250],
  ["M9", 332.296, 28.250],
  ["M9", 332.296, 30.250],
  ["M9", 332.296, 32.250],
  ["M9", 332.296, 34.250],
  ["M9", 332.296, 36.250],
  ["M9", 332.296, 38.250],
  ["M9", 332.296, 76.250],
  ["M9", 332.296, 78.250],
  ["M9", 332.296, 80.250],
  ["M9", 332.296, 82.250],
  ["M9", 332.296, 84.250],
  ["M9", 332.296, 86.250],
  ["M9", 332.296, 88.250],
  ["M9", 332.296, 126.250],
  ["M9", 332.296, 128.250],
  ["M9", 332.296, 130.250],
  ["M9", 332.296, 132.250],
  ["M9", 332.296, 134.250],
  ["M9", 332.296, 136.250],
  ["M9", 332.296, 138.250],
  ["M9", 332.296, 176.250],
  ["M9", 332.296, 178.250],
  ["M9", 332.296, 180.250],
  ["M9", 332.296, 182.250],
  ["M9", 332.296, 184.250],
  ["M9", 332.296, 186.250],
  ["M9", 332.296, 188.250],
  ["M9", 332.296, 226.250],
  ["M9", 332.296, 228.250],
  ["M9", 332.296, 230.250],
  ["M9", 332.296, 232.250],
  ["M9", 332.296, 234.250],
  ["M9", 332.296, 236.250],
  ["M9", 332.296, 238.250],
  ["M9", 332.296, 276.250],
  ["M9", 332.296, 278.250],
  ["M9", 332.296, 280.250],
  ["M9", 332.296, 282.250],
  ["M9", 332.296, 284.250],
  ["M9", 332.296, 286.250],
  ["M9", 332.296, 288.250],
  ["M9", 332.296, 326.250],
  ["M9", 332.296, 328.250],
  ["M9", 332.296, 330.250],
  ["M9", 332.296, 332.250],
  ["M9", 332.296, 334.250],
  ["M9", 332.296, 336.250],
  ["M9", 332.296, 338.250],
  ["M9", 357.296, 1.250],
  ["M9", 357.296, 3.250],
  ["M9", 357.296, 5.250],
  ["M9", 357.296, 7.250],
  ["M9", 357.296, 9.250],
  ["M9", 357.296, 11.250],
  ["M9", 357.296, 13.250],
  ["M9", 357.296, 51.250],
  ["M9", 357.296, 53.250],
  ["M9", 357.296, 55.250],
  ["M9", 357.296, 57.250],
  ["M9", 357.296, 59.250],
  ["M9", 357.296, 61.250],
  ["M9", 357.296, 63.250],
  ["M9", 357.296, 101.250],
  ["M9", 357.296, 103.250],
  ["M9", 357.296, 105.250],
  ["M9", 357.296, 107.250],
  ["M9", 357.296, 109.250],
  ["M9", 357.296, 111.250],
  ["M9", 357.296, 113.250],
  ["M9", 357.296, 151.250],
  ["M9", 357.296, 153.250],
  ["M9", 357.296, 155.250],
  ["M9", 357.296, 157.250],
  ["M9", 357.296, 159.250],
  ["M9", 357.296, 161.250],
  ["M9", 357.296, 163.250],
  ["M9", 357.296, 201.250],
  ["M9", 357.296, 203.250],
  ["M9", 357.296, 205.250],
  ["M9", 357.296, 207.250],
  ["M9", 357.296, 209.250],
  ["M9", 357.296, 211.250],
  ["M9", 357.296, 213.250],
  ["M9", 357.296, 251.250],
  ["M9", 357.296, 253.250],
  ["M9", 357.296, 255.250],
  ["M9", 357.296, 257.250],
  ["M9", 357.296, 259.250],
  ["M9", 357.296, 261.250],
  ["M9", 357.296, 263.250],
  ["M9", 357.296, 301.250],
  ["M9", 357.296, 303.250],
  ["M9", 357.296, 305.250],
  ["M9", 357.296, 307.250],
  ["M9", 357.296, 309.250],
  ["M9", 357.296, 311.250],
  ["M9", 357.296, 313.250],
  ["M9", 357.296, 351.250],
  ["M9", 357.296, 353.250],
  ["M9", 357.296, 355.250],
  ["M9", 357.296, 357.250],
  ["M9", 357.296, 359.250],
  ["M9", 357.296, 361.250],
  ["M9", 357.296, 363.250],
]
sources.VSS = [
  ["M9", 12.496, 26.250],
  ["M9", 12.496, 28.250],
  ["M9", 12.496, 30.250],
  ["M9", 12.496, 32.250],
  ["M9", 12.496, 34.250],
  ["M9", 12.496, 36.250],
  ["M9", 12.496, 38.250],
  ["M9", 12.496, 76.250],
  ["M9", 12.496, 78.250],
  ["M9", 12.496, 80.250],
  ["M9", 12.496, 82.250],
  ["M9", 12.496, 84.250],
  ["M9", 12.496, 86.250],
  ["M9", 12.496, 88.250],
  ["M9", 12.496, 126.250],
  ["M9", 12.496, 128.250],
  ["M9", 12.496, 130.250],
  ["M9", 12.496, 132.250],
  ["M9", 12.496, 134.250],
  ["M9", 12.496, 136.250],
  ["M9", 12.496, 138.250],
  ["M9", 12.496, 176.250],
  ["M9", 12.496, 178.250],
  ["M9", 12.496, 180.250],
  ["M9", 12.496, 182.250],
  ["M9", 12.496, 184.250],
  ["M9", 12.496, 186.250],
  ["M9", 12.496, 188.250],
  ["M9", 12.496, 226.250],
  ["M9", 12.496, 228.250],
  ["M9", 12.496, 230.250],
  ["M9", 12.496, 232.250],
  ["M9", 12.496, 234.250],
  ["M9", 12.496, 236.250],
  ["M9", 12.496, 238.250],
  ["M9", 12.496, 276.250],
  ["M9", 12.496, 278.250],
  ["M9", 12.496, 280.250],
  ["M9", 12.496, 282.250],
  ["M9", 12.496, 284.250],
  ["M9", 12.496, 286.250],
  ["M9", 12.496, 288.250],
  ["M9", 12.496, 326.250],
  ["M9", 12.496, 328.250],
  ["M9", 12.496, 330.250],
  ["M9", 12.496, 332.250],
  ["M9", 12.496, 334.250],
  ["M9", 12.496, 336.250],
  ["M9", 12.496, 338.250],
  ["M9", 37.496, 1.250],
  ["M9", 37.496, 3.250],
  ["M9", 37.496, 5.250],
  ["M9", 37.496, 7.250],
  ["M9", 37.496, 9.250],
  ["M9", 37.496, 11.250],
  ["M9", 37.496, 13.250],
  ["M9", 37.496, 51.250],
  ["M9", 37.496, 53.250],
  ["M9", 37.496, 55.250],
  ["M9", 37.496, 57.250],
  ["M9", 37.496, 59.250],
  ["M9", 37.496, 61.250],
  ["M9", 37.496, 63.250],
  ["M9", 37.496, 101.250],
  ["M9", 37.496, 103.250],
  ["M9", 37.496, 105.250],
  ["M9", 37.496, 107.250],
  ["M9", 37.496, 109.250],
  ["M9", 37.496, 111.250],
  ["M9", 37.496, 113.250],
  ["M9", 37.496, 151.250],
  ["M9", 37.496, 153.250],
  ["M9", 37.496, 155.250],
  ["M9", 37.496, 157.250],
  ["M9", 37.496, 159.250],
  ["M9", 37.496, 161.250],
  ["M9", 37.496, 163.250],
  ["M9", 37.496, 201.250],
  ["M9", 37.496, 203.250],
  ["M9", 37.496, 205.250],
  ["M9", 37.496, 207.250],
  ["M9", 37.496, 209.250],
  ["M9", 37.496, 211.250],
  ["M9", 37.496, 213.250],
  ["M9", 37.496, 251.250],
  ["M9", 37.496, 253.250],
  ["M9", 37.496, 255.250],
  ["M9", 37.496, 257.250],
  ["M9", 37.496, 259.250],
  ["M9", 37.496, 261.250],
  ["M9", 37.496, 263.250],
  ["M9", 37.496, 301.250],
  ["M9", 37.496, 303.250],
  ["M9", 37.496, 305.250],
  ["M9", 37.496, 307.250],
  ["M9", 37.496, 309.250],
  ["M9", 37.496, 311.250],
  ["M9", 37.496, 313.250],
  ["M9", 37.496, 351.250],
  ["M9", 37.496, 353.250],
  ["M9", 37.496, 355.250],
  ["M9", 37.496, 357.250],
  ["M9", 37.496, 359.250],
  ["M9", 37.496, 361.250],
  ["M9", 37.496, 363.250],
  ["M9", 62.496, 26.250],
  ["M9", 62.496, 28.250],
  ["M9", 62.496, 30.250],
  ["M9", 62.496, 32.250],
  ["M9", 62.496, 34.250],
  ["M9", 62.496, 36.250],
  ["M9", 62.496, 38.250],
  ["M9", 62.496, 76.250],
  ["M9", 62.496, 78.250],
  ["M9", 62.496, 80.250],
  ["M9", 62.496, 82.250],
  ["M9", 62.496, 84.250],
  ["M9", 62.496, 86.250],
  ["M9", 62.496, 88.250],
  ["M9", 62.496, 126.250],
  ["M9", 62.496, 128.250],
  ["M9", 62.496, 130.250],
  ["M9", 62.496, 132.250],
  ["M9", 62.496, 134.250],
  ["M9", 62.496, 136.250],
  ["M9", 62.496, 138.250],
  ["M9", 62.496, 176.250],
  ["M9", 62.496, 178.250],
  ["M9", 62.496, 180.250],
  ["M9", 62.496, 182.250],
  ["M9", 62.496, 184.250],
  ["M9", 62.496, 186.250],
  ["M9", 62.496, 188.250],
  ["M9", 62.496, 226.250],
  ["M9", 62.496, 228.250],
  ["M9", 62.496, 230.250],
  ["M9", 62.496, 232.250],
  ["M9", 62.496, 234.250],
  ["M9", 62.496, 236.250],
  ["M9", 62.496, 238.250],
  ["M9", 62.496, 276.250],
  ["M9", 62.496, 278.250],
  ["M9", 62.496, 280.250],
  ["M9", 62.496, 282.250],
  ["M9", 62.496, 284.250],
  ["M9", 62.496, 286.250],
  ["M9", 62.496, 288.250],
  ["M9", 62.496, 326.250],
  ["M9", 62.496, 328.250],
  ["M9", 62.496, 330.250],
  ["M9", 62.496, 332.250],
  ["M9", 62.496, 334.250],
  ["M9", 62.496, 336.250],
  ["M9", 62.496, 338.250],
  ["M9", 87.496, 1.250],
  ["M9", 87.496, 3.250],
  ["M9", 87.496, 5.250],
  ["M9", 87.496, 7.250],
  ["M9", 87.496, 9.250],
  ["M9", 87.496, 11.250],
  ["M9", 87.496, 13.250],
  ["M9", 87.496, 51.250],
  ["M9", 87.496, 53.250],
  ["M9", 87.496, 55.250],
  ["M9", 87.496, 57.250],
  ["M9", 87.496, 59.250],
  ["M9", 87.496, 61.250],
  ["M9", 87.496, 63.250],
  ["M9", 87.496, 101.250],
  ["M9", 87.496, 103.250],
  ["M9", 87.496, 105.250],
  ["M9", 87.496, 107.250],
  ["M9", 87.496, 109.250],
  ["M9", 87.496, 111.250],
  ["M9", 87.496, 113.250],
  ["M9", 87.496, 151.250],
  ["M9", 87.496, 153.250],
  ["M9", 87.496, 155.250],
  ["M9", 87.496, 157.250],
  ["M9", 87.496, 159.250],
  ["M9", 87.496, 161.250],
  ["M9", 87.496, 163.250],
  ["M9", 87.496, 201.250],
  ["M9", 87.496, 203.250],
  ["M9", 87.496, 205.250],
  ["M9", 87.496, 207.250],
  ["M9", 87.496, 209.250],
  ["M9", 87.496, 211.250],
  ["M9", 87.496, 213.250],
  ["M9", 87.496, 251.250],
  ["M9", 87.496, 253.250],
  ["M9", 87.496, 255.250],
  ["M9", 87.496, 257.250],
  ["M9", 87.496, 259.250],
  ["M9", 87.496, 261.250],
  ["M9", 87.496, 263.250],
  ["M9", 87.496, 301.250],
  ["M9", 87.496, 303.250],
  ["M9", 87.496, 305.250],
  ["M9", 87.496, 307.250],
  ["M9", 87.496, 309.250],
  ["M9", 87.496, 311.250],
  ["M9", 87.496, 313.250],
  ["M9", 87.496, 351.250],
  ["M9", 87.496, 353.250],
  ["M9", 87.496, 355.250],
  ["M9", 87.496, 357.250],
  ["M9", 87.496, 359.250],
  ["M9", 87.496, 361.250],
  ["M9", 87.496, 363.250],
  ["M9", 112.496, 26.250],
  ["M9", 112.496, 28.250],
  ["M9", 112.496, 30.250],
  ["M9", 112.496, 32.250],
  ["M9", 112.496, 34.250],
  ["M9", 112.496, 36.250],
  ["M9", 112.496, 38.250],
  ["M9", 112.496, 76.250],
  ["M9", 112.496, 78.250],
  ["M9", 112.496, 80.250],
  ["M9", 112.496, 82.250],
  ["M9", 112.496, 84.250],
  ["M9", 112.496, 86.250],
  ["M9", 112.496, 88.250],
  ["M9", 112.496, 126.250],
  ["M9", 112.496, 128.250],
  ["M9", 112.496, 130.250],
  ["M9", 112.496, 132.250],
  ["M9", 112.496, 134.250],
  ["M9", 112.496, 136.250],
  ["M9", 112.496, 138.250],
  ["M9", 112.496, 176.250],
  ["M9", 112.496, 178.250],
  ["M9", 112.496, 180.250],
  ["M9", 112.496, 182.250],
  ["M9", 112.496, 184.250],
  ["M9", 112.496, 186.250],
  ["M9", 112.496, 188.250],
  ["M9", 112.496, 226.250],
  ["M9", 112.496, 228.250],
  ["M9", 112.496, 230.250],
  ["M9", 112.496, 232.250],
  ["M9", 112.496, 234.250],
  ["M9", 112.496, 236.250],
  ["M9", 112.496, 238.250],
  ["M9", 112.496, 276.250],
  ["M9", 112.496, 278.250],
  ["M9", 112.496, 280.250],
  ["M9", 112.496, 282.250],
  ["M9", 112.496, 284.250],
  ["M9", 112.496, 286.250],
  ["M9", 112.496, 288.250],
  ["M9", 112.496, 326.250],
  ["M9", 112.496, 328.250],
  ["M9", 112.496, 330.250],
  ["M9", 112.496, 332.250],
  ["M9", 112.496, 334.250],
  ["M9", 112.496, 336.250],
  ["M9", 112.496, 338.250],
  ["M9", 137.496, 1.250],
  ["M9", 137.496, 3.250],
  ["M9", 137.496, 5.250],
  ["M9", 137.496, 7.250],
  ["M9", 137.496, 9.250],
  ["M9", 137.496, 11.250],
  ["M9", 137.496, 13.250],
  ["M9", 137.496, 51.250],
  ["M9", 137.496, 53.250],
  ["M9", 137.496, 55.250],
  ["M9", 137.496, 57.250],
  ["M9", 137.496, 59.250],
  ["M9", 137.496, 61.250],
  ["M9", 137.496, 63.250],
  ["M9", 137.496, 101.250],
  ["M9", 137.496, 103.250],
  ["M9", 137.496, 105.250],
  ["M9", 137.496, 107.250],
  ["M9", 137.496, 109.250],
  ["M9", 137.496, 111.250],
  ["M9", 137.496, 113.250],
  ["M9", 137.496, 151.250],
  ["M9", 137.496, 153.250],
  ["M9", 137.496, 155.250],
  ["M9", 137.496, 157.250],
  ["M9", 137.496, 159.250],
  ["M9", 137.496, 161.250],
  ["M9", 137.496, 163.250],
  ["M9", 137.496, 201.250],
  ["M9", 137.496, 203.250],
  ["M9", 137.496, 205.250],
  ["M9", 137.496, 207.250],
  ["M9", 137.496, 209.250],
  ["M9", 137.496, 211.250],
  ["M9", 137.496, 213.250],
  ["M9", 137.496, 251.250],
  ["M9", 137.496, 253.250],
  ["M9", 137.496, 255.250],
  ["M9", 137.496, 257.250],
  ["M9", 137.496, 259.250],
  ["M9", 137.496, 261.250],
  ["M9", 137.496, 263.250],
  ["M9", 137.496, 301.250],
  ["M9", 137.496, 303.250],
  ["M9", 137.496, 305.250],
  ["M9", 137.496, 307.250],
  ["M9", 137.496, 309.250],
  ["M9", 137.496, 311.250],
  ["M9", 137.496, 313.250],
  ["M9", 137.496, 351.250],
  ["M9", 137.496, 353.250],
  ["M9", 137.496, 355.250],
  ["M9", 137.496, 357.250],
  ["M9", 137.496, 359.250],
  ["M9", 137.496, 361.250],
  ["M9", 137.496, 363.250],
  ["M9", 162.496, 26.250],
  ["M9", 162.496, 28.250],
  ["M9", 162.496, 30.250],
  ["M9", 162.496, 32.250],
  ["M9", 162.496, 34.250],
  ["M9", 162.496, 36.250],
  ["M9", 162.496, 38.250],
  ["M9", 162.496, 76.250],
  ["M9", 162.496, 78.250],
  ["M9", 162.496, 80.250],
  ["M9", 162.496, 82.250],
  ["M9", 162.496, 84.250],
  ["M9", 162.496, 86.250],
  ["M9", 162.496, 88.250],
  ["M9", 162.496, 126.250],
  ["M9", 162.496, 128.250],
  ["M9", 162.496, 130.250],
  ["M9", 162.496, 132.250],
  ["M9", 162.496, 134.250],
  ["M9", 162.496, 136.250],
  ["M9", 162.496, 138.250],
  ["M9", 162.496, 176.250],
  ["M9", 162.496, 178.250],
  ["M9", 162.496, 180.250],
  ["M9", 162.496, 182.250],
  ["M9", 162.496, 184.250],
  ["M9", 162.496, 186.250],
  ["M9", 162.496, 188.250],
  ["M9", 162.496, 226.250],
  ["M9", 162.496, 228.250],
  ["M9", 162.496, 230.250],
  ["M9", 162.496, 232.250],
  ["M9", 162.496, 234.250],
  ["M9", 162.496, 236.250],
  ["M9", 162.496, 238.250],
  ["M9", 162.496, 276.250],
  ["M9", 162.496, 278.250],
  ["M9", 162.496, 280.250],
  ["M9", 162.496, 282.250],
  ["M9", 162.496, 284.250],
  ["M9", 162.496, 286.250],
  ["M9", 162.496, 288.250],
  ["M9", 162.496, 326.250],
  ["M9", 162.496, 328.250],
  ["M9", 162.496, 330.250],
  ["M9", 162.496, 332.250],
  ["M9", 162.496, 334.250],
  ["M9", 162.496, 336.250],
  ["M9", 162.496, 338.250],
  ["M9", 187.496, 1.250],
  ["M9", 187.496, 3.250],
  ["M9", 187.496, 5.250],
  ["M9", 187.496, 7.250],
  ["M9", 187.496, 9.250],
  ["M9", 187.496, 11.250],
  ["M9", 187.496, 13.250],
  ["M9", 187.496, 51.250],
  ["M9", 187.496, 53.250],
  ["M9", 187.496, 55.250],
  ["M9", 187.496, 57.250],
  ["M9", 187.496, 59.250],
  ["M9", 187.496, 61.250],
  ["M9", 187.496, 63.250],
  ["M9", 187.496, 101.250],
  ["M9", 187.496, 103.250],
  ["M9", 187.496, 105.250],
  ["M9", 187.496, 107.250],
  ["M9", 187.496, 109.250],
  ["M9", 187.496, 111.250],
  ["M9", 187.496, 113.250],
  ["M9", 187.496, 151.250],
  ["M9", 187.496, 153.250],
  ["M9", 187.496, 155.250],
  ["M9", 187.496, 157.250],
  ["M9", 187.496, 159.250],
  ["M9", 187.496, 161.250],
  ["M9", 187.496, 163.250],
  ["M9", 187.496, 201.250],
  ["M9", 187.496, 203.250],
  ["M9", 187.496, 205.250],
  ["M9", 187.496, 207.250],
  ["M9", 187.496, 209.250],
  ["M9", 187.496, 211.250],
  ["M9", 187.496, 213.250],
  ["M9", 187.496, 251.250],
  ["M9", 187.496, 253.250],
  ["M9", 187.496, 255.250],
  ["M9", 187.496, 257.250],
  ["M9", 187.496, 259.250],
  ["M9", 187.496, 261.250],
  ["M9", 187.496, 263.250],
  ["M9", 187.496, 301.250],
  ["M9", 187.496, 303.250],
  ["M9", 187.496, 305.250],
  ["M9", 187.496, 307.250],
  ["M9", 187.496, 309.250],
  ["M9", 187.496, 311.250],
  ["M9", 187.496, 313.250],
  ["M9", 187.496, 351.250],
  ["M9", 187.496, 353.250],
  ["M9", 187.496, 355.250],
  ["M9", 187.496, 357.250],
  ["M9", 187.496, 359.250],
  ["M9", 187.496, 361.250],
  ["M9", 187.496, 363.250],
  ["M9", 212.496, 26.250],
  ["M9", 212.496, 28.250],
  ["M9", 212.496, 30.250],
  ["M9", 212.496, 32.250],
  ["M9", 212.496, 34.250],
  ["M9", 212.496, 36.250],
  ["M9", 212.496, 38.250],
  ["M9", 212.496, 76.250],
  ["M9", 212.496, 78.250],
  ["M9", 212.496, 80.250],
  ["M9", 212.496, 82.250],
  ["M9", 212.496, 84.250],
  ["M9", 212.496, 86.250],
  ["M9", 212.496, 88.250],
  ["M9", 212.496, 126.250],
  ["M9", 212.496, 128.250],
  ["M9", 212.496, 130.250],
  ["M9", 212.496, 132.250],
  ["M9", 212.496, 134.250],
  ["M9", 212.496, 136.250],
  ["M9", 212.496, 138.250],
  ["M9", 212.496, 176.250],
  ["M9", 212.496, 178.250],
  ["M9", 212.496, 180.250],
  ["M9", 212.496, 182.250],
  ["M9", 212.496, 184.250],
  ["M9", 212.496, 186.250],
  ["M9", 212.496, 188.250],
  ["M9", 212.496, 226.250],
  ["M9", 212.496, 228.250],
  ["M9", 212.496, 230.250],
  ["M9", 212.496, 232.250],
  ["M9", 212.496, 234.250],
  ["M9", 212.496, 236.250],
  ["M9", 212.496, 238.250],
  ["M9", 212.496, 276.250],
  ["M9", 212.496, 278.250],
  ["M9", 212.496, 280.250],
  ["M9", 212.496, 282.250],
  ["M9", 212.496, 284.250],
  ["M9", 212.496, 286.250],
  ["M9", 212.496, 288.250],
  ["M9", 212.496, 326.250],
  ["M9", 212.496, 328.250],
  ["M9", 212.496, 330.250],
  ["M9", 212.496, 332.250],
  ["M9", 212.496, 334.250],
  ["M9", 212.496, 336.250],
  ["M9", 212.496, 338.250],
  ["M9", 237.496, 1.250],
  ["M9", 237.496, 3.250],
  ["M9", 237.496, 5.250],
  ["M9", 237.496, 7.250],
  ["M9", 237.496, 9.250],
  ["M9", 237.496, 11.250],
  ["M9", 237.496, 13.250],
  ["M9", 237.496, 51.250],
  ["M9", 237.496, 53.250],
  ["M9", 237.496, 55.250],
  ["M9", 237.496, 57.250],
  ["M9", 237.496, 59.250],
  ["M9", 237.496, 61.250],
  ["M9", 237.496, 63.250],
  ["M9", 237.496, 101.250],
  ["M9", 237.496, 103.250],
  ["M9", 237.496, 105.250],
  ["M9", 237.496, 107.250],
  ["M9", 237.496, 109.250],
  ["M9", 237.496, 111.250],
  ["M9", 237.496, 113.250],
  ["M9", 237.496, 151.250],
  ["M9", 237.496, 153.250],
  ["M9", 237.496, 155.250],
  ["M9", 237.496, 157.250],
  ["M9", 237.496, 159.250],
  ["M9", 237.496, 161.250],
  ["M9", 237.496, 163.250],
  ["M9", 237.496, 201.250],
  ["M9", 237.496, 203.250],
  ["M9", 237.496, 205.250],
  ["M9", 237.496, 207.250],
  ["M9", 237.496, 209.250],
  ["M9", 237.496, 211.250],
  ["M9", 237.496, 213.250],
  ["M9", 237.496, 251.250],
  ["M9", 237.496, 253.250],
  ["M9", 237.496, 255.250],
  ["M9", 237.496, 257.250],
  ["M9", 237.496, 259.250],
  ["M9", 237.496, 261.250],
  ["M9", 237.496, 263.250],
  ["M9", 237.496, 301.250],
  ["M9", 237.496, 303.250],
  ["M9", 237.496, 305.250],
  ["M9", 237.496, 307.250],
  ["M9", 237.496, 309.250],
  ["M9", 237.496, 311.250],
  ["M9", 237.496, 313.250],
  ["M9", 237.496, 351.250],
  ["M9", 237.496, 353.250],
  ["M9", 237.496, 355.250],
  ["M9", 237.496, 357.250],
  ["M9", 237.496, 359.250],
  ["M9", 237.496, 361.250],
  ["M9", 237.496, 363.250],
  ["M9", 262.496, 26.250],
  ["M9", 262.496, 28.250],
  ["M9", 262.496, 30.250],
  ["M9", 262.496, 32.250],
  ["M9", 262.496, 34.250],
  ["M9", 262.496, 36.250],
  ["M9", 262.496, 38.250],
  ["M9", 262.496, 76.250],
  ["M9", 262.496, 78.250],
  ["M9", 262.496, 80.250],
  ["M9", 262.496, 82.250],
  ["M9", 262.496, 84.250],
  ["M9", 262.496, 86.250],
  ["M9", 262.496, 88.250],
  ["M9", 262.496, 126.250],
  ["M9", 262.496, 128.250],
  ["M9", 262.496, 130.250],
  ["M9", 262.496, 132.250],
  ["M9", 262.496, 134.250],
  ["M9", 262.496, 136.250],
  ["M9", 262.496, 138.250],
  ["M9", 262.496, 176.250],
  ["M9", 262.496, 178.250],
  ["M9", 262.496, 180.250],
  ["M9", 262.496, 182.250],
  ["M9", 262.496, 184.250],
  ["M9", 262.496, 186.250],
  ["M9", 262.496, 188.250],
  ["M9", 262.496, 226.250],
  ["M9", 262.496, 228.250],
  ["M9", 262.496, 230.250],
  ["M9", 262.496, 232.250],
  ["M9", 262.496, 234.250],
  ["M9", 262.496, 236.250],
  ["M9", 262.496, 238.250],
  ["M9", 262.496, 276.250],
  ["M9", 262.496, 278.250],
  ["M9", 262.496, 280.250],
  ["M9", 262.496, 282.250],
  ["M9", 262.496, 284.250],
  ["M9", 262.496, 286.250],
  ["M9", 262.496, 288.250],
  ["M9", 262.496, 326.250],
  ["M9", 262.496, 328.250],
  ["M9", 262.496, 330.250],
  ["M9", 262.496, 332.250],
  ["M9", 262.496, 334.250],
  ["M9", 262.496, 336.250],
  ["M9", 262.496, 338.250],
  ["M9", 287.496, 1.250],
  ["M9", 287.496, 3.250],
  ["M9", 287.496, 5.250],
  ["M9", 287.496, 7.250],
  ["M9", 287.496, 9.250],
  ["M9", 287.496, 11.250],
  ["M9", 287.496, 13.250],
  ["M9", 287.496, 51.250],
  ["M9", 287.496, 53.250],
  ["M9", 287.496, 55.250],
  ["M9", 287.496, 57.250],
  ["M9", 287.496, 59.250],
  ["M9", 287.496, 61.250],
  ["M9", 287.496, 63.250],
  ["M9", 287.496, 101.250],
  ["M9", 287.496, 103.250],
  ["M9", 287.496, 105.250],
  ["M9", 287.496, 107.250],
  ["M9", 287.496, 109.250],
  ["M9", 287.496, 111.250],
  ["M9", 287.496, 113.250],
  ["M9", 287.496, 151.250],
  ["M9", 287.496, 153.250],
  ["M9", 287.496, 155.250],
  ["M9", 287.496, 157.250],
  ["M9", 287.496, 159.250],
  ["M9", 287.496, 161.250],
  ["M9", 287.496, 163.250],
  ["M9", 287.496, 201.250],
  ["M9", 287.496, 203.250],
  ["M9", 287.496, 205.250],
  ["M9", 287.496, 207.250],
  ["M9", 287.496, 209.250],
  ["M9", 287.496, 211.250],
  ["M9", 287.496, 213.250],
  ["M9", 287.496, 251.250],
  ["M9", 287.496, 253.250],
  ["M9", 287.496, 255.250],
  ["M9", 287.496, 257.250],
  ["M9", 287.496, 259.250],
  ["M9", 287.496, 261.250],
  ["M9", 287.496, 263.250],
  ["M9", 287.496, 301.250],
  ["M9", 287.496, 303.250],
  ["M9", 287.496, 305.250],
  ["M9", 287.496, 307.250],
  ["M9", 287.496, 309.250],
  ["M9", 287.496, 311.250],
  ["M9", 287.496, 313.250],
  ["M9", 287.496, 351.250],
  ["M9", 287.496, 353.250],
  ["M9", 287.496, 355.250],
  ["M9", 287.496, 357.250],
  ["M9", 287.496, 359.250],
  ["M9", 287.496, 361.250],
  ["M9", 287.496, 363.250],
  ["M9", 312.496, 26.250],
  ["M9", 312.496, 28.250],
  ["M9", 312.496, 30.250],
  ["M9", 312.496, 32.250],
  ["M9", 312.496, 34.250],
  ["M9", 312.496, 36.250],
  ["M9", 312.496, 38.250],
  ["M9", 312.496, 76.250],
  ["M9", 312.496, 78.250],
  ["M9", 312.496, 80.250],
  ["M9", 312.496, 82.250],
  ["M9", 312.496, 84.250],
  ["M9", 312.496, 86.250],
  ["M9", 312.496, 88.250],
  ["M9", 312.496, 126.250],
  ["M9", 312.496, 128.250],
  ["M9", 312.496, 130.250],
  ["M9", 312.496, 132.250],
  ["M9", 312.496, 134.250],
  ["M9", 312.496, 136.250],
  ["M9", 312.496, 138.250],
  ["M9", 312.496, 176.250],
  ["M9", 312.496, 178.250],
  ["M9", 312.496, 180.250],
  ["M9", 312.496, 182.250],
  ["M9", 312.496, 184.250],
  ["M9", 312.496, 186.250],
  ["M9", 312.496, 188.250],
  ["M9", 312.496, 226.250],
  ["M9", 312.496, 228.250],
  ["M9", 312.496, 230.250],
  ["M9", 312.496, 232.250],
  ["M9", 312.496, 234.250],
  ["M9", 312.496, 236.250],
  ["M9", 312.496, 238.250],
  ["M9", 312.496, 276.250],
  ["M9", 312.496, 278.250],
  ["M9", 312.496, 280.250],
  ["M9", 312.496, 282.250],
  ["M9", 312.496, 284.250],
  ["M9", 312.496, 286.250],
  ["M9", 312.496, 288.250],
  ["M9", 312.496, 326.250],
  ["M9", 312.496, 328.250],
  ["M9", 312.496, 330.250],
  ["M9", 312.496, 332.250],
  ["M9", 312.496, 334.250],
  ["M9", 312.496, 336.250],
  ["M9", 312.496, 338.250],
  ["M9", 337.496, 1.250],
  ["M9", 337.496, 3.250],
  ["M9", 337.496, 5.250],
  ["M9", 337.496, 7.250],
  ["M9", 337.496, 9.250],
  ["M9", 337.496, 11.250],
  ["M9", 337.496, 13.250],
  ["M9", 337.496, 51.250],
  ["M9", 337.496, 53.250],
  ["M9", 337.496, 55.250],
  ["M9", 337.496, 57.250],
  ["M9", 337.496, 59.250],
  ["M9", 337.496, 61.250],
  ["M9", 337.496, 63.250],
  ["M9", 337.496, 101.250],
  ["M9", 337.496, 103.250],
  ["M9", 337.496, 105.250],
  ["M9", 337.496, 107.250],
  ["M9", 337.496, 109.250],
  ["M9", 337.496, 111.250],
  ["M9", 337.496, 113.250],
  ["M9", 337.496, 151.250],
  ["M9", 337.496, 153.250],
  ["M9", 337.496, 155.250],
  ["M9", 337.496, 157.250],
  ["M9", 337.496, 159.250],
  ["M9", 337.496, 161.250],
  ["M9", 337.496, 163.250],
  ["M9", 337.496, 201.250],
  ["M9", 337.496, 203.250],
  ["M9", 337.496, 205.250],
  ["M9", 337.496, 207.250],
  ["M9", 337.496, 209.250],
  ["M9", 337.496, 211.250],
  ["M9", 337.496, 213.250],
  ["M9", 337.496, 251.250],
  ["M9", 337.496, 253.250],
  ["M9", 337.496, 255.250],
  ["M9", 337.496, 257.250],
  ["M9", 337.496, 259.250],
  ["M9", 337.496, 261.250],
  ["M9", 337.496, 263.250],
  ["M9", 337.496, 301.250],
  ["M9", 337.496, 303.250],
  ["M9", 337.496, 305.250],
  ["M9", 337.496, 307.250],
  ["M9", 337.496, 309.250],
  ["M9", 337.496, 311.250],
  ["M9", 337.496, 313.250],
  ["M9", 337.496, 351.250],
  ["M9", 337.496, 353.250],
  ["M9", 337.496, 355.250],
  ["M9", 337.496, 357.250],
  ["M9", 337.496, 359.250],
  ["M9", 337.496, 361.250],
  ["M9", 337.496, 363.250],
  ["M9", 362.496, 26.250],
  ["M9", 362.496, 28.250],
  ["M9", 362.496, 30.250],
  ["M9", 362.496, 32.250],
  ["M9", 362.496, 34.250],
  ["M9", 362.496, 36.250],
  ["M9", 362.496, 38.250],
  ["M9", 362.496, 76.250],
  ["M9", 362.496, 78.250],
  ["M9", 362.496, 80.250],
  ["M9", 362.496, 82.250],
  ["M9", 362.496, 84.250],
  ["M9", 362.496, 86.250],
  ["M9", 362.496, 88.250],
  ["M9", 362.496, 126.250],
  ["M9", 362.496, 128.250],
  ["M9", 362.496, 130.250],
  ["M9", 362.496, 132.250],
  ["M9", 362.496, 134.250],
  ["M9", 362.496, 136.250],
  ["M9", 362.496, 138.250],
  ["M9", 362.496, 176.250],
  ["M9", 362.496, 178.250],
  ["M9", 362.496, 180.250],
  ["M9", 362.496, 182.250],
  ["M9", 362.496, 184.250],
  ["M9", 362.496, 186.250],
  ["M9", 362.496, 188.250],
  ["M9", 362.496, 226.250],
  ["M9", 362.496, 228.250],
  ["M9", 362.496, 230.250],
  ["M9", 362.496, 232.250],
  ["M9", 362.496, 234.250],
  ["M9", 362.496, 236.250],
  ["M9", 362.496, 238.250],
  ["M9", 362.496, 276.250],
  ["M9", 362.496, 278.250],
  ["M9", 362.496, 280.250],
  ["M9", 362.496, 282.250],
  ["M9", 362.496, 284.250],
  ["M9", 362.496, 286.250],
  ["M9", 362.496, 288.250],
  ["M9", 362.496, 326.250],
  ["M9", 362.496, 328.250],
  ["M9", 362.496, 330.250],
  ["M9", 362.496, 332.250],
  ["M9", 362.496, 334.250],
  ["M9", 362.496, 336.250],
  ["M9", 362.496, 338.250],
]
