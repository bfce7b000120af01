# Bad database for the hold-buffer table: 8,000 unconnected delay cells under hold-buffer names, enough to
# break the 8% bound on the 112-lane grade's larger cell area too

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {set index 0} {$index < 8000} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
write_db $::env(CHECK_BAD_DB)
