# Supplies of the cells that placement added

# Port and repair buffers come without supply connections, which ORFS makes only in its final
# report, so the placed database is connected here.
global_connect
