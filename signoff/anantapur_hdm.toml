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
  ["M9", 15.448, 10.780],
  ["M9", 15.448, 12.780],
  ["M9", 15.448, 14.780],
  ["M9", 15.448, 16.780],
  ["M9", 15.448, 18.780],
  ["M9", 15.448, 20.780],
  ["M9", 15.448, 22.780],
  ["M9", 15.448, 60.780],
  ["M9", 15.448, 62.780],
  ["M9", 15.448, 64.780],
  ["M9", 15.448, 66.780],
  ["M9", 15.448, 68.780],
  ["M9", 15.448, 70.780],
  ["M9", 15.448, 72.780],
  ["M9", 15.448, 110.780],
  ["M9", 15.448, 112.780],
  ["M9", 15.448, 114.780],
  ["M9", 15.448, 116.780],
  ["M9", 15.448, 118.780],
  ["M9", 15.448, 120.780],
  ["M9", 15.448, 122.780],
  ["M9", 15.448, 160.780],
  ["M9", 15.448, 162.780],
  ["M9", 15.448, 164.780],
  ["M9", 15.448, 166.780],
  ["M9", 15.448, 168.780],
  ["M9", 15.448, 170.780],
  ["M9", 15.448, 172.780],
  ["M9", 15.448, 210.780],
  ["M9", 15.448, 212.780],
  ["M9", 15.448, 214.780],
  ["M9", 15.448, 216.780],
  ["M9", 15.448, 218.780],
  ["M9", 15.448, 220.780],
  ["M9", 15.448, 222.780],
  ["M9", 15.448, 260.780],
  ["M9", 15.448, 262.780],
  ["M9", 15.448, 264.780],
  ["M9", 15.448, 266.780],
  ["M9", 15.448, 268.780],
  ["M9", 15.448, 270.780],
  ["M9", 15.448, 272.780],
  ["M9", 15.448, 310.780],
  ["M9", 15.448, 312.780],
  ["M9", 15.448, 314.780],
  ["M9", 15.448, 316.780],
  ["M9", 15.448, 318.780],
  ["M9", 15.448, 320.780],
  ["M9", 15.448, 322.780],
  ["M9", 40.448, 35.780],
  ["M9", 40.448, 37.780],
  ["M9", 40.448, 39.780],
  ["M9", 40.448, 41.780],
  ["M9", 40.448, 43.780],
  ["M9", 40.448, 45.780],
  ["M9", 40.448, 47.780],
  ["M9", 40.448, 85.780],
  ["M9", 40.448, 87.780],
  ["M9", 40.448, 89.780],
  ["M9", 40.448, 91.780],
  ["M9", 40.448, 93.780],
  ["M9", 40.448, 95.780],
  ["M9", 40.448, 97.780],
  ["M9", 40.448, 135.780],
  ["M9", 40.448, 137.780],
  ["M9", 40.448, 139.780],
  ["M9", 40.448, 141.780],
  ["M9", 40.448, 143.780],
  ["M9", 40.448, 145.780],
  ["M9", 40.448, 147.780],
  ["M9", 40.448, 185.780],
  ["M9", 40.448, 187.780],
  ["M9", 40.448, 189.780],
  ["M9", 40.448, 191.780],
  ["M9", 40.448, 193.780],
  ["M9", 40.448, 195.780],
  ["M9", 40.448, 197.780],
  ["M9", 40.448, 235.780],
  ["M9", 40.448, 237.780],
  ["M9", 40.448, 239.780],
  ["M9", 40.448, 241.780],
  ["M9", 40.448, 243.780],
  ["M9", 40.448, 245.780],
  ["M9", 40.448, 247.780],
  ["M9", 40.448, 285.780],
  ["M9", 40.448, 287.780],
  ["M9", 40.448, 289.780],
  ["M9", 40.448, 291.780],
  ["M9", 40.448, 293.780],
  ["M9", 40.448, 295.780],
  ["M9", 40.448, 297.780],
  ["M9", 40.448, 335.780],
  ["M9", 40.448, 337.780],
  ["M9", 40.448, 339.780],
  ["M9", 40.448, 341.780],
  ["M9", 40.448, 343.780],
  ["M9", 40.448, 345.780],
  ["M9", 40.448, 347.780],
  ["M9", 65.448, 10.780],
  ["M9", 65.448, 12.780],
  ["M9", 65.448, 14.780],
  ["M9", 65.448, 16.780],
  ["M9", 65.448, 18.780],
  ["M9", 65.448, 20.780],
  ["M9", 65.448, 22.780],
  ["M9", 65.448, 60.780],
  ["M9", 65.448, 62.780],
  ["M9", 65.448, 64.780],
  ["M9", 65.448, 66.780],
  ["M9", 65.448, 68.780],
  ["M9", 65.448, 70.780],
  ["M9", 65.448, 72.780],
  ["M9", 65.448, 110.780],
  ["M9", 65.448, 112.780],
  ["M9", 65.448, 114.780],
  ["M9", 65.448, 116.780],
  ["M9", 65.448, 118.780],
  ["M9", 65.448, 120.780],
  ["M9", 65.448, 122.780],
  ["M9", 65.448, 160.780],
  ["M9", 65.448, 162.780],
  ["M9", 65.448, 164.780],
  ["M9", 65.448, 166.780],
  ["M9", 65.448, 168.780],
  ["M9", 65.448, 170.780],
  ["M9", 65.448, 172.780],
  ["M9", 65.448, 210.780],
  ["M9", 65.448, 212.780],
  ["M9", 65.448, 214.780],
  ["M9", 65.448, 216.780],
  ["M9", 65.448, 218.780],
  ["M9", 65.448, 220.780],
  ["M9", 65.448, 222.780],
  ["M9", 65.448, 260.780],
  ["M9", 65.448, 262.780],
  ["M9", 65.448, 264.780],
  ["M9", 65.448, 266.780],
  ["M9", 65.448, 268.780],
  ["M9", 65.448, 270.780],
  ["M9", 65.448, 272.780],
  ["M9", 65.448, 310.780],
  ["M9", 65.448, 312.780],
  ["M9", 65.448, 314.780],
  ["M9", 65.448, 316.780],
  ["M9", 65.448, 318.780],
  ["M9", 65.448, 320.780],
  ["M9", 65.448, 322.780],
  ["M9", 90.448, 35.780],
  ["M9", 90.448, 37.780],
  ["M9", 90.448, 39.780],
  ["M9", 90.448, 41.780],
  ["M9", 90.448, 43.780],
  ["M9", 90.448, 45.780],
  ["M9", 90.448, 47.780],
  ["M9", 90.448, 85.780],
  ["M9", 90.448, 87.780],
  ["M9", 90.448, 89.780],
  ["M9", 90.448, 91.780],
  ["M9", 90.448, 93.780],
  ["M9", 90.448, 95.780],
  ["M9", 90.448, 97.780],
  ["M9", 90.448, 135.780],
  ["M9", 90.448, 137.780],
  ["M9", 90.448, 139.780],
  ["M9", 90.448, 141.780],
  ["M9", 90.448, 143.780],
  ["M9", 90.448, 145.780],
  ["M9", 90.448, 147.780],
  ["M9", 90.448, 185.780],
  ["M9", 90.448, 187.780],
  ["M9", 90.448, 189.780],
  ["M9", 90.448, 191.780],
  ["M9", 90.448, 193.780],
  ["M9", 90.448, 195.780],
  ["M9", 90.448, 197.780],
  ["M9", 90.448, 235.780],
  ["M9", 90.448, 237.780],
  ["M9", 90.448, 239.780],
  ["M9", 90.448, 241.780],
  ["M9", 90.448, 243.780],
  ["M9", 90.448, 245.780],
  ["M9", 90.448, 247.780],
  ["M9", 90.448, 285.780],
  ["M9", 90.448, 287.780],
  ["M9", 90.448, 289.780],
  ["M9", 90.448, 291.780],
  ["M9", 90.448, 293.780],
  ["M9", 90.448, 295.780],
  ["M9", 90.448, 297.780],
  ["M9", 90.448, 335.780],
  ["M9", 90.448, 337.780],
  ["M9", 90.448, 339.780],
  ["M9", 90.448, 341.780],
  ["M9", 90.448, 343.780],
  ["M9", 90.448, 345.780],
  ["M9", 90.448, 347.780],
  ["M9", 115.448, 10.780],
  ["M9", 115.448, 12.780],
  ["M9", 115.448, 14.780],
  ["M9", 115.448, 16.780],
  ["M9", 115.448, 18.780],
  ["M9", 115.448, 20.780],
  ["M9", 115.448, 22.780],
  ["M9", 115.448, 60.780],
  ["M9", 115.448, 62.780],
  ["M9", 115.448, 64.780],
  ["M9", 115.448, 66.780],
  ["M9", 115.448, 68.780],
  ["M9", 115.448, 70.780],
  ["M9", 115.448, 72.780],
  ["M9", 115.448, 110.780],
  ["M9", 115.448, 112.780],
  ["M9", 115.448, 114.780],
  ["M9", 115.448, 116.780],
  ["M9", 115.448, 118.780],
  ["M9", 115.448, 120.780],
  ["M9", 115.448, 122.780],
  ["M9", 115.448, 160.780],
  ["M9", 115.448, 162.780],
  ["M9", 115.448, 164.780],
  ["M9", 115.448, 166.780],
  ["M9", 115.448, 168.780],
  ["M9", 115.448, 170.780],
  ["M9", 115.448, 172.780],
  ["M9", 115.448, 210.780],
  ["M9", 115.448, 212.780],
  ["M9", 115.448, 214.780],
  ["M9", 115.448, 216.780],
  ["M9", 115.448, 218.780],
  ["M9", 115.448, 220.780],
  ["M9", 115.448, 222.780],
  ["M9", 115.448, 260.780],
  ["M9", 115.448, 262.780],
  ["M9", 115.448, 264.780],
  ["M9", 115.448, 266.780],
  ["M9", 115.448, 268.780],
  ["M9", 115.448, 270.780],
  ["M9", 115.448, 272.780],
  ["M9", 115.448, 310.780],
  ["M9", 115.448, 312.780],
  ["M9", 115.448, 314.780],
  ["M9", 115.448, 316.780],
  ["M9", 115.448, 318.780],
  ["M9", 115.448, 320.780],
  ["M9", 115.448, 322.780],
  ["M9", 140.448, 35.780],
  ["M9", 140.448, 37.780],
  ["M9", 140.448, 39.780],
  ["M9", 140.448, 41.780],
  ["M9", 140.448, 43.780],
  ["M9", 140.448, 45.780],
  ["M9", 140.448, 47.780],
  ["M9", 140.448, 85.780],
  ["M9", 140.448, 87.780],
  ["M9", 140.448, 89.780],
  ["M9", 140.448, 91.780],
  ["M9", 140.448, 93.780],
  ["M9", 140.448, 95.780],
  ["M9", 140.448, 97.780],
  ["M9", 140.448, 135.780],
  ["M9", 140.448, 137.780],
  ["M9", 140.448, 139.780],
  ["M9", 140.448, 141.780],
  ["M9", 140.448, 143.780],
  ["M9", 140.448, 145.780],
  ["M9", 140.448, 147.780],
  ["M9", 140.448, 185.780],
  ["M9", 140.448, 187.780],
  ["M9", 140.448, 189.780],
  ["M9", 140.448, 191.780],
  ["M9", 140.448, 193.780],
  ["M9", 140.448, 195.780],
  ["M9", 140.448, 197.780],
  ["M9", 140.448, 235.780],
  ["M9", 140.448, 237.780],
  ["M9", 140.448, 239.780],
  ["M9", 140.448, 241.780],
  ["M9", 140.448, 243.780],
  ["M9", 140.448, 245.780],
  ["M9", 140.448, 247.780],
  ["M9", 140.448, 285.780],
  ["M9", 140.448, 287.780],
  ["M9", 140.448, 289.780],
  ["M9", 140.448, 291.780],
  ["M9", 140.448, 293.780],
  ["M9", 140.448, 295.780],
  ["M9", 140.448, 297.780],
  ["M9", 140.448, 335.780],
  ["M9", 140.448, 337.780],
  ["M9", 140.448, 339.780],
  ["M9", 140.448, 341.780],
  ["M9", 140.448, 343.780],
  ["M9", 140.448, 345.780],
  ["M9", 140.448, 347.780],
  ["M9", 165.448, 10.780],
  ["M9", 165.448, 12.780],
  ["M9", 165.448, 14.780],
  ["M9", 165.448, 16.780],
  ["M9", 165.448, 18.780],
  ["M9", 165.448, 20.780],
  ["M9", 165.448, 22.780],
  ["M9", 165.448, 60.780],
  ["M9", 165.448, 62.780],
  ["M9", 165.448, 64.780],
  ["M9", 165.448, 66.780],
  ["M9", 165.448, 68.780],
  ["M9", 165.448, 70.780],
  ["M9", 165.448, 72.780],
  ["M9", 165.448, 110.780],
  ["M9", 165.448, 112.780],
  ["M9", 165.448, 114.780],
  ["M9", 165.448, 116.780],
  ["M9", 165.448, 118.780],
  ["M9", 165.448, 120.780],
  ["M9", 165.448, 122.780],
  ["M9", 165.448, 160.780],
  ["M9", 165.448, 162.780],
  ["M9", 165.448, 164.780],
  ["M9", 165.448, 166.780],
  ["M9", 165.448, 168.780],
  ["M9", 165.448, 170.780],
  ["M9", 165.448, 172.780],
  ["M9", 165.448, 210.780],
  ["M9", 165.448, 212.780],
  ["M9", 165.448, 214.780],
  ["M9", 165.448, 216.780],
  ["M9", 165.448, 218.780],
  ["M9", 165.448, 220.780],
  ["M9", 165.448, 222.780],
  ["M9", 165.448, 260.780],
  ["M9", 165.448, 262.780],
  ["M9", 165.448, 264.780],
  ["M9", 165.448, 266.780],
  ["M9", 165.448, 268.780],
  ["M9", 165.448, 270.780],
  ["M9", 165.448, 272.780],
  ["M9", 165.448, 310.780],
  ["M9", 165.448, 312.780],
  ["M9", 165.448, 314.780],
  ["M9", 165.448, 316.780],
  ["M9", 165.448, 318.780],
  ["M9", 165.448, 320.780],
  ["M9", 165.448, 322.780],
  ["M9", 190.448, 35.780],
  ["M9", 190.448, 37.780],
  ["M9", 190.448, 39.780],
  ["M9", 190.448, 41.780],
  ["M9", 190.448, 43.780],
  ["M9", 190.448, 45.780],
  ["M9", 190.448, 47.780],
  ["M9", 190.448, 85.780],
  ["M9", 190.448, 87.780],
  ["M9", 190.448, 89.780],
  ["M9", 190.448, 91.780],
  ["M9", 190.448, 93.780],
  ["M9", 190.448, 95.780],
  ["M9", 190.448, 97.780],
  ["M9", 190.448, 135.780],
  ["M9", 190.448, 137.780],
  ["M9", 190.448, 139.780],
  ["M9", 190.448, 141.780],
  ["M9", 190.448, 143.780],
  ["M9", 190.448, 145.780],
  ["M9", 190.448, 147.780],
  ["M9", 190.448, 185.780],
  ["M9", 190.448, 187.780],
  ["M9", 190.448, 189.780],
  ["M9", 190.448, 191.780],
  ["M9", 190.448, 193.780],
  ["M9", 190.448, 195.780],
  ["M9", 190.448, 197.780],
  ["M9", 190.448, 235.780],
  ["M9", 190.448, 237.780],
  ["M9", 190.448, 239.780],
  ["M9", 190.448, 241.780],
  ["M9", 190.448, 243.780],
  ["M9", 190.448, 245.780],
  ["M9", 190.448, 247.780],
  ["M9", 190.448, 285.780],
  ["M9", 190.448, 287.780],
  ["M9", 190.448, 289.780],
  ["M9", 190.448, 291.780],
  ["M9", 190.448, 293.780],
  ["M9", 190.448, 295.780],
  ["M9", 190.448, 297.780],
  ["M9", 190.448, 335.780],
  ["M9", 190.448, 337.780],
  ["M9", 190.448, 339.780],
  ["M9", 190.448, 341.780],
  ["M9", 190.448, 343.780],
  ["M9", 190.448, 345.780],
  ["M9", 190.448, 347.780],
  ["M9", 215.448, 10.780],
  ["M9", 215.448, 12.780],
  ["M9", 215.448, 14.780],
  ["M9", 215.448, 16.780],
  ["M9", 215.448, 18.780],
  ["M9", 215.448, 20.780],
  ["M9", 215.448, 22.780],
  ["M9", 215.448, 60.780],
  ["M9", 215.448, 62.780],
  ["M9", 215.448, 64.780],
  ["M9", 215.448, 66.780],
  ["M9", 215.448, 68.780],
  ["M9", 215.448, 70.780],
  ["M9", 215.448, 72.780],
  ["M9", 215.448, 110.780],
  ["M9", 215.448, 112.780],
  ["M9", 215.448, 114.780],
  ["M9", 215.448, 116.780],
  ["M9", 215.448, 118.780],
  ["M9", 215.448, 120.780],
  ["M9", 215.448, 122.780],
  ["M9", 215.448, 160.780],
  ["M9", 215.448, 162.780],
  ["M9", 215.448, 164.780],
  ["M9", 215.448, 166.780],
  ["M9", 215.448, 168.780],
  ["M9", 215.448, 170.780],
  ["M9", 215.448, 172.780],
  ["M9", 215.448, 210.780],
  ["M9", 215.448, 212.780],
  ["M9", 215.448, 214.780],
  ["M9", 215.448, 216.780],
  ["M9", 215.448, 218.780],
  ["M9", 215.448, 220.780],
  ["M9", 215.448, 222.780],
  ["M9", 215.448, 260.780],
  ["M9", 215.448, 262.780],
  ["M9", 215.448, 264.780],
  ["M9", 215.448, 266.780],
  ["M9", 215.448, 268.780],
  ["M9", 215.448, 270.780],
  ["M9", 215.448, 272.780],
  ["M9", 215.448, 310.780],
  ["M9", 215.448, 312.780],
  ["M9", 215.448, 314.780],
  ["M9", 215.448, 316.780],
  ["M9", 215.448, 318.780],
  ["M9", 215.448, 320.780],
  ["M9", 215.448, 322.780],
  ["M9", 240.448, 35.780],
  ["M9", 240.448, 37.780],
  ["M9", 240.448, 39.780],
  ["M9", 240.448, 41.780],
  ["M9", 240.448, 43.780],
  ["M9", 240.448, 45.780],
  ["M9", 240.448, 47.780],
  ["M9", 240.448, 85.780],
  ["M9", 240.448, 87.780],
  ["M9", 240.448, 89.780],
  ["M9", 240.448, 91.780],
  ["M9", 240.448, 93.780],
  ["M9", 240.448, 95.780],
  ["M9", 240.448, 97.780],
  ["M9", 240.448, 135.780],
  ["M9", 240.448, 137.780],
  ["M9", 240.448, 139.780],
  ["M9", 240.448, 141.780],
  ["M9", 240.448, 143.780],
  ["M9", 240.448, 145.780],
  ["M9", 240.448, 147.780],
  ["M9", 240.448, 185.780],
  ["M9", 240.448, 187.780],
  ["M9", 240.448, 189.780],
  ["M9", 240.448, 191.780],
  ["M9", 240.448, 193.780],
  ["M9", 240.448, 195.780],
  ["M9", 240.448, 197.780],
  ["M9", 240.448, 235.780],
  ["M9", 240.448, 237.780],
  ["M9", 240.448, 239.780],
  ["M9", 240.448, 241.780],
  ["M9", 240.448, 243.780],
  ["M9", 240.448, 245.780],
  ["M9", 240.448, 247.780],
  ["M9", 240.448, 285.780],
  ["M9", 240.448, 287.780],
  ["M9", 240.448, 289.780],
  ["M9", 240.448, 291.780],
  ["M9", 240.448, 293.780],
  ["M9", 240.448, 295.780],
  ["M9", 240.448, 297.780],
  ["M9", 240.448, 335.780],
  ["M9", 240.448, 337.780],
  ["M9", 240.448, 339.780],
  ["M9", 240.448, 341.780],
  ["M9", 240.448, 343.780],
  ["M9", 240.448, 345.780],
  ["M9", 240.448, 347.780],
  ["M9", 265.448, 10.780],
  ["M9", 265.448, 12.780],
  ["M9", 265.448, 14.780],
  ["M9", 265.448, 16.780],
  ["M9", 265.448, 18.780],
  ["M9", 265.448, 20.780],
  ["M9", 265.448, 22.780],
  ["M9", 265.448, 60.780],
  ["M9", 265.448, 62.780],
  ["M9", 265.448, 64.780],
  ["M9", 265.448, 66.780],
  ["M9", 265.448, 68.780],
  ["M9", 265.448, 70.780],
  ["M9", 265.448, 72.780],
  ["M9", 265.448, 110.780],
  ["M9", 265.448, 112.780],
  ["M9", 265.448, 114.780],
  ["M9", 265.448, 116.780],
  ["M9", 265.448, 118.780],
  ["M9", 265.448, 120.780],
  ["M9", 265.448, 122.780],
  ["M9", 265.448, 160.780],
  ["M9", 265.448, 162.780],
  ["M9", 265.448, 164.780],
  ["M9", 265.448, 166.780],
  ["M9", 265.448, 168.780],
  ["M9", 265.448, 170.780],
  ["M9", 265.448, 172.780],
  ["M9", 265.448, 210.780],
  ["M9", 265.448, 212.780],
  ["M9", 265.448, 214.780],
  ["M9", 265.448, 216.780],
  ["M9", 265.448, 218.780],
  ["M9", 265.448, 220.780],
  ["M9", 265.448, 222.780],
  ["M9", 265.448, 260.780],
  ["M9", 265.448, 262.780],
  ["M9", 265.448, 264.780],
  ["M9", 265.448, 266.780],
  ["M9", 265.448, 268.780],
  ["M9", 265.448, 270.780],
  ["M9", 265.448, 272.780],
  ["M9", 265.448, 310.780],
  ["M9", 265.448, 312.780],
  ["M9", 265.448, 314.780],
  ["M9", 265.448, 316.780],
  ["M9", 265.448, 318.780],
  ["M9", 265.448, 320.780],
  ["M9", 265.448, 322.780],
  ["M9", 290.448, 35.780],
  ["M9", 290.448, 37.780],
  ["M9", 290.448, 39.780],
  ["M9", 290.448, 41.780],
  ["M9", 290.448, 43.780],
  ["M9", 290.448, 45.780],
  ["M9", 290.448, 47.780],
  ["M9", 290.448, 85.780],
  ["M9", 290.448, 87.780],
  ["M9", 290.448, 89.780],
  ["M9", 290.448, 91.780],
  ["M9", 290.448, 93.780],
  ["M9", 290.448, 95.780],
  ["M9", 290.448, 97.780],
  ["M9", 290.448, 135.780],
  ["M9", 290.448, 137.780],
  ["M9", 290.448, 139.780],
  ["M9", 290.448, 141.780],
  ["M9", 290.448, 143.780],
  ["M9", 290.448, 145.780],
  ["M9", 290.448, 147.780],
  ["M9", 290.448, 185.780],
  ["M9", 290.448, 187.780],
  ["M9", 290.448, 189.780],
  ["M9", 290.448, 191.780],
  ["M9", 290.448, 193.780],
  ["M9", 290.448, 195.780],
  ["M9", 290.448, 197.780],
  ["M9", 290.448, 235.780],
  ["M9", 290.448, 237.780],
  ["M9", 290.448, 239.780],
  ["M9", 290.448, 241.780],
  ["M9", 290.448, 243.780],
  ["M9", 290.448, 245.780],
  ["M9", 290.448, 247.780],
  ["M9", 290.448, 285.780],
  ["M9", 290.448, 287.780],
  ["M9", 290.448, 289.780],
  ["M9", 290.448, 291.780],
  ["M9", 290.448, 293.780],
  ["M9", 290.448, 295.780],
  ["M9", 290.448, 297.780],
  ["M9", 290.448, 335.780],
  ["M9", 290.448, 337.780],
  ["M9", 290.448, 339.780],
  ["M9", 290.448, 341.780],
  ["M9", 290.448, 343.780],
  ["M9", 290.448, 345.780],
  ["M9", 290.448, 347.780],
  ["M9", 315.448, 10.780],
  ["M9", 315.448, 12.780],
  ["M9", 315.448, 14.780],
  ["M9", 315.448, 16.780],
  ["M9", 315.448, 18.780],
  ["M9", 315.448, 20.780],
  ["M9", 315.448, 22.780],
  ["M9", 315.448, 60.780],
  ["M9", 315.448, 62.780],
  ["M9", 315.448, 64.780],
  ["M9", 315.448, 66.780],
  ["M9", 315.448, 68.780],
  ["M9", 315.448, 70.780],
  ["M9", 315.448, 72.780],
  ["M9", 315.448, 110.780],
  ["M9", 315.448, 112.780],
  ["M9", 315.448, 114.780],
  ["M9", 315.448, 116.780],
  ["M9", 315.448, 118.780],
  ["M9", 315.448, 120.780],
  ["M9", 315.448, 122.780],
  ["M9", 315.448, 160.780],
  ["M9", 315.448, 162.780],
  ["M9", 315.448, 164.780],
  ["M9", 315.448, 166.780],
  ["M9", 315.448, 168.780],
  ["M9", 315.448, 170.780],
  ["M9", 315.448, 172.780],
  ["M9", 315.448, 210.780],
  ["M9", 315.448, 212.780],
  ["M9", 315.448, 214.780],
  ["M9", 315.448, 216.780],
  ["M9", 315.448, 218.780],
  ["M9", 315.448, 220.780],
  ["M9", 315.448, 222.780],
  ["M9", 315.448, 260.780],
  ["M9", 315.448, 262.780],
  ["M9", 315.448, 264.780],
  ["M9", 315.448, 266.780],
  ["M9", 315.448, 268.780],
  ["M9", 315.448, 270.780],
  ["M9", 315.448, 272.780],
  ["M9", 315.448, 310.780],
  ["M9", 315.448, 312.780],
  ["M9", 315.448, 314.780],
  ["M9", 315.448, 316.780],
  ["M9", 315.448, 318.780],
  ["M9", 315.448, 320.780],
  ["M9", 315.448, 322.780],
]
sources.VSS = [
  ["M9", 20.648, 35.780],
  ["M9", 20.648, 37.780],
  ["M9", 20.648, 39.780],
  ["M9", 20.648, 41.780],
  ["M9", 20.648, 43.780],
  ["M9", 20.648, 45.780],
  ["M9", 20.648, 47.780],
  ["M9", 20.648, 85.780],
  ["M9", 20.648, 87.780],
  ["M9", 20.648, 89.780],
  ["M9", 20.648, 91.780],
  ["M9", 20.648, 93.780],
  ["M9", 20.648, 95.780],
  ["M9", 20.648, 97.780],
  ["M9", 20.648, 135.780],
  ["M9", 20.648, 137.780],
  ["M9", 20.648, 139.780],
  ["M9", 20.648, 141.780],
  ["M9", 20.648, 143.780],
  ["M9", 20.648, 145.780],
  ["M9", 20.648, 147.780],
  ["M9", 20.648, 185.780],
  ["M9", 20.648, 187.780],
  ["M9", 20.648, 189.780],
  ["M9", 20.648, 191.780],
  ["M9", 20.648, 193.780],
  ["M9", 20.648, 195.780],
  ["M9", 20.648, 197.780],
  ["M9", 20.648, 235.780],
  ["M9", 20.648, 237.780],
  ["M9", 20.648, 239.780],
  ["M9", 20.648, 241.780],
  ["M9", 20.648, 243.780],
  ["M9", 20.648, 245.780],
  ["M9", 20.648, 247.780],
  ["M9", 20.648, 285.780],
  ["M9", 20.648, 287.780],
  ["M9", 20.648, 289.780],
  ["M9", 20.648, 291.780],
  ["M9", 20.648, 293.780],
  ["M9", 20.648, 295.780],
  ["M9", 20.648, 297.780],
  ["M9", 20.648, 335.780],
  ["M9", 20.648, 337.780],
  ["M9", 20.648, 339.780],
  ["M9", 20.648, 341.780],
  ["M9", 20.648, 343.780],
  ["M9", 20.648, 345.780],
  ["M9", 20.648, 347.780],
  ["M9", 45.648, 10.780],
  ["M9", 45.648, 12.780],
  ["M9", 45.648, 14.780],
  ["M9", 45.648, 16.780],
  ["M9", 45.648, 18.780],
  ["M9", 45.648, 20.780],
  ["M9", 45.648, 22.780],
  ["M9", 45.648, 60.780],
  ["M9", 45.648, 62.780],
  ["M9", 45.648, 64.780],
  ["M9", 45.648, 66.780],
  ["M9", 45.648, 68.780],
  ["M9", 45.648, 70.780],
  ["M9", 45.648, 72.780],
  ["M9", 45.648, 110.780],
  ["M9", 45.648, 112.780],
  ["M9", 45.648, 114.780],
  ["M9", 45.648, 116.780],
  ["M9", 45.648, 118.780],
  ["M9", 45.648, 120.780],
  ["M9", 45.648, 122.780],
  ["M9", 45.648, 160.780],
  ["M9", 45.648, 162.780],
  ["M9", 45.648, 164.780],
  ["M9", 45.648, 166.780],
  ["M9", 45.648, 168.780],
  ["M9", 45.648, 170.780],
  ["M9", 45.648, 172.780],
  ["M9", 45.648, 210.780],
  ["M9", 45.648, 212.780],
  ["M9", 45.648, 214.780],
  ["M9", 45.648, 216.780],
  ["M9", 45.648, 218.780],
  ["M9", 45.648, 220.780],
  ["M9", 45.648, 222.780],
  ["M9", 45.648, 260.780],
  ["M9", 45.648, 262.780],
  ["M9", 45.648, 264.780],
  ["M9", 45.648, 266.780],
  ["M9", 45.648, 268.780],
  ["M9", 45.648, 270.780],
  ["M9", 45.648, 272.780],
  ["M9", 45.648, 310.780],
  ["M9", 45.648, 312.780],
  ["M9", 45.648, 314.780],
  ["M9", 45.648, 316.780],
  ["M9", 45.648, 318.780],
  ["M9", 45.648, 320.780],
  ["M9", 45.648, 322.780],
  ["M9", 70.648, 35.780],
  ["M9", 70.648, 37.780],
  ["M9", 70.648, 39.780],
  ["M9", 70.648, 41.780],
  ["M9", 70.648, 43.780],
  ["M9", 70.648, 45.780],
  ["M9", 70.648, 47.780],
  ["M9", 70.648, 85.780],
  ["M9", 70.648, 87.780],
  ["M9", 70.648, 89.780],
  ["M9", 70.648, 91.780],
  ["M9", 70.648, 93.780],
  ["M9", 70.648, 95.780],
  ["M9", 70.648, 97.780],
  ["M9", 70.648, 135.780],
  ["M9", 70.648, 137.780],
  ["M9", 70.648, 139.780],
  ["M9", 70.648, 141.780],
  ["M9", 70.648, 143.780],
  ["M9", 70.648, 145.780],
  ["M9", 70.648, 147.780],
  ["M9", 70.648, 185.780],
  ["M9", 70.648, 187.780],
  ["M9", 70.648, 189.780],
  ["M9", 70.648, 191.780],
  ["M9", 70.648, 193.780],
  ["M9", 70.648, 195.780],
  ["M9", 70.648, 197.780],
  ["M9", 70.648, 235.780],
  ["M9", 70.648, 237.780],
  ["M9", 70.648, 239.780],
  ["M9", 70.648, 241.780],
  ["M9", 70.648, 243.780],
  ["M9", 70.648, 245.780],
  ["M9", 70.648, 247.780],
  ["M9", 70.648, 285.780],
  ["M9", 70.648, 287.780],
  ["M9", 70.648, 289.780],
  ["M9", 70.648, 291.780],
  ["M9", 70.648, 293.780],
  ["M9", 70.648, 295.780],
  ["M9", 70.648, 297.780],
  ["M9", 70.648, 335.780],
  ["M9", 70.648, 337.780],
  ["M9", 70.648, 339.780],
  ["M9", 70.648, 341.780],
  ["M9", 70.648, 343.780],
  ["M9", 70.648, 345.780],
  ["M9", 70.648, 347.780],
  ["M9", 95.648, 10.780],
  ["M9", 95.648, 12.780],
  ["M9", 95.648, 14.780],
  ["M9", 95.648, 16.780],
  ["M9", 95.648, 18.780],
  ["M9", 95.648, 20.780],
  ["M9", 95.648, 22.780],
  ["M9", 95.648, 60.780],
  ["M9", 95.648, 62.780],
  ["M9", 95.648, 64.780],
  ["M9", 95.648, 66.780],
  ["M9", 95.648, 68.780],
  ["M9", 95.648, 70.780],
  ["M9", 95.648, 72.780],
  ["M9", 95.648, 110.780],
  ["M9", 95.648, 112.780],
  ["M9", 95.648, 114.780],
  ["M9", 95.648, 116.780],
  ["M9", 95.648, 118.780],
  ["M9", 95.648, 120.780],
  ["M9", 95.648, 122.780],
  ["M9", 95.648, 160.780],
  ["M9", 95.648, 162.780],
  ["M9", 95.648, 164.780],
  ["M9", 95.648, 166.780],
  ["M9", 95.648, 168.780],
  ["M9", 95.648, 170.780],
  ["M9", 95.648, 172.780],
  ["M9", 95.648, 210.780],
  ["M9", 95.648, 212.780],
  ["M9", 95.648, 214.780],
  ["M9", 95.648, 216.780],
  ["M9", 95.648, 218.780],
  ["M9", 95.648, 220.780],
  ["M9", 95.648, 222.780],
  ["M9", 95.648, 260.780],
  ["M9", 95.648, 262.780],
  ["M9", 95.648, 264.780],
  ["M9", 95.648, 266.780],
  ["M9", 95.648, 268.780],
  ["M9", 95.648, 270.780],
  ["M9", 95.648, 272.780],
  ["M9", 95.648, 310.780],
  ["M9", 95.648, 312.780],
  ["M9", 95.648, 314.780],
  ["M9", 95.648, 316.780],
  ["M9", 95.648, 318.780],
  ["M9", 95.648, 320.780],
  ["M9", 95.648, 322.780],
  ["M9", 120.648, 35.780],
  ["M9", 120.648, 37.780],
  ["M9", 120.648, 39.780],
  ["M9", 120.648, 41.780],
  ["M9", 120.648, 43.780],
  ["M9", 120.648, 45.780],
  ["M9", 120.648, 47.780],
  ["M9", 120.648, 85.780],
  ["M9", 120.648, 87.780],
  ["M9", 120.648, 89.780],
  ["M9", 120.648, 91.780],
  ["M9", 120.648, 93.780],
  ["M9", 120.648, 95.780],
  ["M9", 120.648, 97.780],
  ["M9", 120.648, 135.780],
  ["M9", 120.648, 137.780],
  ["M9", 120.648, 139.780],
  ["M9", 120.648, 141.780],
  ["M9", 120.648, 143.780],
  ["M9", 120.648, 145.780],
  ["M9", 120.648, 147.780],
  ["M9", 120.648, 185.780],
  ["M9", 120.648, 187.780],
  ["M9", 120.648, 189.780],
  ["M9", 120.648, 191.780],
  ["M9", 120.648, 193.780],
  ["M9", 120.648, 195.780],
  ["M9", 120.648, 197.780],
  ["M9", 120.648, 235.780],
  ["M9", 120.648, 237.780],
  ["M9", 120.648, 239.780],
  ["M9", 120.648, 241.780],
  ["M9", 120.648, 243.780],
  ["M9", 120.648, 245.780],
  ["M9", 120.648, 247.780],
  ["M9", 120.648, 285.780],
  ["M9", 120.648, 287.780],
  ["M9", 120.648, 289.780],
  ["M9", 120.648, 291.780],
  ["M9", 120.648, 293.780],
  ["M9", 120.648, 295.780],
  ["M9", 120.648, 297.780],
  ["M9", 120.648, 335.780],
  ["M9", 120.648, 337.780],
  ["M9", 120.648, 339.780],
  ["M9", 120.648, 341.780],
  ["M9", 120.648, 343.780],
  ["M9", 120.648, 345.780],
  ["M9", 120.648, 347.780],
  ["M9", 145.648, 10.780],
  ["M9", 145.648, 12.780],
  ["M9", 145.648, 14.780],
  ["M9", 145.648, 16.780],
  ["M9", 145.648, 18.780],
  ["M9", 145.648, 20.780],
  ["M9", 145.648, 22.780],
  ["M9", 145.648, 60.780],
  ["M9", 145.648, 62.780],
  ["M9", 145.648, 64.780],
  ["M9", 145.648, 66.780],
  ["M9", 145.648, 68.780],
  ["M9", 145.648, 70.780],
  ["M9", 145.648, 72.780],
  ["M9", 145.648, 110.780],
  ["M9", 145.648, 112.780],
  ["M9", 145.648, 114.780],
  ["M9", 145.648, 116.780],
  ["M9", 145.648, 118.780],
  ["M9", 145.648, 120.780],
  ["M9", 145.648, 122.780],
  ["M9", 145.648, 160.780],
  ["M9", 145.648, 162.780],
  ["M9", 145.648, 164.780],
  ["M9", 145.648, 166.780],
  ["M9", 145.648, 168.780],
  ["M9", 145.648, 170.780],
  ["M9", 145.648, 172.780],
  ["M9", 145.648, 210.780],
  ["M9", 145.648, 212.780],
  ["M9", 145.648, 214.780],
  ["M9", 145.648, 216.780],
  ["M9", 145.648, 218.780],
  ["M9", 145.648, 220.780],
  ["M9", 145.648, 222.780],
  ["M9", 145.648, 260.780],
  ["M9", 145.648, 262.780],
  ["M9", 145.648, 264.780],
  ["M9", 145.648, 266.780],
  ["M9", 145.648, 268.780],
  ["M9", 145.648, 270.780],
  ["M9", 145.648, 272.780],
  ["M9", 145.648, 310.780],
  ["M9", 145.648, 312.780],
  ["M9", 145.648, 314.780],
  ["M9", 145.648, 316.780],
  ["M9", 145.648, 318.780],
  ["M9", 145.648, 320.780],
  ["M9", 145.648, 322.780],
  ["M9", 170.648, 35.780],
  ["M9", 170.648, 37.780],
  ["M9", 170.648, 39.780],
  ["M9", 170.648, 41.780],
  ["M9", 170.648, 43.780],
  ["M9", 170.648, 45.780],
  ["M9", 170.648, 47.780],
  ["M9", 170.648, 85.780],
  ["M9", 170.648, 87.780],
  ["M9", 170.648, 89.780],
  ["M9", 170.648, 91.780],
  ["M9", 170.648, 93.780],
  ["M9", 170.648, 95.780],
  ["M9", 170.648, 97.780],
  ["M9", 170.648, 135.780],
  ["M9", 170.648, 137.780],
  ["M9", 170.648, 139.780],
  ["M9", 170.648, 141.780],
  ["M9", 170.648, 143.780],
  ["M9", 170.648, 145.780],
  ["M9", 170.648, 147.780],
  ["M9", 170.648, 185.780],
  ["M9", 170.648, 187.780],
  ["M9", 170.648, 189.780],
  ["M9", 170.648, 191.780],
  ["M9", 170.648, 193.780],
  ["M9", 170.648, 195.780],
  ["M9", 170.648, 197.780],
  ["M9", 170.648, 235.780],
  ["M9", 170.648, 237.780],
  ["M9", 170.648, 239.780],
  ["M9", 170.648, 241.780],
  ["M9", 170.648, 243.780],
  ["M9", 170.648, 245.780],
  ["M9", 170.648, 247.780],
  ["M9", 170.648, 285.780],
  ["M9", 170.648, 287.780],
  ["M9", 170.648, 289.780],
  ["M9", 170.648, 291.780],
  ["M9", 170.648, 293.780],
  ["M9", 170.648, 295.780],
  ["M9", 170.648, 297.780],
  ["M9", 170.648, 335.780],
  ["M9", 170.648, 337.780],
  ["M9", 170.648, 339.780],
  ["M9", 170.648, 341.780],
  ["M9", 170.648, 343.780],
  ["M9", 170.648, 345.780],
  ["M9", 170.648, 347.780],
  ["M9", 195.648, 10.780],
  ["M9", 195.648, 12.780],
  ["M9", 195.648, 14.780],
  ["M9", 195.648, 16.780],
  ["M9", 195.648, 18.780],
  ["M9", 195.648, 20.780],
  ["M9", 195.648, 22.780],
  ["M9", 195.648, 60.780],
  ["M9", 195.648, 62.780],
  ["M9", 195.648, 64.780],
  ["M9", 195.648, 66.780],
  ["M9", 195.648, 68.780],
  ["M9", 195.648, 70.780],
  ["M9", 195.648, 72.780],
  ["M9", 195.648, 110.780],
  ["M9", 195.648, 112.780],
  ["M9", 195.648, 114.780],
  ["M9", 195.648, 116.780],
  ["M9", 195.648, 118.780],
  ["M9", 195.648, 120.780],
  ["M9", 195.648, 122.780],
  ["M9", 195.648, 160.780],
  ["M9", 195.648, 162.780],
  ["M9", 195.648, 164.780],
  ["M9", 195.648, 166.780],
  ["M9", 195.648, 168.780],
  ["M9", 195.648, 170.780],
  ["M9", 195.648, 172.780],
  ["M9", 195.648, 210.780],
  ["M9", 195.648, 212.780],
  ["M9", 195.648, 214.780],
  ["M9", 195.648, 216.780],
  ["M9", 195.648, 218.780],
  ["M9", 195.648, 220.780],
  ["M9", 195.648, 222.780],
  ["M9", 195.648, 260.780],
  ["M9", 195.648, 262.780],
  ["M9", 195.648, 264.780],
  ["M9", 195.648, 266.780],
  ["M9", 195.648, 268.780],
  ["M9", 195.648, 270.780],
  ["M9", 195.648, 272.780],
  ["M9", 195.648, 310.780],
  ["M9", 195.648, 312.780],
  ["M9", 195.648, 314.780],
  ["M9", 195.648, 316.780],
  ["M9", 195.648, 318.780],
  ["M9", 195.648, 320.780],
  ["M9", 195.648, 322.780],
  ["M9", 220.648, 35.780],
  ["M9", 220.648, 37.780],
  ["M9", 220.648, 39.780],
  ["M9", 220.648, 41.780],
  ["M9", 220.648, 43.780],
  ["M9", 220.648, 45.780],
  ["M9", 220.648, 47.780],
  ["M9", 220.648, 85.780],
  ["M9", 220.648, 87.780],
  ["M9", 220.648, 89.780],
  ["M9", 220.648, 91.780],
  ["M9", 220.648, 93.780],
  ["M9", 220.648, 95.780],
  ["M9", 220.648, 97.780],
  ["M9", 220.648, 135.780],
  ["M9", 220.648, 137.780],
  ["M9", 220.648, 139.780],
  ["M9", 220.648, 141.780],
  ["M9", 220.648, 143.780],
  ["M9", 220.648, 145.780],
  ["M9", 220.648, 147.780],
  ["M9", 220.648, 185.780],
  ["M9", 220.648, 187.780],
  ["M9", 220.648, 189.780],
  ["M9", 220.648, 191.780],
  ["M9", 220.648, 193.780],
  ["M9", 220.648, 195.780],
  ["M9", 220.648, 197.780],
  ["M9", 220.648, 235.780],
  ["M9", 220.648, 237.780],
  ["M9", 220.648, 239.780],
  ["M9", 220.648, 241.780],
  ["M9", 220.648, 243.780],
  ["M9", 220.648, 245.780],
  ["M9", 220.648, 247.780],
  ["M9", 220.648, 285.780],
  ["M9", 220.648, 287.780],
  ["M9", 220.648, 289.780],
  ["M9", 220.648, 291.780],
  ["M9", 220.648, 293.780],
  ["M9", 220.648, 295.780],
  ["M9", 220.648, 297.780],
  ["M9", 220.648, 335.780],
  ["M9", 220.648, 337.780],
  ["M9", 220.648, 339.780],
  ["M9", 220.648, 341.780],
  ["M9", 220.648, 343.780],
  ["M9", 220.648, 345.780],
  ["M9", 220.648, 347.780],
  ["M9", 245.648, 10.780],
  ["M9", 245.648, 12.780],
  ["M9", 245.648, 14.780],
  ["M9", 245.648, 16.780],
  ["M9", 245.648, 18.780],
  ["M9", 245.648, 20.780],
  ["M9", 245.648, 22.780],
  ["M9", 245.648, 60.780],
  ["M9", 245.648, 62.780],
  ["M9", 245.648, 64.780],
  ["M9", 245.648, 66.780],
  ["M9", 245.648, 68.780],
  ["M9", 245.648, 70.780],
  ["M9", 245.648, 72.780],
  ["M9", 245.648, 110.780],
  ["M9", 245.648, 112.780],
  ["M9", 245.648, 114.780],
  ["M9", 245.648, 116.780],
  ["M9", 245.648, 118.780],
  ["M9", 245.648, 120.780],
  ["M9", 245.648, 122.780],
  ["M9", 245.648, 160.780],
  ["M9", 245.648, 162.780],
  ["M9", 245.648, 164.780],
  ["M9", 245.648, 166.780],
  ["M9", 245.648, 168.780],
  ["M9", 245.648, 170.780],
  ["M9", 245.648, 172.780],
  ["M9", 245.648, 210.780],
  ["M9", 245.648, 212.780],
  ["M9", 245.648, 214.780],
  ["M9", 245.648, 216.780],
  ["M9", 245.648, 218.780],
  ["M9", 245.648, 220.780],
  ["M9", 245.648, 222.780],
  ["M9", 245.648, 260.780],
  ["M9", 245.648, 262.780],
  ["M9", 245.648, 264.780],
  ["M9", 245.648, 266.780],
  ["M9", 245.648, 268.780],
  ["M9", 245.648, 270.780],
  ["M9", 245.648, 272.780],
  ["M9", 245.648, 310.780],
  ["M9", 245.648, 312.780],
  ["M9", 245.648, 314.780],
  ["M9", 245.648, 316.780],
  ["M9", 245.648, 318.780],
  ["M9", 245.648, 320.780],
  ["M9", 245.648, 322.780],
  ["M9", 270.648, 35.780],
  ["M9", 270.648, 37.780],
  ["M9", 270.648, 39.780],
  ["M9", 270.648, 41.780],
  ["M9", 270.648, 43.780],
  ["M9", 270.648, 45.780],
  ["M9", 270.648, 47.780],
  ["M9", 270.648, 85.780],
  ["M9", 270.648, 87.780],
  ["M9", 270.648, 89.780],
  ["M9", 270.648, 91.780],
  ["M9", 270.648, 93.780],
  ["M9", 270.648, 95.780],
  ["M9", 270.648, 97.780],
  ["M9", 270.648, 135.780],
  ["M9", 270.648, 137.780],
  ["M9", 270.648, 139.780],
  ["M9", 270.648, 141.780],
  ["M9", 270.648, 143.780],
  ["M9", 270.648, 145.780],
  ["M9", 270.648, 147.780],
  ["M9", 270.648, 185.780],
  ["M9", 270.648, 187.780],
  ["M9", 270.648, 189.780],
  ["M9", 270.648, 191.780],
  ["M9", 270.648, 193.780],
  ["M9", 270.648, 195.780],
  ["M9", 270.648, 197.780],
  ["M9", 270.648, 235.780],
  ["M9", 270.648, 237.780],
  ["M9", 270.648, 239.780],
  ["M9", 270.648, 241.780],
  ["M9", 270.648, 243.780],
  ["M9", 270.648, 245.780],
  ["M9", 270.648, 247.780],
  ["M9", 270.648, 285.780],
  ["M9", 270.648, 287.780],
  ["M9", 270.648, 289.780],
  ["M9", 270.648, 291.780],
  ["M9", 270.648, 293.780],
  ["M9", 270.648, 295.780],
  ["M9", 270.648, 297.780],
  ["M9", 270.648, 335.780],
  ["M9", 270.648, 337.780],
  ["M9", 270.648, 339.780],
  ["M9", 270.648, 341.780],
  ["M9", 270.648, 343.780],
  ["M9", 270.648, 345.780],
  ["M9", 270.648, 347.780],
  ["M9", 295.648, 10.780],
  ["M9", 295.648, 12.780],
  ["M9", 295.648, 14.780],
  ["M9", 295.648, 16.780],
  ["M9", 295.648, 18.780],
  ["M9", 295.648, 20.780],
  ["M9", 295.648, 22.780],
  ["M9", 295.648, 60.780],
  ["M9", 295.648, 62.780],
  ["M9", 295.648, 64.780],
  ["M9", 295.648, 66.780],
  ["M9", 295.648, 68.780],
  ["M9", 295.648, 70.780],
  ["M9", 295.648, 72.780],
  ["M9", 295.648, 110.780],
  ["M9", 295.648, 112.780],
  ["M9", 295.648, 114.780],
  ["M9", 295.648, 116.780],
  ["M9", 295.648, 118.780],
  ["M9", 295.648, 120.780],
  ["M9", 295.648, 122.780],
  ["M9", 295.648, 160.780],
  ["M9", 295.648, 162.780],
  ["M9", 295.648, 164.780],
  ["M9", 295.648, 166.780],
  ["M9", 295.648, 168.780],
  ["M9", 295.648, 170.780],
  ["M9", 295.648, 172.780],
  ["M9", 295.648, 210.780],
  ["M9", 295.648, 212.780],
  ["M9", 295.648, 214.780],
  ["M9", 295.648, 216.780],
  ["M9", 295.648, 218.780],
  ["M9", 295.648, 220.780],
  ["M9", 295.648, 222.780],
  ["M9", 295.648, 260.780],
  ["M9", 295.648, 262.780],
  ["M9", 295.648, 264.780],
  ["M9", 295.648, 266.780],
  ["M9", 295.648, 268.780],
  ["M9", 295.648, 270.780],
  ["M9", 295.648, 272.780],
  ["M9", 295.648, 310.780],
  ["M9", 295.648, 312.780],
  ["M9", 295.648, 314.780],
  ["M9", 295.648, 316.780],
  ["M9", 295.648, 318.780],
  ["M9", 295.648, 320.780],
  ["M9", 295.648, 322.780],
  ["M9", 320.648, 35.780],
  ["M9", 320.648, 37.780],
  ["M9", 320.648, 39.780],
  ["M9", 320.648, 41.780],
  ["M9", 320.648, 43.780],
  ["M9", 320.648, 45.780],
  ["M9", 320.648, 47.780],
  ["M9", 320.648, 85.780],
  ["M9", 320.648, 87.780],
  ["M9", 320.648, 89.780],
  ["M9", 320.648, 91.780],
  ["M9", 320.648, 93.780],
  ["M9", 320.648, 95.780],
  ["M9", 320.648, 97.780],
  ["M9", 320.648, 135.780],
  ["M9", 320.648, 137.780],
  ["M9", 320.648, 139.780],
  ["M9", 320.648, 141.780],
  ["M9", 320.648, 143.780],
  ["M9", 320.648, 145.780],
  ["M9", 320.648, 147.780],
  ["M9", 320.648, 185.780],
  ["M9", 320.648, 187.780],
  ["M9", 320.648, 189.780],
  ["M9", 320.648, 191.780],
  ["M9", 320.648, 193.780],
  ["M9", 320.648, 195.780],
  ["M9", 320.648, 197.780],
  ["M9", 320.648, 235.780],
  ["M9", 320.648, 237.780],
  ["M9", 320.648, 239.780],
  ["M9", 320.648, 241.780],
  ["M9", 320.648, 243.780],
  ["M9", 320.648, 245.780],
  ["M9", 320.648, 247.780],
  ["M9", 320.648, 285.780],
  ["M9", 320.648, 287.780],
  ["M9", 320.648, 289.780],
  ["M9", 320.648, 291.780],
  ["M9", 320.648, 293.780],
  ["M9", 320.648, 295.780],
  ["M9", 320.648, 297.780],
  ["M9", 320.648, 335.780],
  ["M9", 320.648, 337.780],
  ["M9", 320.648, 339.780],
  ["M9", 320.648, 341.780],
  ["M9", 320.648, 343.780],
  ["M9", 320.648, 345.780],
  ["M9", 320.648, 347.780],
]
