#!/bin/sh
# Lane-to-core latency of the link partition, written to build/reports/latency.rpt
set -eu

cd "$(dirname "$0")/.."
simulate=${SIMULATE:-tools/simulate.sh}
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts, for the kit cell models}"

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
work=build/latency
report=build/reports/latency.rpt
mkdir -p "$work" build/reports
rm -f "$report" "$work"/*.log

cat > "$work/files.f" <<EOF
-y rtl
+libext+.v
-v $cells
tb/wcob_bench_pkg.sv
tb/wcob_lane_driver.sv
tb/wcob_latency_tb.sv
EOF

# lane phases and skew cases, each against four core clock phases
skews="late3 late0 late2 none"
phases="0.000 0.040 0.080 0.120"
status=0
for skew in $skews; do
  for phase in $phases; do
    log="$work/$skew-$phase.log"
    if ! "$simulate" "$work/files.f" wcob_latency_tb +skew=$skew +core_phase_ns=$phase > "$log" 2>&1; then
      echo "latency: simulator failed for skew $skew, core phase $phase ns (see $log)" >&2
      status=1
    fi
    if ! grep -q '^LATENCY ' "$log"; then
      echo "latency: no measurement for skew $skew, core phase $phase ns" >&2
      status=1
    elif [ "$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1)" != "BENCH PASS" ]; then
      grep 'BENCH FAIL' "$log" >&2 || true
      status=1
    fi
  done
done

# table of the runs and the worst case
commit=$(git rev-parse --short HEAD 2>/dev/null || echo "unknown, not a git checkout")
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit, with uncommitted changes"
fi
{
  echo "Lane-to-core latency of wcob_link, last lane word captured to deskewed flit register loaded"
  echo "source:  RTL of rtl/ in tb/wcob_latency_tb.sv, through $simulate"
  echo "commit:  $commit"
  echo "run:     $(ls "$work"/*.log | wc -l) simulations in $work/, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "swept:   lane cases $skews, each at core clock phases $phases ns"
  echo
  echo "Each lane case sets the phase of every lane clock and holds some lanes a few"
  echo "words late. The core clock starts at the core phase, and the two clocks then"
  echo "drift through all relative phases in every run."
  echo
  printf '%-6s %-8s %-23s %-10s %6s %8s %8s %8s  %s\n' case core_ns lane_phases_ns late_words flits min_ns max_ns limit_ns result
  for log in "$work"/*.log; do
    line=$(grep '^LATENCY ' "$log" || true)
    if [ -z "$line" ]; then
      printf '%-40s  missing\n' "$(basename "$log" .log)"
      continue
    fi
    echo "$line" | tr ' ' '\n' | grep '=' > "$work/fields"
    value() { grep "^$1=" "$work/fields" | cut -d= -f2; }
    result=$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1 | cut -d' ' -f2 | tr -d ':')
    printf '%-6s %-8s %-23s %-10s %6s %8s %8s %8s  %s\n' "$(value skew)" "$(value core_phase_ns)" \
      "$(value lane_phase_ns)" "$(value lane_delay_words)" "$(value flits)" \
      "$(value min_ns)" "$(value max_ns)" "$(value limit_ns)" "${result:-missing}"
  done
  echo
  worst=$(grep -h '^LATENCY ' "$work"/*.log | tr ' ' '\n' | grep '^max_ns=' | cut -d= -f2 | sort -g | tail -n 1)
  limit=$(grep -h '^LATENCY ' "$work"/*.log | tr ' ' '\n' | grep '^limit_ns=' | cut -d= -f2 | sort -g | head -n 1)
  echo "worst_ns ${worst:-missing}"
  echo "limit_ns ${limit:-missing}"
  if [ "$status" -eq 0 ]; then echo "result PASS"; else echo "result FAIL"; fi
} > "$report"

cat "$report"
exit $status
