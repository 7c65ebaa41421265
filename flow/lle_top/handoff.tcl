source flow/lib/flow.tcl
source flow/lle_top/setup.tcl

set handoff [flow_setting HANDOFF_DIR $results/handoff]
set mode [flow_setting MODE full]
set sdc_file [flow_setting SDC_FILE constraints/lle_top.$mode.sdc]
file mkdir $handoff

# The mode's constraints as the timer resolves them on the final layout, with the
# port budgets counted from registers of the built tree.
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc_checked $sdc_file
check_constrained $results/reports/final.$mode.unconstrained
end_checks "hand-off $mode"
write_sdc $handoff/$design.$mode.sdc
