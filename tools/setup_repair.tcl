# setup repair options for the ECO on the routed database
# -sequence size lets the repair only resize cells, so that no net gains a buffer and the routed wires
# stay as extracted; it also keeps every other cell where it stands.
set setup_eco_options {-sequence size}
