# ----------------------------------------------------------------------------
# edits.txt : netlist edits on the spare cells for the ECO stage
# ----------------------------------------------------------------------------
# One edit a line:
#   net NAME                    new net
#   connect INSTANCE PIN NET    pin to a net, off its old one
#   disconnect INSTANCE PIN     pin left open
# Spares are named spare_CLUSTER_KIND_COPY (see the floorplan document).
