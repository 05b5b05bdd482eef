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
# The patch removes these gates of release 1.1, written by patch_layout.tcl in
# build/rev2/patch.rpt: once the read-back inputs of u_apb.prdata bits 31 to
# 16 and 1 to 0 and the next state of u_peak.accepted take their copied
# cones, the old multiplexer and comparison gates drive nothing.
except = [
  "_047477_", "_048403_", "_048404_", "_048405_", "_048406_", "_048407_", "_049892_", "_050158_",
  "_050162_", "_050164_", "_050990_", "_051018_", "_051021_", "_051125_", "_051127_", "_051129_",
  "_051131_", "_057399_", "_057400_", "_057401_", "_064748_", "_064787_", "_065119_", "_066263_",
  "_066264_", "_066287_", "_066916_", "_066920_", "_067325_", "_067326_", "_067396_", "_067888_",
  "_067889_", "_073524_", "_073525_", "_073526_", "_073527_", "_073528_", "_073529_", "_073732_",
  "_073735_", "_073736_", "_073737_", "_073738_", "_074167_", "_074168_", "_074409_", "_074411_",
  "_074412_", "_074414_", "_074792_", "_074912_", "_074913_", "_074914_", "_074972_", "_078587_",
  "_078786_", "_078787_", "_078794_", "_080311_", "_080325_", "_080333_", "_080338_", "_080552_",
  "_080553_", "_080554_", "_080555_", "_081218_", "_081219_", "_084008_", "_084030_", "_084031_",
  "_084032_", "_084051_", "_084053_", "_084054_", "_084249_", "_084250_", "_084251_", "_084252_",
  "_084253_", "_084254_", "_084255_", "_084256_", "_084257_", "_084258_", "_084259_", "_084260_",
  "_084261_", "_084262_", "_084273_", "_084274_", "_086433_", "_086434_", "_086457_", "_086459_",
  "_086461_", "_086463_", "_086464_", "_086465_", "_086466_", "_086467_", "_086468_", "_086469_",
  "_086470_", "_086471_", "_086472_", "_086473_", "_086474_", "_086475_", "_086476_", "_086477_",
  "_086478_", "_086479_", "_086480_", "_086481_", "_087579_", "_087580_", "_087581_", "_087589_",
  "_087590_", "_087591_", "_087592_", "_087593_", "_087594_", "_087595_", "fanout16391",
  "rebuffer10177", "rebuffer15018", "rebuffer15301", "rebuffer9947"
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
