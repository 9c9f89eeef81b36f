../../../rtl/fde_sync.sv
../../../rtl/fde_status_cdc.sv
tb_status_cdc.sv
