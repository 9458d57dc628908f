# A top with u_ch1 moved 12 um south, which narrows the channel to u_ch2 and widens the
# one to u_ch0 past its limit, for the outline check to reject. Reads BAD_INPUT, writes
# BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set partition [$block findInst u_ch1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y - 12 * [$block getDbUnitsPerMicron]}]
write_db $::env(BAD_OUTPUT)
