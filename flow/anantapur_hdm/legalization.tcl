# cells in front of the write-buffer fence
# The partitions north and south of the fence have their pins on its edges, so the global placer leaves their
# drivers over the partitions and in the channel mouths there, where no row lies within the legalizer's reach
# but the fence's. Those within 30 um of its north or south edge join its group (T10: 584 cells).
proc fence_front_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup write_buffer]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      $group addInst $inst
      incr joined
    }
  }
  utl::report "legalization: $joined cells in front of the write-buffer fence join its group"
}

# legalization
# The resizer puts repair buffers over the partitions, up to 66 um from the nearest free row (T10), so the
# legalizer may move a cell 100 um rather than its default of 27.
proc legalize_cells {} {
  fence_new_cells
  fence_front_cells
  detailed_placement -max_displacement {100 100}
}
