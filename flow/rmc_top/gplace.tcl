# Top level global placement settings

# Price signal wires as on M4 and M5, where the long nets of the spine and the hub run; the
# platform's figure is that of M2 and M3 and makes the spine look a third slower.
set_wire_rc -signal -layers {M4 M5}
