# Extraction of a routed DEF, with the settings that sign-off's own extraction uses
foreach lef $::env(FLOW_EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# Via resistances per cut layer (ohms), which the kit's technology LEF does not give
foreach {layer ohms} $::env(FLOW_EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_EXTRACT_RULES)
write_spef $::env(FLOW_EXTRACT_SPEF)
