#!/usr/bin/env bash
# Four-state simulation of the testbench
exec poppy sim --timescale 1ns/1ps "$@"
