source $::env(FSE_FLOW)/padding.tcl

# CLOCK WIRES
# The trunks route on Metal4 and Metal5 only, where the platform's clock wire estimate has about
# four times the resistance of Metal4. The tree is built with Metal4, and flow/post_cts.tcl
# balances it with Metal4 and Metal5.
set_wire_rc -clock -layer Metal4
