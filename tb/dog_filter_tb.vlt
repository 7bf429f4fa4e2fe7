// Simulator settings of the bench

`verilator_config

// Split the compressor rows into one variable per row. Kept as one array, the
// levels form a combinational loop for Verilator, which then compares the whole
// array again on every scheduling pass of each clock edge.
split_var -module "dog_product_sum" -var "rows"
