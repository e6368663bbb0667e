# Channelizer top level, release 1.3: the whole sign-off
include = "signoff/channelizer_1_3_design.toml"

# The kit's extra rules take hours on the top's 7 mm2 on one core each, so the whole run leaves
# them out, as a release does; signoff/channelizer_1_3_extra_rules.toml runs them with drc alone.
[decks]
extra_rules = false
