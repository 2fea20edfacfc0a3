#!/usr/bin/env bash
# Load check of the hand-off views

set -u -o pipefail

usage="usage: load_check.sh VIEWS_DIR WORK_DIR FINAL_DEF [abstract|sdc|netlist|physical|gds ...]"
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 2
fi
views=$1
work=$2
final_def=$3
shift 3
steps=${*:-abstract sdc netlist physical gds}
for name in DESIGN PLATFORM_DIR FLOW_CONFIG PYTHON_EXE; do
  if [ -z "${!name:-}" ]; then
    echo "load check: $name is not set"
    exit 2
  fi
done
threads=${VIEWS_THREADS:-4}
timeout=${VIEWS_CHECK_TIMEOUT:-900}
checks_dir=$(dirname "$0")
mkdir -p "$work"
export DESIGN PLATFORM_DIR FLOW_CONFIG VIEWS_DIR="$views" VIEWS_WORK="$work"

failed=""

# Run one check into its log. It passes only with exit status 0, its own PASS
# line, and no error or warning from the tool that loaded the view.
run_check() {
  local name=$1
  shift
  local log=$work/check_$name.log
  local start=$SECONDS
  echo "load check: $name"
  timeout "$timeout" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  local complaints
  complaints=$(grep -E '^\[(ERROR|WARNING)|^(Error|Warning)[: ]|Segmentation fault|Signal [0-9]+ received' "$log" | head -n 5)
  if [ $status -ne 0 ] || [ -n "$complaints" ] || ! grep -qE ': PASS$' "$log"; then
    [ -n "$complaints" ] && echo "$complaints"
    [ $status -eq 124 ] && echo "load check: $name timed out after $timeout s"
    echo "load check: $name FAILED (exit $status, $((SECONDS - start)) s), see $log"
    failed="$failed $name"
  else
    echo "load check: $name passed in $((SECONDS - start)) s"
  fi
}

# Count the layout's instances, and its fill, tap and decap cells, from the DEF
counts=$(awk '/^COMPONENTS /{total = $2; inside = 1; next} /^END COMPONENTS/{exit}
  inside && $1 == "-" && $3 ~ /^(FILLER|TAPCELL|DECAP)/ {physical++}
  END {if (total) print total, physical + 0}' "$final_def" 2>/dev/null)
read -r total physical <<< "$counts"

for step in $steps; do
  case $step in
    abstract)
      run_check abstract openroad -no_init -no_splash -threads "$threads" -exit "$checks_dir/check_abstract.tcl" ;;
    sdc)
      run_check sdc python3 "$checks_dir/sdc_view.py" check "$views/${DESIGN}_func.sdc" "$views/${DESIGN}_shift.sdc" ;;
    netlist|physical)
      if [ -z "${total:-}" ]; then
        echo "load check: cannot count the instances of $final_def"
        failed="$failed $step"
        continue
      fi
      if [ "$step" = netlist ]; then
        run_check netlist env NETLIST="$views/$DESIGN.v" CORNER=SS PHYSICAL=0 \
          EXPECTED_INSTANCES=$((total - physical)) SPEF="$views/$DESIGN.spef" MODE_SDC="$views/${DESIGN}_func.sdc" \
          openroad -no_init -no_splash -threads "$threads" -exit "$checks_dir/check_netlist.tcl"
      else
        run_check physical env NETLIST="$views/${DESIGN}_physical.v" CORNER=TT PHYSICAL=1 \
          EXPECTED_INSTANCES="$total" MODE_SDC="$views/${DESIGN}_shift.sdc" \
          openroad -no_init -no_splash -threads "$threads" -exit "$checks_dir/check_netlist.tcl"
      fi ;;
    gds)
      run_check gds "$PYTHON_EXE" "$checks_dir/check_gds.py" "$views/$DESIGN.gds" "$DESIGN" "$FLOW_CONFIG" \
        "$PLATFORM_DIR/KLayout/asap7.lyt" ;;
    *)
      echo "$usage"
      exit 2 ;;
  esac
done

if [ -n "$failed" ]; then
  echo "load check: FAIL,$failed"
  exit 1
fi
echo "load check: PASS, $steps"
