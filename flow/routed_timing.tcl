# A routed stage with the parasitics that flow/extract.tcl wrote
proc read_extracted_timing {prefix} {
  set_case_analysis 0 [get_ports test_mode]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
