# Extraction of a routed layout as sign-off extracts it: the DEF read with the platform's LEF, the
# cut resistances of the technology LEF, one process corner of the platform's rules and the
# extractor's default settings. Run by OpenROAD (flow/lib/common.tcl, extract_corners), since the
# layout tool's own extractor gave each net up to 20% less and 35% more capacitance than sign-off's
# parasitics on the same DEF, where OpenROAD's equalled them.
#   EXTRACT_DEF     the layout
#   EXTRACT_LEFS    the LEF files, technology first
#   EXTRACT_RULES   the extraction rules
#   EXTRACT_SPEF    the nominal SPEF to write
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
