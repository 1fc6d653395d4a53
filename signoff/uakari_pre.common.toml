# Uakari-PRE engine top: settings of every configuration of the top

# Views of the hardened partitions. An early run before the partitions are placed sets these empty (-D), and the
# partitions then stand with their RTL's ports and no arcs.
[vars]
fft_lane_lef = "build/fft_lane/fft_lane.lef"
fft_lane_slow = "build/fft_lane/fft_lane_slow.lib"
fft_lane_typical = "build/fft_lane/fft_lane_typical.lib"
fft_lane_fast = "build/fft_lane/fft_lane_fast.lib"
paganin_filter_lef = "build/paganin_filter/paganin_filter.lef"
paganin_filter_slow = "build/paganin_filter/paganin_filter_slow.lib"
paganin_filter_typical = "build/paganin_filter/paganin_filter_typical.lib"
paganin_filter_fast = "build/paganin_filter/paganin_filter_fast.lib"

# Store macros
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macro_models/fakeram_256x128.sv"]

# Macros inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macro_models/fakeram_256x64.sv"]

# Hardened partitions, with the views that their own layout writes
# Each partition's own whole run, which the levels check reads
[[macro]]
name = "fft_lane"
lef = "$fft_lane_lef"
gds = "build/fft_lane/final.gds"
lib = { slow = "$fft_lane_slow", typical = "$fft_lane_typical", fast = "$fft_lane_fast" }
report = "build/signoff_fft_lane/report.json"

[[macro]]
name = "paganin_filter"
lef = "$paganin_filter_lef"
gds = "build/paganin_filter/final.gds"
lib = { slow = "$paganin_filter_slow", typical = "$paganin_filter_typical", fast = "$paganin_filter_fast" }
report = "build/signoff_paganin_filter/report.json"

[[mode]]
name = "func"
sdc = ["constraints/uakari_pre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uakari_pre.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's three chains are stitched after placement, and the RTL ties their outputs low"

# Budgets beside the specification's: irq is a level on the APB side, and in shift the tester takes half the shift
# period on every port. In the functional mode the scan inputs carry no data; chains 3 to 7 start inside the
# partitions, which keep 380 ps of each input path, so the scan inputs get 300 ps outside the engine there.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.454]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the top's scan chains, each between two scan flops whose clocks reach them more than the shift mode's hold margin apart; a latch opens while its launching flop's clock is low and drives only the next flop's scan input, which scan_en deselects outside shift"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an access starts on psel and pready comes in its fifth cycle at the earliest, so penable carries nothing the block needs"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted at any time and released through two-flop synchronizers in each domain"

# APB handshake
# Registers go by their instance names, which carry the register's tag from synthesis behind a '$'.
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_slave.request$*"]
reason = "the APB side's request, a level held until the acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_handshake_core.acknowledge$*"]
reason = "the core side's acknowledge, a level held until the request drops"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_file.irq_core$*"]
reason = "the interrupt, a level that software clears"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_slave.address*", "*u_apb_slave.write$*", "*u_apb_slave.write_data*"]
reason = "held from the start of an access until it completes; the core loads them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_handshake_core.acknowledge_read_data*", "*u_reg_handshake_core.acknowledge_error*"]
reason = "held from the acknowledge until the next access; the APB side loads them after the synchronized acknowledge"
