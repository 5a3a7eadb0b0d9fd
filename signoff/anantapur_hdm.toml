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
