# ----------------------------------------------------------------------
# extract.tcl
# Extraction of a routed database in a session of its own
# ----------------------------------------------------------------------

# The extractor rewrites the wires that it reads, and the detailed router
# then takes the rewritten pieces at off-grid pins for non-orthogonal
# wires (DRT-1010), so a repair reads the extraction from this session.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
