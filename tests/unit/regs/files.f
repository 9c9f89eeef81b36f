../../../rtl/fde_pkg.sv
../../../rtl/fde_sync.sv
../../../rtl/fde_reset_sync.sv
../../../tb/cells/INVx1_ASAP7_75t_R.sv
../../../tb/cells/AO22x1_ASAP7_75t_R.sv
../../../rtl/fde_status_cdc.sv
../../../rtl/fde_clear_cdc.sv
../../../rtl/fde_regs.sv
tb_regs.sv
