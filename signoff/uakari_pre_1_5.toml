include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "$release/uakari_pre.json"

# The patched copy of the sources, which make builds (make release-src)
[vars]
release = "build/uakari_pre_1_5"

# Layout of the patched top, made again by the top's own scripts
[files]
synth = "$release/synth.v"
def = "$release/final.def"
gds = "$release/final.gds"

# Goals of the new layout, set before its first run: release 1.3's goals for the top, which its layout top-44 met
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
