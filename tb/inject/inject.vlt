`verilator_config
public_flat_rw -module "tb_rqm" -var "go_level"
public_flat_rw -module "tb_sram" -var "memory"
public_flat_rw -module "tb_sram" -var "stage1_*"
