#!/bin/sh
# four-state run of a bench: TOP FILELIST [+PLUSARG...]
set -u
top=$1
list=$2
shift 2

# netlists run without cell delays or timing checks, from X
exec poppy sim -f "$list" --top "$top" --seed 1 --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps -nospecify "$@"
