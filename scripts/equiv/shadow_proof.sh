#!/bin/bash
# shadow_proof.sh JOB_DIR RTL_DIR UNIT CHECKERS 'BIND STATEMENTS'
# Proves the assertions of CHECKERS (one file or several), bound into the module UNIT of RTL_DIR (UNIT.sv), from a
# reset. SHADOW_SOURCES names further files of RTL_DIR that the unit instantiates, SHADOW_MODELS further models
# in the repository and SHADOW_PARAMETERS the unit's parameters (NAME=VALUE). JOB_DIR gets the result in
# figures.txt: equivalent when they hold, different when a trace breaks one, undecided after PROOF_SECONDS.
set -u
job=$1; rtl=$2; unit=$3; checkers=$4; bind=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$job"
printf '%s\n' "$bind" > "$job/bind.sv"

# FILES
models="gate_model.v"
model_files="gate_model.v $root/scripts/mutants/gate_model.v"
for model in ${SHADOW_MODELS:-}; do
  models="$models $(basename "$model")"
  model_files="$model_files"$'\n'"$(basename "$model") $root/$model"
done
sources="chest_clock_gate.sv"
source_files="chest_clock_gate.sv $rtl/chest_clock_gate.sv"
for source in ${SHADOW_SOURCES:-}; do
  sources="$sources $source"
  source_files="$source_files"$'\n'"$source $rtl/$source"
done
checker_names=""
checker_files=""
for checker in $checkers; do
  name=$(basename "$checker")
  # A lone checker keeps the name that the earlier jobs' traces give it.
  test "$checkers" = "$checker" && name=checker.sv
  checker_names="$checker_names $name"
  checker_files="$checker_files"$'\n'"$name $root/$checker"
done
parameters=""
for parameter in ${SHADOW_PARAMETERS:-}; do
  parameters="$parameters -G $parameter"
done

# The clock gates keep their latches and the clock is an input of the model (multiclock). An x of the RTL
# and an undriven net of a model may take any value in every cycle. The design is flattened first, so that a
# trace names each free net as the proof does.
cat > "$job/proof.sby" <<END
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog $models
read_slang --top $unit$parameters --ignore-timing $sources unit.sv$checker_names bind.sv
prep -top $unit
flatten
memory_map
opt -fast
techmap
opt -fast
setundef -anyseq

[files]
$model_files
$source_files
unit.sv $rtl/$unit.sv$checker_files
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
