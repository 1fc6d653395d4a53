include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "$clamped/uakari_pre.json"

# The patched copy of the sources, which make builds (make clamped-src)
[vars]
clamped = "build/uakari_pre_clamped"

# Layout of the ECO
[files]
synth = "$clamped/synth.v"
def = "$clamped/final.def"
gds = "$clamped/final.gds"
