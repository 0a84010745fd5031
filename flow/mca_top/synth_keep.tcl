# Spine registers kept apart in synthesis

# Flat synthesis merges registers with equal inputs, which would leave one
# broadcast valid register driving all four spine columns. Keep every
# register of the columns.
select -set spine_registers mca_spine_column*/t:$*dff*
puts "synth_keep: kept registers of the spine columns, [tee -q -s result.string select -count @spine_registers]"
setattr -set keep 1 @spine_registers
