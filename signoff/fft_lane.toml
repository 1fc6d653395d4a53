include = "signoff/fft_lane.limits.toml"
design = "designs/fft_lane.json"

[files]
synth = "build/fft_lane/synth.v"
def = "build/fft_lane/final.def"
gds = "build/fft_lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fft_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chain is stitched after placement; the RTL declares its ports and ties the output low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the scan interface; the partition's reset comes already synchronized from the top, so nothing here is bypassed in test"

[[allow]]
what = "unread_input"
names = ["in_re[0]", "in_im[0]"]
reason = "at FFT_WIDTH 14 the input is rounded by two bits, floor((x + 2) / 4), which bit 0 never changes"

# Port budgets of the partition, from the clock budget in the specification. Data may come 59 ps early
# (26 ps of OCV on 515 ps of unshared tree, the 20 ps port-register window, 8 ps of hold uncertainty and 5 ps
# for flat against block timing). Of the 909 ps period less 27 ps of setup uncertainty, the partition keeps 380 ps
# of an input path (520 ps of advance) and 220 ps of an output path, which leaves the top 502 ps before an input,
# 362 ps before advance and 662 ps after an output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["advance"]
modes = ["func"]
input_ns = [-0.059, 0.362]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.059, 0.502]
output_ns = [-0.059, 0.662]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.059, 5.0]
output_ns = [-0.059, 5.0]
