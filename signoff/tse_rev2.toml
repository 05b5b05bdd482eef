# Sign-off of tse revision 2, the ECO on release 1.1
include = "signoff/tse_common.toml"
name = "tse_rev2"

# The patched copy of the sources, made by make rev2-source
design = "build/rev2/source/design.json"

[vars]
stage = "6_final"
variant = "rev2"

[files]
synth = "build/rev2/synth/netlist.v"
def = "build/pnr/results/ihp-sg13g2/tse/$variant/$stage.def"
gds = "build/pnr/results/ihp-sg13g2/tse/$variant/6_final.gds"

# Start of the ECO: the release 1.1 layout after its post-route repair
[frozen]
start = "build/pnr/results/ihp-sg13g2/tse/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision 2 is an ECO on the routed release 1.1 database, which no start cell may leave or move in"

# Targets of the ECO plan, set before its first run
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[decks]
extra_rules = false
