# Sign-off of tse
include = "signoff/tse_common.toml"
name = "tse"

# Decks
# The extra IHP rules run on one core for over an hour on this die, and the
# release bars leave them out above 10,000 cells too. signoff/tse_extra.toml
# runs them with more patience.
[decks]
extra_rules = false
