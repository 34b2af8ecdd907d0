# Top clock settings

# Estimate clock wires on M5
# The platform's clock wire figure is about 2.5 times the resistance of M5,
# where the tree will be routed.
set_wire_rc -clock -layer M5

