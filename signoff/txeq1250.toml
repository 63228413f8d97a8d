# 1.25 GHz grade: ECO 3's sources (release 1.1's function with the
# withdrawn-transfer mends), built on release 1.0's outline and pins
include = ["signoff/txeq1250.limits.toml", "signoff/power_sources.toml", "signoff/txeq_shared.toml"]
name = "txeq1250"
design = "build/g1250/design.json"

# The grade has release 1.0's die and power grid, so the feed points that its
# grid stage writes must equal the committed ones.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/g1250/pnr/power_sources.toml"

[files]
synth = "build/g1250/synth/txeq.v"
odb = "build/g1250/pnr/6_final.odb"
gds = "build/g1250/pnr/6_final.gds"

# modes at the grade's periods (ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DAC_PERIOD_PS = "800", FB_PERIOD_PS = "800", CTL_PERIOD_PS = "1600", SCAN_PERIOD_PS = "10000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DAC_PERIOD_PS = "800", FB_PERIOD_PS = "800", CTL_PERIOD_PS = "1600", SCAN_PERIOD_PS = "10000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { DAC_PERIOD_PS = "800", FB_PERIOD_PS = "800", CTL_PERIOD_PS = "1600", SCAN_PERIOD_PS = "10000" }
