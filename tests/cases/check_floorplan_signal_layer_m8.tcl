# Fault: signal routing allowed up to M8, a power-only layer
# Expect: layers
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
$block setMaxRoutingLayer [$m8 getRoutingLevel]
puts "case: top signal layer set to M8"
