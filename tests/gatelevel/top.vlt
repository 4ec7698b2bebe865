`verilator_config

// the eight tiles share one compiled model
no_inline -module "bdd_tile"
