# Partition settings with signal routing allowed up to M6
source flow/scripts/rbu_part_settings.tcl
set max_routing_layer M6
