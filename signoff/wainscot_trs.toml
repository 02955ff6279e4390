# WAINSCOT-TRS sign-off configuration, 125 MHz grade

include = ["signoff/wainscot_trs.limits.toml", "signoff/feed_points.toml", "signoff/wainscot_trs_common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/wainscot_trs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The functional constraints read the grade's core period from CORE_PERIOD_NS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Full-load power of the block at most 85.1 mW, release 1.3's target, 6%
# under release 1.2's 90.67 mW
[[goal]]
figure = "power_mw"
max = 85.1
