# NODE-FETCH BUS GUIDES
# The 2D global router sends most of each bus hop's nets down the channels
# into the spine, and the 3D router keeps them in the band over the north
# row but leaves overflow elsewhere (run 24). After a 2D global route of
# every net, this gives the hop nets the 3D router's guides and every other
# net the 2D router's, so that a full detailed route lays the hops in the
# band from its first iteration. The guide files stay in the level's folder.
set bus_hop_pattern {^(bus_repeated|nf_west_data|nf_channel1_data|nf_channel3_data|nf_west_valid|nf_channel1_valid|nf_channel3_valid)}

# Returns the merged guide file, which it reads unless read_merged is 0.
proc use_3d_guides_for_bus {prefix {read_merged 1}} {
  global bus_hop_pattern
  write_guides ${prefix}_2d.guide
  global_route -use_cugr
  write_guides ${prefix}_3d.guide
  set pattern [string range $bus_hop_pattern 1 end]
  # A hop net whose 3D guide runs below the spine keeps its 2D guide: in run
  # 25 the 3D router sent 25 hop nets down a channel and along the die's
  # south edge, and their routed wires, 520 to 540 um for hops of 170 um,
  # gave the worst slew (up to 1,024 ps at SS).
  set south_top [[[[ord::get_db_block] findInst u_part0] getBBox] yMax]
  puts [exec python3 scripts/merge_guides.py --min-y $south_top ${prefix}_2d.guide ${prefix}_3d.guide $pattern ${prefix}_merged.guide]
  if {$read_merged} { read_guides ${prefix}_merged.guide }
  puts [exec python3 scripts/bus_route_share.py --guides ${prefix}_merged.guide --spine {*}[spine_span_um]]
  return ${prefix}_merged.guide
}

# The spine's y range in um, between the south row's top and the north row's
# bottom, for the guide count.
proc spine_span_um {} {
  set block [ord::get_db_block]
  set south [[[$block findInst u_part0] getBBox] yMax]
  set north [[[$block findInst u_part4] getBBox] yMin]
  return [list [ord::dbu_to_microns $south] [ord::dbu_to_microns $north]]
}
