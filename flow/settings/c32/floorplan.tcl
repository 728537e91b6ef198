# The derivative at 32 containers and ten macros: values that differ from the base's

# from its first synthesis: 67,472 cells, 11,403 um2 with scan flops, and 5,359 um2 of macros
set floorplan(core_width) 214.110
set floorplan(core_height) 164.700

# The deparse output's skid registers decode dp_ready in the cycle that it arrives, behind its 515 ps budget. The
# first global route at 32 containers found them 80 um west of the pin, next to the packer, and the skid gate's
# enable 11 ps short of its margin, so they join the strip of the pin's registers.
set floorplan(port_logic) {dp_ready 6}
