include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "$contrast/uakari_pre.json"

# The patched copy of the sources, which make builds (make contrast-src)
[vars]
contrast = "build/uakari_pre_contrast"

# Layout of the ECO
# The layout adds def and gds here, the [frozen] table and the goals.
[files]
synth = "$contrast/synth.v"
