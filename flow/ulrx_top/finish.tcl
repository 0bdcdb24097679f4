set finish_stage 1
source flow/finish.tcl
