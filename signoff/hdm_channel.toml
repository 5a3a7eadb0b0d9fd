include = "signoff/hdm_channel.limits.toml"
design = "designs/hdm_channel.json"

[files]
synth = "build/hdm_channel/1_synth.v"
odb = "build/hdm_channel/6_final.odb"
gds = "build/hdm_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdm_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_channel.shift.sdc"]

# the partition is tested where it stands, so the top's write-buffer macro is simulated too
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# inner edge: requests from the top's dispatch registers, lines from the bus register
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chan_up"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# outer edge: the specification's 50% of the ch_clk period, which leaves 5% for the top's buffers in the edge strip
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ch_rst_n"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# every crossing between core_clk and ch_clk passes a sync_2ff: the Gray-coded queue pointers and the
# one-bit states of the reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["handshake.ch_down", "handshake.core_state", "request_queue.read_pointer.gray", "request_queue.write_pointer.gray", "staging.freed_pointer.gray", "staging.write_pointer.gray"]
reason = "Gray-coded queue pointers and the reset handshake's one-bit states, each through a two-flop synchronizer"
