# Structural cones of the frame path

# List the moment outputs that the pileup and threshold inputs reach
read_slang --compat=vcs formal/ports/cell_models.v rtl/djc_clock_gate.sv rtl/djc_moment.sv --top djc_moment
flatten
opt -fast
techmap
opt_clean
splitnets -ports
cd djc_moment
select -assert-count 36 i:in_pileup* i:in_threshold* %u
tee -q -o build/formal/ports/cones/moment.txt select -list i:in_pileup* i:in_threshold* %u %co* o:* %i
cd

# List the ranking outputs that the cone sums reach
design -reset
read_slang --compat=vcs formal/ports/cell_models.v rtl/djc_pkg.sv rtl/djc_clock_gate.sv rtl/djc_rank.sv --top djc_rank
flatten
opt -fast
techmap
opt_clean
splitnets -ports
cd djc_rank
select -assert-count 752 i:energy* i:sum_t* %u
tee -q -o build/formal/ports/cones/rank.txt select -list i:energy* i:sum_t* %u %co* o:* %i
