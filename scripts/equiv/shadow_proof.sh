#!/bin/bash
# shadow_proof.sh JOB_DIR RTL_DIR UNIT CHECKER 'BIND STATEMENT'
# Proves the assertions of CHECKER, bound into the module UNIT of RTL_DIR (UNIT.sv), from a reset. JOB_DIR gets
# the result in figures.txt: equivalent when they hold, different when a trace breaks one, undecided after
# PROOF_SECONDS.
set -u
job=$1; rtl=$2; unit=$3; checker=$4; bind=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$job"
printf '%s\n' "$bind" > "$job/bind.sv"

# The clock gates keep their latches and the clock is an input of the model (multiclock). An x of the RTL
# may take any value in every cycle.
cat > "$job/proof.sby" <<END
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog gate_model.v
read_slang --top $unit --ignore-timing chest_clock_gate.sv unit.sv checker.sv bind.sv
prep -top $unit
memory_map
opt -fast
techmap
opt -fast
setundef -anyseq

[files]
gate_model.v $root/scripts/mutants/gate_model.v
chest_clock_gate.sv $rtl/chest_clock_gate.sv
unit.sv $rtl/$unit.sv
checker.sv $root/$checker
bind.sv $job/bind.sv
END

cd "$job"
rm -rf proof
start=$(date +%s)
timeout "${PROOF_SECONDS:-1200}" sby -f proof.sby > proof.log 2>&1
echo $(( $(date +%s) - start )) > seconds

# RESULT
case "$(grep -o 'DONE ([A-Z]*' proof.log | tail -1)" in
  "DONE (PASS") result=equivalent ;;
  "DONE (FAIL") result=different ;;
  "DONE (UNKNOWN"|"DONE (TIMEOUT"|"") result=undecided ;;
  *) result=failed ;;
esac
grep -q 'DONE (ERROR' proof.log && result=failed
latches=$(head -1 proof/model/design_aiger.aig 2>/dev/null | awk '$1 == "aig" {print $4}')
{
  echo "state ${latches:--} latches"
  echo "result $result"
} > figures.txt
echo "$(basename "$job"): $result, $(cat seconds) s"
