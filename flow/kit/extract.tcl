read_db $env(LAYOUT_DB)

# one set of rules serves every corner, as in the finishing stage
extract_parasitics -ext_model_file $env(RULES_FILE)
foreach corner $env(CORNERS) {
  write_spef $env(SPEF_STEM)_$corner.spef
}
