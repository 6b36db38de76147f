# Hand-off constraints read alone, with only the netlist and the libraries

foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_TOP)

puts "reading $env(CHECK_SDC)"
read_sdc $env(CHECK_SDC)
puts "read $env(CHECK_SDC)"
write_sdc -digits 4 $env(CHECK_OUT)
