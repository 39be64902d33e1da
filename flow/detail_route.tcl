# Detailed routing

# Pad tie cells before the antenna repair after routing places its diodes
# conb_1 abutting some cells breaks npc.2 in the GDS. In R24 that repair put a diode against a lattice spare's conb_1,
# and the ECO's placement check failed on it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
