# 1.0 GHz block: ECO 3's sources (release 1.1's function with the
# withdrawn-transfer mends), built at the 1.0 GHz clocks on release 1.0's
# outline and pins
include = ["signoff/txeq.limits.toml", "signoff/power_sources.toml", "signoff/txeq_modes.toml", "signoff/txeq_shared.toml"]
name = "txeq-std"
design = "build/std/design.json"

# The build has release 1.0's die and power grid, so the feed points that its
# grid stage writes must equal the committed ones.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/std/pnr/power_sources.toml"

[files]
synth = "build/std/synth/txeq.v"
odb = "build/std/pnr/6_final.odb"
gds = "build/std/pnr/6_final.gds"
