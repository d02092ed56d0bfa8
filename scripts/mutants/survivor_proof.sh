#!/bin/sh
# survivor_proof.sh OUT_DIR NAME 'YOSYS COMMANDS ON THE MUTANT' [REGISTER WHOSE START IS FREE]
# Exit 0 only when ABC proves the miter; a difference, an undecided run and a time-out all fail.
set -e
out=$1; name=$2; mutation=$3; free=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
mkdir -p "$out"
cd "$out"

# DESIGN
python3 "$root/scripts/mutants/memory_probes.py" "$kit" probes.v
yosys -q -l design.log -p "
read_verilog probes.v $root/scripts/mutants/gate_model.v
setattr -mod -set keep_hierarchy 1 sg13g2_slgcp_1
read_slang --top chirk_chest --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 $files
hierarchy -top chirk_chest
proc
flatten
opt_clean
write_rtlil design.il
" > /dev/null

# MITER
# Both designs start from zeros, but for the mutated register where its reset is lost.
# scan_en is held at 0: in the netlist it shifts the scan chains, so no functional run drives it.
# clk2fflogic keeps both clocks, the clock gates' latches and the asynchronous resets as they are.
yosys -q -l $name.miter.log -p "
read_rtlil design.il
rename chirk_chest gold
copy gold gate
cd gate
$mutation
cd ..
setattr -mod -unset keep_hierarchy sg13g2_slgcp_1
flatten gold gate
delete -port gold/scan_en gate/scan_en
setundef -zero -undriven gold gate
memory -nomap gold gate
memory_map gold gate
setundef -zero -init gold gate
${free:+cd gate; setattr -unset init w:$free; cd ..}
expose -evert gold/t:memory_probe* gate/t:memory_probe*
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
clk2fflogic
opt -fast
techmap
opt -fast
setundef -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $name.aig.map $name.aig
" > /dev/null

# PROOF
TMPDIR=/tmp timeout ${PROOF_SECONDS:-1200} yosys-abc -c "read $name.aig; print_stats; &get; &scl; &lcorr; &scl; &scorr; &put; print_stats; dprove -v" > $name.proof.log 2>&1 || true
tail -3 $name.proof.log
grep -q "Networks are equivalent" $name.proof.log
