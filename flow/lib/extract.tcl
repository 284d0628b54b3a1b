# Parasitics of a routed stage, written as its SPEF. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own when the wires are to be changed afterwards.

source flow/lib/open.tcl
set stage $::env(EXTRACT_STAGE)
read_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$stage.spef
file delete -force $design.totCap
