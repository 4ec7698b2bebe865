`verilator_config

// the eight tiles share one compiled model
no_inline -module "bdd_tile"

// the power window is read from the bench by the simulation's own main
public_flat_rd -module "bdd_tb" -var "window_start_ns"
public_flat_rd -module "bdd_tb" -var "window_end_ns"

// Only the netlists' nets are traced, and their activity is written onto the cell pins afterwards.
// Tracing every cell's ports and internal nodes as well made the build take 36 minutes. With tracing
// off in the bench too, the top's own nets were missing from the SAIF, so the bench stays traced.
tracing_off -file "*/asap7_cells.v"
