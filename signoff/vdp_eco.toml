include = ["signoff/vdp.limits.toml", "signoff/vdp.common.toml"]
name = "vdp-eco"

# release 1.1: the clock trunk ECO on the finished database of release 1.0 (make eco-trunk)
[vars]
final = "build/vdp/eco"
macro_views = "build/vdp/macros"

[files]
synth = "build/vdp/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[frozen]
start = "build/vdp/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: the clock trunk nets with wire below M6 are routed again on M6 and M7, and only their wiring and that of the nets they displace changes, on M1 to M7; the supply layers above, listed here, stay as they were"
