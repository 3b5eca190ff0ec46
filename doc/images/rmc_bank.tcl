# Picture of the routed bank

# Run from the repository root with the flow's picture settings in the environment
# (TECH_LEF, CELL_LEFS, MACRO_LEFS) after the bank is finished.

# read the kit's views and the finished bank
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def build/rmc_bank/final.def

# Leave out the supply, signal and clock wires and the fill cells, which would cover the
# placed cells.
close [file tempfile full_picture rmc_bank.png]
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $full_picture

# reduce to eight colors to keep the file small
exec convert $full_picture -colors 8 -strip PNG8:doc/images/rmc_bank.png
file delete $full_picture
