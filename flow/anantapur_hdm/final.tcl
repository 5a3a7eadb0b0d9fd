read_db $::env(TOP_BUILD_DIR)/6_$::env(TOP_FINAL_FROM).odb
set build $::env(TOP_BUILD_DIR)

# fill
# decap cells are left out, because their shapes can break spacing to the wires that are already routed
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
write_db $build/6_final.odb

# stream
# the DEF is written beside the technology file that klayout reads, because its LEF paths count from
# the DEF's folder; otherwise the GDS loses its vias with only a warning.
write_def $build/6_final.def
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $build/6_final.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $build
# The kit ships no layout for the write-buffer macros or the partition's register files, so their cells
# stay empty. The partition's own layout is merged once it is routed; until then its cell stays empty too.
set layouts $::env(GDS_FILES)
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[file exists $::env(TOP_CHANNEL_GDS)]} {
  lappend layouts $::env(TOP_CHANNEL_GDS)
} else {
  utl::warn FLW 940 "$::env(TOP_CHANNEL_GDS) does not exist, so the top is streamed without the partition's layout"
  set ::env(GDS_ALLOW_EMPTY) {fake.*|hdm_channel}
}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$build/6_final.def \
  -rd in_files=$layouts -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# supply connection
# the kit gives M8 and M9 no resistance, which stops the grid check; the values are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
