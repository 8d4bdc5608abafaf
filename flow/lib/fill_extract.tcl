# Extraction of a database with its metal fill as grounded metal
#
# Run by the final stage in a session of its own: extract_parasitics drops
# the wires' patches from the database that it reads, and the final stage
# must keep them. On the tile's first run with the extraction in the final
# session, sign-off found 15,465 Metal2 and 1,236 Metal3 shapes under the
# minimum area (run r13). The fill is copied onto the ground net as special
# wires, which the extraction reads, and the SPEF is written at the kit's
# one nominal corner.

source flow/lib/common.tcl
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FILL_SPEF)
