# Partial blockage over the south-east corner
# The nrsp_data pins end in this corner, and their input buffers and the clock-tree stage's hold
# buffers crowd it: on the RTL of c3e181a the global route kept an overflow of 96 in gcells at x 101
# to 119 um and y 0 to 14 um (run 122). Global placement fills the corner to 70% of its density
# elsewhere, so that those buffers find room.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set corner_blockage [odb::dbBlockage_create $block [expr {98 * $dbu}] [$core yMin] [$core xMax] [expr {16 * $dbu}]]
$corner_blockage setMaxDensity 70
