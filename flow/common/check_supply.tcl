# supply check
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net is not connected to every instance"
  }
}
