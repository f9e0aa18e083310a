# Settings that want the four register files of the five-slot derivative,
# read against a layout that has none.
source flow/settings.tcl
dict set macro_counts fakeregfile_64x64 4
