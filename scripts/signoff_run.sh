#!/bin/bash
# Release sign-off run

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

build=${BUILD:-build}
pnr_build=${PNR_BUILD:-$build/pnr}
release=${SIGNOFF_RELEASE:-1.0}
config=${SIGNOFF_CONFIG:-signoff/rre.toml}
# The release's own names: make exports FINAL_DIR and others to every
# stage, and the build step must keep the 1.0 values
final_dir=${SIGNOFF_FINAL_DIR:-$build/final}
final_netlist=${SIGNOFF_FINAL_NETLIST:-$final_dir/rre.v}
scan_netlist=${SIGNOFF_SCAN_NETLIST:-$pnr_build/11_final.v}
scan_chains=${SIGNOFF_SCAN_CHAINS:-$pnr_build/8_scan_order.chains}
scan_build=${SIGNOFF_SCAN_BUILD:-$build/scan_flush}
run_dir=${SIGNOFF_RUN_DIR:-$build/signoff-run}
out=${SIGNOFF_RELEASE_OUT:-$build/signoff-release}
jobs=${SIGNOFF_RELEASE_JOBS:-6}
record=${SIGNOFF_RECORD:-0}
dry=${SIGNOFF_RUN_DRY:-0}
signoff_command=${SIGNOFF:-signoff}
make_command=${MAKE:-make}
# Paths of the release's own layout, views and reports, as make variables
# for every step after the layout is built (none for 1.0)
read -r -a check_vars <<< "${SIGNOFF_CHECK_VARS:-}"

# Steps of each release, and the steps that build its layout
case $release in
  1.0)
    all_steps=(build views signoff floorplan scan-order-cases scan-flush xcheck slvt withdrawn utilisation
      clock-report hold-breakdown views-cases handoff ir-map correlation)
    layout_steps=build
    ;;
  1.1)
    all_steps=(build eco views signoff floorplan scan-order-cases scan-flush xcheck slvt withdrawn utilisation
      clock-report hold-breakdown views-cases handoff ir-map correlation revision-check)
    layout_steps="build eco"
    ;;
  1.2)
    all_steps=(build eco eco12 views signoff floorplan scan-order-cases scan-flush xcheck slvt withdrawn utilisation
      clock-report hold-breakdown views-cases handoff ir-map correlation revision-check)
    layout_steps="build eco eco12"
    ;;
  1.3)
    all_steps=(r13 views signoff floorplan scan-order-cases scan-flush xcheck slvt withdrawn utilisation
      clock-report hold-breakdown views-cases handoff ir-map correlation revision-check)
    layout_steps=r13
    ;;
  *)
    echo "signoff-run: FAIL: no release $release (1.0, 1.1, 1.2 or 1.3)"
    exit 1
    ;;
esac

# Steps that need another step to have passed
declare -A needs=([eco]=build [eco12]="build eco" [views-cases]="$layout_steps views" [handoff]="$layout_steps views")
for name in "${all_steps[@]}"; do
  case $name in
    build | eco | eco12 | r13 | views-cases | handoff) ;;
    *) needs[$name]=$layout_steps ;;
  esac
done

# Set the command of one step
step_command() {
  local sub=("$make_command" --no-print-directory BUILD="$build")
  local check=("${sub[@]}" "${check_vars[@]}")
  case $1 in
    build) command=("${sub[@]}" all gds) ;;
    eco) command=("${sub[@]}" eco) ;;
    eco12) command=("${sub[@]}" eco12) ;;
    r13) command=("${sub[@]}" r13-layout) ;;
    views) command=("${check[@]}" views) ;;
    signoff)
      command=("$signoff_command" run "$config" -j "$jobs" --out "$out")
      if [ "$record" = 1 ]; then
        command+=(--record)
      fi
      ;;
    floorplan) command=("${check[@]}" check-final) ;;
    scan-order-cases) command=("${check[@]}" scan-order-cases) ;;
    scan-flush)
      command=("${check[@]}" scan-flush SCAN_NETLIST="$scan_netlist" SCAN_CHAINS="$scan_chains" SCAN_BUILD="$scan_build")
      ;;
    xcheck)
      # Releases 1.1 to 1.3 run the four-state check on their patched sources
      if [ "$release" = 1.1 ]; then
        command=("${check[@]}" eco-xcheck)
      elif [ "$release" = 1.2 ]; then
        command=("${check[@]}" eco12-xcheck)
      elif [ "$release" = 1.3 ]; then
        command=("${check[@]}" r13-xcheck)
      else
        command=("${check[@]}" xcheck XCHECK_BUILD="$build/xcheck")
      fi
      ;;
    slvt) command=("${check[@]}" slvt SLVT_NETLIST="$final_netlist") ;;
    withdrawn) command=("${check[@]}" withdrawn-final FINAL_NETLIST="$final_netlist") ;;
    utilisation) command=("${check[@]}" utilisation-final) ;;
    clock-report) command=("${check[@]}" clock-report-final SIGNOFF_OUT="$out") ;;
    hold-breakdown) command=("${check[@]}" hold-breakdown SIGNOFF_OUT="$out") ;;
    views-cases) command=("${check[@]}" views-cases) ;;
    handoff) command=("${check[@]}" handoff) ;;
    ir-map) command=("${check[@]}" ir-map SIGNOFF_OUT="$out" IR_MAP_DIR="$out/ir") ;;
    correlation) command=("${check[@]}" correlation SIGNOFF_OUT="$out") ;;
    revision-check)
      if [ "$release" = 1.3 ]; then
        command=("${check[@]}" revision13-check revision-check-cases)
      elif [ "$release" = 1.2 ]; then
        command=("${check[@]}" revision12-check revision-check-cases)
      else
        command=("${check[@]}" revision-check revision-check-cases)
      fi
      ;;
    *) return 1 ;;
  esac
}

# Pass a sign-off log only on the verdict SIGNOFF PASS in its last line
signoff_verdict() {
  awk 'NF { line = $0 } END { print line }' "$1" 2>/dev/null
}

signoff_passed() {
  local verdict
  verdict=$(signoff_verdict "$1")
  [ "$verdict" = "SIGNOFF PASS" ] || [ "${verdict#SIGNOFF PASS }" != "$verdict" ]
}

# Sample the machine's used memory (MiB), one line of seconds and MiB
memory_sample() {
  echo "$(date +%s) $(free -m | awk '/^Mem:/ { print $3 }')" >> "$memory_file"
}

memory_sampler() {
  while :; do
    memory_sample
    sleep 30
  done
}

# Peak of the samples between two times
memory_peak() {
  awk -v from="$1" -v to="$2" '$1 >= from && $1 <= to && $2 > peak { peak = $2 } END { print peak + 0 }' "$memory_file"
}

# Run one step and print its verdict
run_step() {
  local name=$1 log=$run_dir/logs/$1.log start rc=0 blocked="" need
  for need in ${needs[$name]:-}; do
    if [ -n "${result[$need]:-}" ] && [ "${result[$need]}" != PASS ] && [ "${result[$need]}" != DRY ]; then
      blocked=$need
    fi
  done
  step_command "$name"
  echo "signoff-run: step $name (log $log)"
  start=$(date +%s)
  memory_sample

  if [ -n "$blocked" ]; then
    echo "not run: step $blocked failed" > "$log"
    rc=1
  elif [ "$dry" = 1 ]; then
    [ "$name" = signoff ] && [ -x /usr/bin/time ] && command=(/usr/bin/time -v -o "$run_dir/signoff.time" "${command[@]}")
    echo "signoff-run: dry: ${command[*]}" | tee "$log"
  elif [ "$name" = signoff ]; then
    run_signoff "$log" || rc=1
  else
    "${command[@]}" > "$log" 2>&1 || rc=1
  fi

  memory_sample
  seconds[$name]=$(( $(date +%s) - start ))
  peak[$name]=$(memory_peak "$start" "$(date +%s)")
  if [ "$dry" = 1 ] && [ -z "$blocked" ]; then
    result[$name]=DRY
  elif [ $rc -eq 0 ]; then
    result[$name]=PASS
  else
    result[$name]=FAIL
    tail -n 15 "$log" | sed 's/^/  /'
  fi
  echo "signoff-run: step $name ${result[$name]} (${seconds[$name]} s)"
}

# Folder of the final DEF that a configuration names under [files]
config_final_dir() {
  local def name
  def=$(sed -n 's/^def *= *"\(.*\)"/\1/p' "$config" | head -n 1)
  # A DEF named by a [vars] entry is that entry's default
  if [[ $def == \$* ]]; then
    name=${def#\$}
    def=$(sed -n "s/^$name *= *\"\\(.*\\)\"/\\1/p" "$config" | head -n 1)
  fi
  [ -n "$def" ] && dirname "$def"
}

# Run sign-off under /usr/bin/time. Sign-off reads the final folder that its
# configuration names whatever BUILD is, so another one is refused rather than
# judged stale
run_signoff() {
  local log=$1 status=0 named
  named=$(config_final_dir) || {
    echo "signoff-run: FAIL: $config names no final DEF" > "$log"
    return 1
  }
  if [ "$(realpath -m "$final_dir")" != "$(realpath -m "$named")" ]; then
    echo "signoff-run: FAIL: $config reads $named, not $final_dir" > "$log"
    return 1
  fi
  if [ -x /usr/bin/time ]; then
    /usr/bin/time -v -o "$run_dir/signoff.time" "${command[@]}" > "$log" 2>&1 || status=$?
  else
    echo "signoff-run: /usr/bin/time not found, the largest process is not measured" > "$run_dir/signoff.time"
    "${command[@]}" > "$log" 2>&1 || status=$?
  fi
  echo "signoff-run: sign-off exit $status, verdict: $(signoff_verdict "$log")"
  [ $status -eq 0 ] && signoff_passed "$log"
}

main() {
  cd "$root" || exit 1

  # Choose the steps, in the driver's order
  local steps=() name wanted
  if [ -n "${SIGNOFF_RUN_STEPS:-}" ]; then
    for wanted in $SIGNOFF_RUN_STEPS; do
      step_command "$wanted" || { echo "signoff-run: FAIL: no step $wanted (steps: ${all_steps[*]})"; exit 1; }
    done
    for name in "${all_steps[@]}"; do
      [[ " $SIGNOFF_RUN_STEPS " == *" $name "* ]] && steps+=("$name")
    done
  else
    steps=("${all_steps[@]}")
  fi
  command -v free > /dev/null || { echo "signoff-run: FAIL: free not found, memory cannot be sampled"; exit 1; }

  # Start the logs and the memory sampler
  rm -rf "$run_dir/logs"
  rm -f "$run_dir/summary.txt" "$run_dir/memory.txt" "$run_dir/signoff.time"
  mkdir -p "$run_dir/logs"
  memory_file=$run_dir/memory.txt
  : > "$memory_file"
  memory_sampler &
  sampler=$!
  trap 'kill "$sampler" 2>/dev/null' EXIT
  local begin
  begin=$(date +%s)
  echo "signoff-run: release $release, $config; steps ${steps[*]}; sign-off -j $jobs, out $out$([ "$dry" = 1 ] && echo ', dry run')"

  declare -gA result=() seconds=() peak=()
  for name in "${steps[@]}"; do
    run_step "$name"
  done

  # Summarise
  kill "$sampler" 2>/dev/null
  memory_sample
  local wall=$(( $(date +%s) - begin )) passed=0 failed=0 failures="" summary=$run_dir/summary.txt
  for name in "${steps[@]}"; do
    if [ "${result[$name]}" = PASS ] || [ "${result[$name]}" = DRY ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done
  {
    echo "signoff-run summary"
    echo "release $release"
    echo "config $config"
    echo "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)$([ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ] && echo ', with changes')"
    echo "started $(date -d "@$begin" '+%Y-%m-%d %H:%M:%S')"
    [ "$dry" = 1 ] && echo "dry run: no step was run"
    echo "jobs $jobs"
    echo "out $out"
    echo "step name result seconds peak_used_mib"
    for name in "${steps[@]}"; do
      echo "step $name ${result[$name]} ${seconds[$name]} ${peak[$name]}"
    done
    if [ -n "${result[signoff]:-}" ] && [ "$dry" != 1 ]; then
      echo "signoff_verdict $(signoff_verdict "$run_dir/logs/signoff.log")"
      if grep -q 'Elapsed (wall clock)' "$run_dir/signoff.time" 2>/dev/null; then
        sed -n -e 's/^\tElapsed (wall clock) time (h:mm:ss or m:ss): /signoff_wall /p' \
          -e 's/^\tMaximum resident set size (kbytes): /signoff_largest_process_kib /p' "$run_dir/signoff.time"
      else
        echo "signoff_wall not measured (no /usr/bin/time record)"
      fi
    fi
    awk '$2 > peak { peak = $2 } END { printf "machine_peak_used_mib %d (%.1f GiB), %d samples\n", peak, peak / 1024, NR }' "$memory_file"
    printf 'wall %d s (%d h %d min %d s)\n' $wall $((wall / 3600)) $((wall % 3600 / 60)) $((wall % 60))
    if [ "$dry" = 1 ]; then
      echo "dry run: ${#steps[@]} steps listed, none run"
    else
      echo "$passed passed, $failed failed"
    fi
  } > "$summary"

  for name in "${steps[@]}"; do
    echo "signoff-run: ${result[$name]} $name (${seconds[$name]} s)"
  done
  grep -E '^(signoff_|machine_peak|wall)' "$summary" | sed 's/^/signoff-run: /'
  echo "signoff-run: failed steps:${failures:- none}; summary $summary"
  if [ "$dry" = 1 ]; then
    echo "dry run: ${#steps[@]} steps listed, none run"
  else
    echo "$passed passed, $failed failed"
  fi
  [ $failed -eq 0 ]
}

if [ "${BASH_SOURCE[0]}" = "$0" ]; then
  main "$@"
fi
