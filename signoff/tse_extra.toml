# Sign-off of tse with the extra IHP deck rules
include = "signoff/tse_common.toml"
name = "tse_extra"
# The extra rules run on one core for hours on this die, and eight times the
# patience lets them run for the six hours that a session can give them
patience = 8

[decks]
extra_rules = true
