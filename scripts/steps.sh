# STEP RUNNER
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $out/$name.log)"
    tail -20 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" >"$out/$name.log" 2>&1
  report "$name" $?
}

# BACKGROUND STEPS
# Started in order, at most $slots at a time, and reported in the order they
# were started once collect is called.
slots=${slots:-1}
started=()

start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do wait -n; done
  rm -f "$out/$name.status"
  ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.status" ) &
  started+=("$name")
}

collect() {
  wait
  local name
  for name in "${started[@]}"; do
    echo "=== $name"
    report "$name" "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
  done
  started=()
}

# LEVEL VERDICT
# The sign-off command exits 0 on an open or partial run, so a level counts
# as signed off only when its last verdict line reads SIGNOFF PASS.
signed_off() {
  local log=$1 verdict
  verdict=$(grep -h '^SIGNOFF' "$log" 2>/dev/null | tail -1)
  echo "verdict: ${verdict:-none in $log}"
  [[ $verdict == "SIGNOFF PASS"* ]]
}

signoff_level() {
  local log status
  log=$(mktemp)
  signoff run "$@" >"$log" 2>&1
  status=$?
  cat "$log"
  signed_off "$log"
  local signed=$?
  rm -f "$log"
  [ "$status" -eq 0 ] && [ "$signed" -eq 0 ]
}

openroad_check() {
  local script=$1
  shift
  env "$@" openroad -no_init -no_splash -exit "$script"
}

sta_check() {
  local script=$1
  shift
  env "$@" sta -no_init -no_splash -exit "$script"
}
