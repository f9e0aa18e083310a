# The released targets, 2.5:1 and 52%, read against a layout on the
# compact outline.
source compact/settings.tcl
set core_aspect 2.5
set core_utilization 0.52
