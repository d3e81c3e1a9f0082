# Legal places ahead of repair
# Global placement leaves some cells over the partitions and in the channels beside them, which have no
# rows, and legalization used to move them up to 148 um after repair had sized their nets. Legalizing
# first lets repair buffer the wires that the cells will really have.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
