# Whole-image synthesis
yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

read_slang -D SYNTHESIS --empty-blackboxes -v $cells {*}$sources --top ballast_top
hierarchy -top ballast_top
synth_ecp5 -nowidelut -top ballast_top -json $out/ballast.json
tee -o $out/stat.txt stat
