# Channelizer top level, release 1.3: the kit's DRC with its extra rules, run with --only drc
include = "signoff/channelizer_1_3_design.toml"
name = "channelizer_1_3"
