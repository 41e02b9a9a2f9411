# Stages that resize cells without barring any themselves get the flow's list here.
set_dont_use $::env(DONT_USE_CELLS)
