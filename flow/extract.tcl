# Extraction of a routed database

source [file dirname [info script]]/setup.tcl
set_thread_count $thread_count
read_kit slow
read_db $::env(ODB)

# Extract with the kit's rules
# The rules describe the nominal RC corner only.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
