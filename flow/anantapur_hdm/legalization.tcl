# legalization
# The resizer puts repair buffers over the partitions, up to 66 um from the nearest free row (T10), so the
# legalizer may move a cell 100 um rather than its default of 27.
proc legalize_cells {} {
  fence_new_cells
  detailed_placement -max_displacement {100 100}
}
