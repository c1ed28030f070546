# Reads one variant of gates.v and runs release 2.0's floorplan hook for the
# test pins of the clock gates on it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_verilog $::env(NETLIST)
link_design gate_pins
source $::env(HOOK)
set block [ord::get_db_block]
set net [[[$block findInst gate_0] findITerm SCE] getNet]
puts "gate_0 SCE on [$net getName]"
