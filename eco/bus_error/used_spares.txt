# ----------------------------------------------------------------------------
# used_spares.txt : release 2.0 spares used by release 2.1
# ----------------------------------------------------------------------------
# instance          role              pins kept tied
spare_g33_ff0       bus_error
spare_g33_nand0     clear_first_ok
spare_g33_nor0      clear_write
spare_g33_nand1     clear_data
spare_g33_oai0      keep_reset
spare_g33_nor1      keep_flag
spare_g33_ao0       flag_next
spare_g33_inv1      status_true
spare_g33_ao2       load_true         B1 B2
spare_g33_ao3       read_select       B1 B2
spare_g33_inv0      flag_true
spare_g33_ao1       read_data
