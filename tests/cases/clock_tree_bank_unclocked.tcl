# Bad input for the clock tree report: bank 5's clock pins cut off the tree
foreach pin [get_pins {u_bank5.u_memory/A_CLK u_bank5.u_memory/B_CLK}] {
  disconnect_pin [get_nets -of_objects $pin] $pin
}
