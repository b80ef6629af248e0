# The detailed-routing obstructions over the SRAMs go again before the database is written
foreach obstruction $::sram_route_blockages { odb::dbObstruction_destroy $obstruction }
set ::sram_route_blockages {}
