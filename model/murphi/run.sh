#!/bin/sh
# design runs must end without error and every bad variant must fail with its expected message
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
mkdir -p "$out"
status=0

# model variant requests liveness expected-error [extra sed script]
check() {
  model=$1
  variant=$2
  requests=$3
  liveness=$4
  expect=$5
  extra=${6:-}
  name=${model}_v${variant}_r${requests}${7:-}
  src=$out/$name.m
  sed -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" -e "s/^  NREQ: 3;/  NREQ: $requests;/" -e "$extra" "$here/$model.m" > "$src"
  if [ "$liveness" = no ]; then
    sed -i '/^liveness/,$d' "$src"
  fi
  rumur --quiet --threads 2 --output "$out/$name.c" "$src"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  if "$out/$name" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 || true)
  if [ -z "$expect" ]; then
    if [ $result = pass ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: $states, ${seconds} s"
    else
      echo "FAIL $name: $(grep -m 1 -i 'error' "$out/$name.log" || echo 'no result')"
      status=1
    fi
  else
    if [ $result = fail ] && grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name fails as expected: $expect (${seconds} s, trace in $name.log)"
    else
      echo "FAIL $name: expected '$expect'"
      status=1
    fi
  fi
}

# message-level model
check halo_msg 0 3 no ""
check halo_msg 0 2 yes ""
check halo_msg 1 3 no "word 0 while word 1 of another link is expected"
check halo_msg 2 3 no "response at a client that is not computing"
check halo_msg 3 3 no "response carries another request's link"

# cycle-level model
check halo_pipe 0 3 no ""
check halo_pipe 0 2 yes ""
check halo_pipe 1 3 no "word 1 without its word 0"
check halo_pipe 2 3 no "word 0 while word 1 of another link is expected"
check halo_pipe 4 3 no "response carries another request's link"

exit $status
