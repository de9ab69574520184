run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
grid_notch_rows,power grid (failed),,,,,,,,grid_notch_rows.rst
equivalence_ladder,equivalence (no verdict),,,,,,,,equivalence_ladder.rst
first_placement,placement,100.7,0.0,-7.0,0.0997,,6279,48525,first_placement.rst
replay_entries_32,placement,71.9,0.0,-7.7,0.0996,,7195,57552,first_placement.rst
