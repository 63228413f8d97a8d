# Low-power build: ECO 3's sources with the power patch on them, built at
# the 1.0 GHz clocks on release 1.0's outline and pins
include = ["signoff/txeq_lp.limits.toml", "signoff/power_sources.toml", "signoff/txeq_modes.toml", "signoff/txeq_shared.toml"]
name = "txeq-lp"
design = "build/lp/design.json"

# The build has release 1.0's die and power grid, so the feed points that its
# grid stage writes must equal the committed ones.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/lp/pnr/power_sources.toml"

[files]
synth = "build/lp/synth/txeq.v"
odb = "build/lp/pnr/6_final.odb"
gds = "build/lp/pnr/6_final.gds"
