# OpenSTA has neither of these OpenROAD commands, which common.tcl calls for its settings.
proc set_thread_count {count} {}
proc suppress_message {tool id} {}
source [file join [file dirname [info script]] common.tcl]
