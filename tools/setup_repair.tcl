# the router's setup repair before detailed routing, in the clock-tree and routing stages of the flow.
# Without -few_cells the router sizes every cell for slack and area together, on paths that met as well,
# and in release 1.2 it turned 13 SLVT and LVT cells of the copier's issue counter into RVT down to the
# stage's margin (Layout, Clock trees). -few_cells keeps it to the cells of the failing paths.
set SETUP_REPAIR_OPTIONS {-few_cells}
