# Global route preparation

source $::env(VSE_ROOT)/flow/stage_margin.tcl
stage_margins on
