# Whole-image synthesis
yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set out $::env(OUT)

read_slang -D SYNTHESIS {*}$sources
hierarchy -top ballast_top
synth_ecp5 -nowidelut -top ballast_top -json $out/ballast.json
tee -o $out/stat.txt stat
