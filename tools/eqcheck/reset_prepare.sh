#!/bin/bash
# Equivalence job after a reset for one RTL unit against a changed copy of it
#
# Usage: reset_prepare.sh FOLDER TOP "GOLDEN FILES" "CANDIDATE FILES"
# The golden is written as a reference and the candidate is synthesized with the slow-corner
# libraries. FOLDER must be a real path, with the inputs one folder below it.
set -euo pipefail

folder=$1
top=$2
read -r -a golden <<< "$3"
read -r -a candidate <<< "$4"
inputs=$folder/in
rm -rf "$folder"
mkdir -p "$inputs"

threads=${NUM_THREADS:-4}
libs=$(ls "$KIT_DIR"/lib/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib)
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done)

# Write the reference of the golden
echo "equivalence: reference of $top from ${golden[*]}"
gatesyn ref --top "$top" $lib_words --findings "$inputs/findings.txt" -o "$inputs/golden.v" "${golden[@]}" \
  > "$folder/ref.log" 2>&1

# Synthesize the candidate, registers in their own polarity
echo "equivalence: candidate $top from ${candidate[*]}"
gatesyn --top "$top" $lib_words --threads "$threads" --same-polarity -o "$inputs/candidate.v" "${candidate[@]}" \
  > "$folder/synth.log" 2>&1

# Write the job
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" tools/eqcheck/reset_job.yaml.in > "$folder/job.yaml"
echo "equivalence: job in $folder/job.yaml"
