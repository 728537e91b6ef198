# The derivative at 32 containers and ten macros: values that differ from the base's
unset floorplan(core_width) floorplan(core_height)
