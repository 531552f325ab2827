#!/bin/sh
# four-state simulation in poppy: LOG TOP SOURCES..
set -e
log=$1
top=$2
shift 2
poppy sim --threads 1 --seed 1 --timescale 1ns/1ps --top "$top" "$@" > "$log" 2>&1
