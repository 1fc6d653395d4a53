include = "signoff/paganin_filter.limits.toml"
design = "designs/paganin_filter.json"

[files]
synth = "build/paganin_filter/synth.v"
def = "build/paganin_filter/final.def"
gds = "build/paganin_filter/final.gds"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/paganin_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paganin_filter.shift.sdc"]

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
names = ["lane_first[1]", "lane_first[2]", "lane_first[3]"]
reason = "the table address counts frame positions from lane_first[0], since the lanes run in step in the filter pass; the other flags are checked only by an assertion"

# Each output group carries the least wire and pin load that the top's extraction gives it (DR-14).
[[timing.port]]
name = ["out_re*", "out_im*"]
load_ff = 0.56

[[timing.port]]
name = ["out_valid*"]
load_ff = 0.96

[[timing.port]]
name = ["log_error"]
load_ff = 0.82

[[timing.port]]
name = ["scan_out*"]
load_ff = 0.78

# Port budgets of the partition, from the clock budget in the specification. Data may come 59 ps early
# (26 ps of OCV on 515 ps of unshared tree, the 20 ps port-register window, 8 ps of hold uncertainty and 5 ps
# for flat against block timing). Of the 909 ps period less 27 ps of setup uncertainty, the partition keeps 380 ps
# of an input path (520 ps of advance) and 260 ps of an output path, which leaves the top 502 ps before an input,
# 362 ps before advance and 622 ps after an output.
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
output_ns = [-0.059, 0.622]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.059, 5.0]
output_ns = [-0.059, 5.0]
