include = ["signoff/maputo_cta_x2.limits.toml", "signoff/maputo_cta_x2.power.toml"]
design = "designs/maputo_cta_x2.json"
related_clocks = [["clk", "aclk"]]

[vars]
flow = "build/maputo_cta_x2/eco"

[files]
synth = "$flow/synth/maputo_cta_x2.v"
def = "$flow/results/asap7/maputo_cta_x2/base/6_final.def"
gds = "$flow/results/asap7/maputo_cta_x2/base/6_final.gds"

[[rebuilt]]
committed = "doc/pin_map_x2.rst"
built = "build/maputo_cta_x2/views/pin_map.rst"
