include = ["signoff/vdp.limits.toml", "signoff/vdp.common.toml"]

# the finished database and GDS come from make finish; final = build/... names another build's
[vars]
final = "build/vdp"
# the register files' Liberty without its power tables (make macro-libs); the kit's own folder gives the
# sensitivity of power and IR drop to the kit's macro power
macro_views = "build/vdp/macros"

[files]
synth = "build/vdp/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"
