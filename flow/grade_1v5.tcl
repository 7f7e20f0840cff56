# Settings of release 1.5, over release 1.4's: the APB clock select made in
# metal from release 1.4's spare cells

source flow/grade_1v4.tcl

# Constraints of release 1.3 with the APB clock select held
set sdc_dir constraints/1v5

# Spare-cell check: the two groups beside the APB clock cell hold the fix,
# and the groups still whole reach every point of the rows within 18 um
set spare_reach 18.0
