# Top parasitics and the constraints of each mode, from the final database

set level wcob
source flow/common.tcl

read_libraries
read_macro_views
read_db $results/final.odb
source $platform/setRC.tcl

# parasitics
# The platform's rules hold one RC model, so this one file serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# constraints
# Read behind the tree, so that the port budgets are written against the
# register that sits at the mean clock arrival of this layout
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/wcob.$mode.sdc
}
foreach mode {func shift} {
    write_sdc -mode $mode $results/final.$mode.sdc
}
