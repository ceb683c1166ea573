`verilator_config

// Stage 6 sums written by the testbench, stage 6 valid bit read back
public_flat_rw -module "dpd_lane" -var "sum_i_6"
public_flat_rw -module "dpd_lane" -var "sum_q_6"
public_flat_rd -module "dpd_lane" -var "valid_6"
