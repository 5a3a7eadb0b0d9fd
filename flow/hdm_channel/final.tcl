read_db $::env(CHANNEL_BUILD_DIR)/8_eco.odb
set build $::env(CHANNEL_BUILD_DIR)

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
# the kit ships no layout for the register files, so their cells stay empty in the GDS
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$build/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
