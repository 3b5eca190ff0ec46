# Top level wire estimate

# Price signal wires as on M4 and M5, where the long nets of the spine and the hub run. The
# platform's figure is that of M2 and M3 and makes the spine a third slower than the global
# routes show (worst slack -240 ps against -119 ps on the routes at the first placement).
set_wire_rc -signal -layers {M4 M5}
