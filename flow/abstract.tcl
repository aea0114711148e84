source [file dirname [info script]]/handoff_setup.tcl

read_platform_lefs
read_db $results/final.odb

# every layer that the block uses is closed over the whole die
write_abstract_lef -bloat_occupied_layers $views/${design}_closed.lef

# The chip joins the supply straps by overlapping them with its own TopMetal2, the kit's
# top layer, so the TopMetal2 obstruction is cut back from each strap by the layer's spacing.
exec python3 [file dirname [info script]]/open_straps.py $views/${design}_closed.lef $views/$design.lef
