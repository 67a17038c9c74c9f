#!/bin/bash
study=$1
shift
mkdir -p "$study"
variants=(
  "as_checked|"
  "pad_25_um|IR_PAD_UM=25"
  "contact_16_um|IR_CONTACT_UM=16"
  "database_ohms|IR_UPPER_OHMS=database"
  "signoff_points|IR_EXTRA=scripts/ir_variants/points.tcl"
  "no_parasitics|IR_POWER_TABLE=$study/power/sustained.instances.tsv IR_POWER_RESULT=$study/power/sustained.txt"
  "as_check_ir_125|IR_UPPER_OHMS=database IR_POWER_TABLE=$study/power/sustained.instances.tsv IR_POWER_RESULT=$study/power/sustained.txt"
  "ideal_m9|IR_EXTRA=scripts/ir_variants/ideal_m9.tcl"
)
table="$study/table.txt"
printf "%-16s %-10s %-10s %-10s %-10s %-10s %-10s %s\n" variant VDD top slice VSS top slice verdict > "$table"
for variant in "${variants[@]}"; do
  name=${variant%%|*}
  settings=${variant#*|}
  # shellcheck disable=SC2086
  make --no-print-directory check-ir-cluster "$@" IR_CLUSTER_OUT="$study/$name" $settings > "$study/$name.txt" 2>&1
  line=$(grep -E '^(PASS|FAIL) ir_cluster' "$study/$name.txt" | tail -1)
  if [[ $line =~ VDD\ ([0-9.]+)%\ \(top\ ([0-9.]+)%,\ slice\ ([0-9.]+)%\),\ VSS\ ([0-9.]+)%\ \(top\ ([0-9.]+)%,\ slice\ ([0-9.]+)%\) ]]; then
    printf "%-16s %-10s %-10s %-10s %-10s %-10s %-10s %s\n" "$name" "${BASH_REMATCH[@]:1:6}" "${line%% *}" >> "$table"
  else
    printf "%-16s %s\n" "$name" "no figures, see $study/$name.txt" >> "$table"
  fi
done
# with M9 held at the supply, every slice cell must drop as in its copy alone
if [ -f "$study/ideal_m9/ir_cluster.setup" ]; then
  echo "ideal_m9 against the copies alone:" >> "$table"
  python3 scripts/ir_copy_diff.py "$study/ideal_m9" >> "$table" || echo "no comparison of ideal_m9" >> "$table"
fi
cat "$table"
