`verilator_config

// FPGA power-up values are intended and sit beside the reset logic
lint_off -rule PROCASSINIT

// Primitive models follow the vendor names and are not part of the design
lint_off -file "*rtl/top/sim/*"
