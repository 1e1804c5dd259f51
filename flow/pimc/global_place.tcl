source [file join $::env(TOP_FLOW) adc_strip.tcl]
source [file join $::env(TOP_FLOW) scan_stitch.tcl]
