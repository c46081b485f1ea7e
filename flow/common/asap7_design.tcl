# CELL CHOICE
set_dont_use $env(ASAP7_DONT_USE)

# WIRE ESTIMATES
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
