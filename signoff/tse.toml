# Sign-off of tse
include = ["signoff/tse.limits.toml", "signoff/tse_common.toml"]
name = "tse"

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

# Decks
# The extra IHP rules run on one core for over an hour on this die, and the
# release bars leave them out above 10,000 cells too. signoff/tse_extra.toml
# runs them with more patience.
[decks]
extra_rules = false

# Faults of the reset testbench
# Each patch changes one line of the RTL. Only the coverage and mutants checks
# run an extra bench, and they report its failing run as an error, which is
# no catch. So each fault is judged by the reset testbench's own target.
[[fault]]
patch = "tests/faults/status_acknowledge_link.patch"
command = "make reset-bench"
says = "reset-bench: zero.test=counters_presetn FAIL"

[[fault]]
patch = "tests/faults/cordic_state_reset.patch"
command = "make reset-bench"
says = "reset-bench: zero.test=angle_reset FAIL"
