#!/bin/bash
# Equivalence job for a level's placed netlist against its RTL
#
# Usage: prepare.sh FOLDER NETLIST
# FOLDER must be a real path: the checker refuses links and inputs in its working folder,
# so the inputs go one folder below it.
set -euo pipefail

folder=$1
netlist=$2
inputs=$folder/in
rm -rf "$folder"
mkdir -p "$inputs"

# Slow-corner libraries of the kit copies
libs=$(ls "$KIT_DIR"/lib/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib)
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done)
mapfile -t rtl < <(grep -v '^#' "flow/$LEVEL/rtl.f" | grep .)

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference from the RTL"
gatesyn ref --top "$LEVEL" $lib_words --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" "${rtl[@]}" > "$folder/ref.log" 2>&1

# Copy the netlist with the scan outputs made inner wires
echo "equivalence: netlist $netlist without scan_out"
python3 tools/eqcheck/drop_port.py scan_out < "$netlist" > "$inputs/net.v"

# Take the synthesis stages as hints
cp -r "$BUILD_DIR/synth_stages" "$inputs/stages"

# Write the job
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$LEVEL|g" -e "s|@LIBS@|${lib_list%, }|" tools/eqcheck/flow_job.yaml.in > "$folder/job.yaml"
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
  echo "golden_x: dont_care" >> "$folder/job.yaml"
else
  echo "golden_x: free" >> "$folder/job.yaml"
fi
echo "equivalence: job in $folder/job.yaml"
