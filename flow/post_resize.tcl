# After the repair of slews and loads
set_case_analysis 0 [get_ports scan_en]
set scan_en_net [[ord::get_db_block] findNet scan_en]
puts "Post resize: scan_en drives [llength [$scan_en_net getITerms]] pins directly; case analysis restored"
