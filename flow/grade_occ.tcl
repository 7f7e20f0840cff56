# Settings of release 1.3 at 900 MHz, over flow/settings.tcl: release 1.1's
# layout with the controllers' clock selects held in each mode

set sdc_dir constraints/occ
