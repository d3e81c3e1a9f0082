# Legal places ahead of repair
# Global placement leaves some cells over the partitions and in the channels beside them, which have no
# rows, and legalization used to move them up to 148 um after repair had sized their nets. Legalizing
# first lets repair buffer the wires that the cells will really have.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Test pins
# Repair leaves the nets of ports under case analysis unbuffered, and test_mode reaches the reset bypass of
# every synchronizer copy across the die. Their case analysis is lifted for this repair and set again before
# setup repair.
unset_case_analysis [get_ports {scan_en test_mode}]
