# WAINSCOT-TRS sign-off configuration, 133 MHz grade

include = ["signoff/wainscot_trs_133.limits.toml", "signoff/feed_points.toml", "signoff/wainscot_trs_common.toml"]
design = "design_133.json"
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
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Full-load power of the block at most 90.8 mW: release 1.3's 85.1 mW
# scaled by the clock, 8.0 / 7.5, since nearly all of it is switching
[[goal]]
figure = "power_mw"
max = 90.8
