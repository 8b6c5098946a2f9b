# ofe_top: link registers beside the tiles

# link strips
# Synthesis names registers after the nets they drive, so a tile's link cells are found by
# connectivity: every cell on a net of the tile's pins. They are held to the strip beside
# those pins, over the tile's height, so that the channel mouths stay clear. The regions are
# set for legalization only, because global placement diverged with them (GPL-0305) and puts
# these cells beside the pins by itself.
set block [ord::get_db_block]
foreach tile_pattern $link_tiles {
  set tile [lindex [find_insts $tile_pattern] 0]
  set tile_box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set x0 [$tile_box xMax]
    set x1 [expr {$x0 + [dbu $link_strip]}]
  } else {
    set x1 [$tile_box xMin]
    set x0 [expr {$x1 - [dbu $link_strip]}]
  }
  set name link_[$tile getName]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$tile_box yMin] $x1 [$tile_box yMax]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $link_fanout_limit} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $tile || [[$inst getMaster] isBlock]} continue
      dict set members [$inst getName] $inst
    }
  }
  dict for {inst_name inst} $members { $group addInst $inst }
  if {![dict size $members]} { flow_fail "no link cells found at [$tile getName]" }
  puts "link region $name: [dict size $members] cells"
}

