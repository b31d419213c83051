# Flow settings with two targets broken: signals up to TopMetal2, and a
# utilization target that the floorplan was not built for
source flow/settings.tcl
set signal_layers Metal1-TopMetal2
set utilization 0.60
