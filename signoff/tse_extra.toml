# Sign-off of tse with the extra IHP deck rules
include = ["signoff/tse.limits.toml", "signoff/tse_common.toml"]
name = "tse_extra"
# The extra rules run on one core for hours on this die, and eight times the
# patience lets them run for the six hours that a session can give them
patience = 8

design = "design.json"

# The layout that the checks read: the repaired one, or -D variant=base for
# the flow's own before repair; -D variant=base -D stage=3_place reads the
# placed design
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/synth/netlist.v"
def = "build/pnr/results/ihp-sg13g2/tse/$variant/$stage.def"
gds = "build/pnr/results/ihp-sg13g2/tse/$variant/6_final.gds"

[decks]
extra_rules = true
