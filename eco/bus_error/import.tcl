# ----------------------------------------------------------------------------
# import.tcl : routed edit database from the spliced DEF
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl

read_physical
read_def $build/be_2_route.def
save_stage be_2_route.odb
