# legalization
# The resizer puts repair buffers over the partitions, up to 66 um from the nearest free row (T10), so the
# legalizer may move a cell 100 um rather than its default of 27.
proc legalize_cells {} {
  fence_new_cells
  fence_west_port_buffers
  detailed_placement -max_displacement {100 100}
}

# port buffers west of the rows
# The request buffer's fence covers the core's west edge beside the link ports, so a port buffer that
# placement leaves west of the first site has no legal site outside the fence within 100 um (T17 stopped on
# 52 of them, with the fence 99.6 um wide). Such buffers join the fence that holds their part of the edge.
proc fence_west_port_buffers {} {
  set block [ord::get_db_block]
  set core_x0 [[$block getCoreArea] xMin]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    if {[$box xMin] > $core_x0} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < $core_x0 && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
