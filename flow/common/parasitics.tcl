# Wire estimates for placement and global routing

# Per-length values of the kit's fit for OpenROAD (kohm/um and pF/um). That fit
# found a negative capacitance for Metal1, so Metal1 takes Metal2's, which has
# nearly the same width and height.
set layer_rc {
  Metal1 8.54576e-03 1.69121e-04
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# signal and clock wire averages
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
