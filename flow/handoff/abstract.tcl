read_db $::env(HANDOFF_ODB)

# Every occupied layer is blocked whole, so that nothing is routed over the
# block. The supply pins stay on their own layers: the M6 straps of the
# partition and the M9 bump pads of the tile.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
