# Extract a routed database into a SPEF, in a session of its own
#
# Run by the ECO stage. extract_parasitics drops the router's patches from
# the wires of the database in memory, so a stage that extracts and then
# writes its database loses them: run release-4's ECO stage did, and
# sign-off's routing check then found 51,505 minimum-area and spacing
# markers that the router's own database did not have (runs/release-4.rst).
# The extraction is the finish stage's and sign-off's: the same rules and
# the database's own via resistance.

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
