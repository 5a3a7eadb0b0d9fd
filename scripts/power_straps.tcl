# M9 supply straps of the power grid stage, for scripts/power_sources.py
read_db $::env(STRAPS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(STRAPS_TSV) w]
puts $out "net\tlayer\tx0\ty0\tx1\ty1"
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      puts $out [format "%s\tM9\t%.3f\t%.3f\t%.3f\t%.3f" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $out
