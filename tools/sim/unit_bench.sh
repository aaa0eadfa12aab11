#!/bin/bash
# Runs a unit bench in four states: unit_bench.sh TOP FILE_LIST
set -euo pipefail
top=$1
list=$2
poppy sim --timescale 1ns/1ps --top "$top" -f "$list"
