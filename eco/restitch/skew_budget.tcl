# The flow's settings with the clock skew limit at the 0.5 ns budget of the
# plan, for the clock check of release 1.5's layouts: a move set that takes
# either clock's skew over the budget at either corner fails the check
source flow/settings.tcl
set clock_skew_max 0.5
