# Netlist of a layout database

set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_FILE)

puts "netlist: reading $database"
read_db $database

file mkdir [file dirname $netlist]
write_verilog $netlist
if {![file exists $netlist]} {
    error "netlist: $netlist was not written"
}
puts "netlist: wrote $netlist"
