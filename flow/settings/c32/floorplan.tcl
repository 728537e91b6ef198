# The derivative at 32 containers and ten macros: values that differ from the base's

# from its first synthesis: 67,472 cells, 11,403 um2 with scan flops, and 5,359 um2 of macros
set floorplan(core_width) 214.110
set floorplan(core_height) 164.700
