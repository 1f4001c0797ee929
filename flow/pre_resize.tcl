# Before the repair of slews and loads
#
# func holds scan_en low by case analysis, so repair_design would leave the scan enable's 18,000 loads
# on one unbuffered net. Lifting the case analysis here lets it buffer scan_en like any other
# high-fanout net; flow/post_resize.tcl sets it again.
unset_case_analysis [get_ports scan_en]
puts "Pre resize: case analysis on scan_en lifted for repair_design"
