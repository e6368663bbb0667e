# Channelizer top level, 130 MHz grade: the kit's DRC with its extra rules, run with --only drc
include = "signoff/channelizer_130_design.toml"
name = "channelizer_130"
