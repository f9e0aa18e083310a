source flow/settings.tcl

# FLOORPLAN
# The first row above each staging macro of bank a stays free of cells, as
# in the low-power part. Its rail meets the straps only beside the macro,
# and a repair buffer placed there in the layout of the changed RTL read
# 2.02% of VDD drop against 2%.
set staging_top_rows 1
