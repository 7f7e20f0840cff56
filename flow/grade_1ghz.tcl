# Settings of the 1 GHz speed grade, by stage, over flow/settings.tcl. The
# grade lays out release 1.1's function again with the core clock at 1 GHz,
# on release 1.1's outline, macro placement, power grid and pins.

# Constraints of the grade: the release's, with the core period at 1000 ps
set sdc_dir constraints/1ghz

# Floorplan: every signal pin as release 1.1's final layout has it
set pin_source $::env(PIN_SOURCE)

# Views check: the views top's constraints with the core period at 1000 ps
set views_top_dir tests/cases/1ghz
