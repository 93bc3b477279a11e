source flow/setup.tcl
source flow/post_cts.tcl
source flow/routed_timing.tcl
load_stage $::env(EXTRACT_DB)
set prefix $::env(EXTRACT_PREFIX)

# PARASITICS
# Extracted from the routed wires with the kit's rules fitted to Calibre,
# max RC for the slow corner and min RC for the fast one, as sign-off does.
# Extraction reorders the wires with non-orthogonal joints that the detailed
# router rejects (DRT-1010), so it runs in a session of its own that writes
# no database.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef ${prefix}_$corner.spef
}

# TIMING
read_extracted_timing $prefix
timing_figures ${prefix}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > ${prefix}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > ${prefix}_hold_paths.rpt
