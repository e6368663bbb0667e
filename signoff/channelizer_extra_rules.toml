# Channelizer top level: the kit's DRC with its extra rules, run with --only drc
include = "signoff/channelizer_design.toml"
name = "channelizer"
