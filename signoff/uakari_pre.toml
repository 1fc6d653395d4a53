include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "designs/uakari_pre.json"

[files]
synth = "build/uakari_pre/synth.v"
def = "build/uakari_pre/final.def"
gds = "build/uakari_pre/final.gds"
