# Settings of release 1.3 at 1 GHz, over flow/settings.tcl: release 1.2's
# layout with the controllers' clock selects held in each mode

set sdc_dir constraints/1ghz_occ

# Views check: the views top's constraints with the core period at 1000 ps
set views_top_dir tests/cases/1ghz
