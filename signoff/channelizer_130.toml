# Channelizer top level, 130 MHz grade (release 1.2): the whole sign-off
include = "signoff/channelizer_130_design.toml"

# The kit's extra rules take hours on the top's 7 mm2 on one core each, so the whole run leaves
# them out, as a release does; signoff/channelizer_130_extra_rules.toml runs them with drc alone.
[decks]
extra_rules = false
