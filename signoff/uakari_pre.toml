include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "designs/uakari_pre.json"

[files]
synth = "build/uakari_pre/synth.v"
def = "build/uakari_pre/final.def"
gds = "build/uakari_pre/final.gds"

# Release 1.3's goals against release 1.2.1's top, set before its first layout (runs/recovery.rst)
[[goal]]
figure = "cell_area_um2"
max = 5000

[[goal]]
figure = "power_mw"
max = 248

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.003
