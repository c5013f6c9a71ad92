# Rhodesite-VCE placement set-up

# Buffer the scan controls, which buffer_ports skips under case analysis
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}
