# Global routing of the placed level, to read its congestion; nothing is saved

source flow/load.tcl
load_design $build/place.odb

global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
