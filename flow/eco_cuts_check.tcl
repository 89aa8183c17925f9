# The router's checker over one box of a database, for flow/eco_cuts.tcl
# The checker reads the database once per process, so each state of a
# changed wire is checked in a process of its own.
read_db $::env(PST_CUTS_DB)
if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
  error "pst eco cuts: $::env(PST_CUTS_DB) has no gcell grid for the router's checker"
}
drt::check_drc -box $::env(PST_CUTS_BOX) -output_file $::env(PST_CUTS_REPORT) -marker_name pst_cuts
if {![file exists $::env(PST_CUTS_REPORT)]} {
  error "pst eco cuts: the router's checker wrote no report"
}
