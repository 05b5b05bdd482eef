# Sign-off of tse_mac2, the two-lane derivative of revision 2, laid out anew
# in the outline and with the pins of release 1.1
include = ["signoff/tse_mac2.limits.toml", "signoff/tse_common.toml"]
name = "tse_mac2"

# The patched copy of the sources, made by make mac2-source
design = "build/mac2/source/design.json"

# The layout that the checks read: the repaired one, or -D variant=mac2 for
# the flow's own before repair; -D variant=mac2 -D stage=3_place reads the
# placed design
[vars]
stage = "6_final"
variant = "mac2_eco"

[files]
synth = "build/mac2/synth/netlist.v"
def = "build/pnr/results/ihp-sg13g2/tse/$variant/$stage.def"
gds = "build/pnr/results/ihp-sg13g2/tse/$variant/6_final.gds"

# Decks
# As for tse: signoff/tse_extra.toml runs the extra IHP rules with more
# patience.
[decks]
extra_rules = false

# Outline and pins of release 1.1
# The derivative takes release 1.1's place in the chip, so its ports, pin
# shapes, pin order and outline must equal those of release 1.1's repaired
# layout. Its cells are its own.
[frozen]
start = "build/pnr/results/ihp-sg13g2/tse/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of the area recovery (release 1.4), set before its first layout
[[goal]]
figure = "power_mw"
max = 61.8

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[[goal]]
figure = "clock_skew_ns"
max = 0.30

[[goal]]
figure = "utilisation_pct"
max = 52.5
