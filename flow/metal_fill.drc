# Density fill of a merged GDS on the kit's filler datatype, written as a layout of its own

source($input, $top_cell)
target($output, $top_cell)
threads($threads.to_i)
tiles(200.um)
tile_borders(10.um)

die = extent.sized(-0.5.um)
macros = extent($macros)

# Hardened blocks bring their own fill up to TopMetal1, so the level keeps 1 um off them there and
# reads none of their shapes but the fill keep-out
blocks = $blocks ? extent($blocks).sized(1.0.um) : polygons
keep_out = input(26, 0)
level = $blocks ? source.select(*$blocks.split(",").map { |name| "-" + name }) : source

# Squares of one size in the room given, then smaller ones in what is left
def fill_layer(room, number, large, small, gap)
  big = fill_pattern("#{$top_cell}_fill_#{number}_large").shape(number, 22, box(0.0, 0.0, large, large))
  little = fill_pattern("#{$top_cell}_fill_#{number}_small").shape(number, 22, box(0.0, 0.0, small, small))
  left = room.fill_with_left(big, hstep(large + gap), vstep(large + gap), auto_origin)
  left.fill(little, hstep(small + gap), vstep(small + gap), auto_origin)
end

# Active area. Distances are the kit's AFil.b, c, c1, d and e with 0.03 um to spare: the filler keeps
# away from devices and contacts, and from either side of a well edge. Macros keep their own front end.
nwell = level.input(31, 0)
well_edges = nwell.sized(1.03.um) - nwell.sized(-1.03.um)
activ_blocked = level.input(1, 0).sized(0.45.um) + level.input(5, 0).sized(1.13.um) + level.input(6, 0).sized(1.13.um) +
                well_edges + level.input(32, 0).sized(1.03.um) + keep_out.sized(1.03.um) + macros.sized(0.5.um)
fill_layer(die - activ_blocked, 1, 3.0, 1.0, 0.45)

# Metal1 to Metal5, 0.43 um from drawn metal, pins and each other (MFil.c is 0.42 um), in squares
# under MFil.a2's width limit. The small squares just fit two high between the rails of an empty row.
[8, 10, 30, 50, 67].each do |number|
  blocked = (level.input(number, 0) + level.input(number, 2)).sized(0.43.um) + keep_out.sized(1.0.um) + blocks
  fill_layer(die - blocked, number, 4.0, 1.0, 0.43)
end

# TopMetal1 between the supply straps, 3.2 um from them (TM1Fil.c) and 3.2 um apart (TM1Fil.b)
blocked = (level.input(126, 0) + level.input(126, 2)).sized(3.2.um) + keep_out.sized(4.9.um) + blocks
fill_layer(die - blocked, 126, 8.0, 5.0, 3.2)

# TopMetal2 between its straps, by TM2Fil's distances as for TopMetal1, over the blocks too,
# which have none of their own
if $top_metal2
  blocked = (level.input(134, 0) + level.input(134, 2)).sized(3.2.um) + keep_out.sized(4.9.um)
  fill_layer(die - blocked, 134, 8.0, 5.0, 3.2)
end
