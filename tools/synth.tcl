# Synthesis settings, sourced by the flow's synthesis script before the design is linked

# Registers as written, none joined or stored inverted, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the port budget procedures of the sign-off installation
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl

# Clock gates of the RTL stay, also one whose enable is constant
set_dont_touch [get_cells -quiet *.u_cg.u_cell]
