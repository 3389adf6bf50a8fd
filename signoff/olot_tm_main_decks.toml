# The top's full run with the kit's main DRC rules alone, as a release run of over 10,000 cells takes them. Its
# report stands in while a run of signoff/olot_tm.toml, which adds the extra rules, has not ended; every other key
# is that file's.
include = "signoff/olot_tm.toml"
name = "olot_tm"

[decks]
extra_rules = false
