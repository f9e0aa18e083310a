# Signal routing is allowed up to M9.
source flow/settings.tcl
set signal_layers M2-M9
