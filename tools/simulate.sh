#!/usr/bin/env bash
# runs one simulation in four states: simulate.sh TOP SEED [defines and files...]
# TIMESCALE sets the default time unit and precision, SIM the simulator (poppy),
# THREADS the threads of its build and run (4)
# exits nonzero when the simulator reports an error or a failed assertion
set -euo pipefail
top=$1
seed=$2
shift 2
threads=${THREADS:-4}
exec "${SIM:-poppy}" sim --threads "$threads" --build-threads "$threads" --timescale "${TIMESCALE:-1ps/1fs}" \
  --top "$top" --seed "$seed" "+seed=$seed" "$@"
