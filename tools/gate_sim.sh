#!/bin/sh
# Gate-level simulation in four states from X, with cell timing off.
# Usage: gate_sim.sh TOP FILE_LIST LOG [PLUSARG...]
# The simulator exits 1 on $error, which the benches use for every failure.
top=$1
files=$2
log=$3
shift 3
exec poppy sim -nospecify --timescale 1ns/1ps --threads 1 --top "$top" -f "$files" "$@" > "$log" 2>&1
