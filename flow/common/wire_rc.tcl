# Wire parasitics for the flow's estimates

# Layers, as the sign-off extraction sees them
# Resistance is the kit's OpenRCX rules' figure for a wire of minimum width
# (0.44 ohm/um on Metal2 to Metal5), and each cut gets the resistance that the
# extraction gives it. Capacitance keeps the platform's correlated figures.
set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 8.57431E-05

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Wires before global routing
# The platform's clock wire of 2.49 ohm/um is four times what extraction gives
# the tree's long nets on Metal3 and Metal4, whose via pairs every 200 um or
# so add 0.1 to 0.2 ohm/um to the wire's 0.44. With 0.6 ohm/um and 0.13 fF/um
# (double spacing), each clock branch's mean arrival on a routed lane came
# within 0.05 ns of the extracted one at both corners. Signal wires keep the
# platform's correlated average, which reads setup slower than extraction.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 0.6E-03 -capacitance 1.3E-04
