# Whole-image synthesis
yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

read_slang -D SYNTHESIS --empty-blackboxes -v $cells {*}$sources --top ballast_top
hierarchy -top ballast_top

# Keep the per-unit copies of the register stages of the top level, which
# would otherwise merge back into one flop with the fan-out they were made to split
yosys proc
setattr -set keep 1 w:*_stage %ci1:+\$dff,\$adff\[Q\] t:\$dff t:\$adff %u %i

synth_ecp5 -nowidelut -top ballast_top -json $out/ballast.json
tee -o $out/stat.txt stat
