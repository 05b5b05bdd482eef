# Sign-off of tse revision 2, the ECO on release 1.1
include = ["signoff/tse.limits.toml", "signoff/tse_common.toml"]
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
# The patch removes these gates of release 1.1, written by patch_layout.tcl in
# build/rev2/patch.rpt: once the changed inputs of u_peak.accepted and of
# u_apb.prdata bits 1 and 0 take their new terms, the old athwartship
# comparison and ID select gates drive nothing.
except = [
  "_057399_", "_066953_", "_067396_", "_073524_", "_073526_", "_073527_", "_073528_", "_073529_",
  "_073736_", "_073737_", "_073738_", "_074792_", "_074912_", "_074913_", "_074914_", "_074972_",
  "_080552_", "_080553_", "_080554_", "_080555_", "_081218_", "_081219_", "_084249_", "_084250_",
  "_084251_", "_084252_", "_084253_", "_084254_", "_084255_", "_084256_", "_084257_", "_084258_",
  "_084259_", "_084260_", "_084261_", "_084262_", "_084273_", "_084274_", "_087579_", "_087580_",
  "_087581_", "rebuffer15018"
]
reason = "revision 2 is an ECO on the routed release 1.1 database, which no start cell may leave or move in, but for the gates that the patch leaves without a load"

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

# Timing targets of the second attempt, set before its first run
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[decks]
extra_rules = false
