# Rhodesite-VCE parasitic extraction

read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
puts "extract: wrote $::env(EXTRACT_OUTPUT)"
