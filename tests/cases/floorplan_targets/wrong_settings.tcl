# Flow settings with three targets broken: signals up to TopMetal2, a
# utilization target that the floorplan was not built for, and an outline
# five rows shorter than the one fixed at the freeze
source flow/settings.tcl
set signal_layers Metal1-TopMetal2
set utilization 0.60
set core_rows 330
