# Sign-off of tse with the extra IHP deck rules
include = "signoff/tse_common.toml"
name = "tse_extra"
# The extra rules run on one core for hours on this die
patience = 4

[decks]
extra_rules = true
