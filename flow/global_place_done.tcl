# After global placement: scan chains, input buffers, then the channels open to new cells

source [file join [file dirname [info script]] scan_stitch.tcl]

# Input buffers: the scan inputs had no load when the ports were buffered,
# and timing-driven placement can take a port's buffer out. Every input then
# keeps its own buffer through the later repairs.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs

# The channel region has kept every cell but those of the macro pins out of
# the channels during global placement, which is all it is for. The later
# steps put new cells (port, repair, clock and hold buffers) straight onto
# legal sites, and with the region in place those of the channel pins would
# land across the next macro row, hundreds of microns from their pins.
set region [[ord::get_db_block] findRegion channels]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
