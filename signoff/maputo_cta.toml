include = ["signoff/maputo_cta.limits.toml", "signoff/maputo_cta.power.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
flow = "build/flow/eco"

[files]
synth = "$flow/synth/maputo_cta.v"
def = "$flow/results/asap7/maputo_cta/base/6_final.def"
gds = "$flow/results/asap7/maputo_cta/base/6_final.gds"

[[rebuilt]]
committed = "doc/pin_map.rst"
built = "build/views/pin_map.rst"
