# Settings of a layout that breaks the physical plan
set signal_layers M2-M9
