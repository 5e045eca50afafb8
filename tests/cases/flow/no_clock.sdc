# Constraints that define no clock, for the flow's constraint reader.
set_load 4.0 [all_outputs]
