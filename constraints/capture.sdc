# MODE
# In capture every scan register takes its functional input. Paths between what are
# unrelated domains in function are timed here on the one test clock, and this is their
# only hold check.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.tcl]
